#!/usr/bin/env bash
# Usage: tests/reset/run.sh [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out_dir=${1:-build/reset}
mkdir -p "$out_dir"

if ! command -v tclsh > /dev/null; then
    echo "reset: FAIL, tclsh is not installed"
    exit 1
fi

# BENCH
# The reset cases are generated into tests/cases by model/gen_reset_cases.tcl
# and committed, and make test checks that they are current.
tests/reset/build.sh "$out_dir/good"

# RUNS
# Each run starts from its own random state of every register and SRAM
# word, drawn from the Verilator seed.
runs=(
    "start_1 +case=reset_start +verilator+seed+1"
    "start_2 +case=reset_start +verilator+seed+2 +bp=20 +seed=2"
    "start_3 +case=reset_start +verilator+seed+3"
    "start_4 +case=reset_start +verilator+seed+4 +bp=20 +seed=4"
    "start_5 +case=reset_start +verilator+seed+5"
    "start_6 +case=reset_start +verilator+seed+6 +bp=20 +seed=6"
    "start_7 +case=reset_start +verilator+seed+7"
    "start_8 +case=reset_start +verilator+seed+8 +bp=20 +seed=8"
    "sweep +case=reset_sweep +verilator+seed+11"
    "traffic_3 +case=reset_traffic +verilator+seed+13 +gap=10 +bp=20 +seed=3"
    "traffic_4 +case=reset_traffic +verilator+seed+14 +gap=20 +bp=10 +seed=4"
    "traffic_5 +case=reset_traffic +verilator+seed+15 +gap=5 +bp=40 +seed=5"
)
passed=0
failed=0
for run in "${runs[@]}"; do
    read -r name plusargs <<< "$run"
    log=$out_dir/$name.log
    "$out_dir/good/obj/bench" +verilator+rand+reset+2 $plusargs +case_dir=tests/cases > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo "PASS $name: $(grep '^mme_reset_tb: case' "$log" | sed 's/^mme_reset_tb: //')"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log $log)"
        grep "BENCH FAIL\|mismatch" "$log" || tail -5 "$log"
        failed=$((failed + 1))
    fi
    grep "sweep group\|closed-port" "$log" | sed 's/^mme_reset_tb: /    /' || true
done
echo "reset: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
