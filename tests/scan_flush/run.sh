#!/usr/bin/env bash
# Usage: tests/scan_flush/run.sh DATABASE CHAIN_LIST OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
database=$1
chain_list=$2
out_dir=$3
mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)

for file in "$database" "$chain_list"; do
    if [ ! -f "$file" ]; then
        echo "scan flush: FAIL, $file is missing"
        exit 1
    fi
done

# BENCH
SCAN_DB=$database SCAN_CHAINS=$chain_list SCAN_OUT=$out_dir \
    openroad -no_init -no_splash -exit tests/scan_flush/write_bench.tcl > "$out_dir/write_bench.log" 2>&1 || {
    tail -20 "$out_dir/write_bench.log"
    echo "scan flush: FAIL, the bench could not be written"
    exit 1
}

# SIMULATION
# The kit's models carry zero-delay specify blocks, whose unsupported
# ifnone paths and timing checks Icarus reports once per cell type.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2005 -gspecify -I "$out_dir" -o "$out_dir/scan_flush.vvp" \
    tests/scan_flush/scan_flush_tb.v "$out_dir/netlist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out_dir/compile.log" 2>&1 || {
    grep -v "sorry: ifnone\|Timing checks are not supported" "$out_dir/compile.log" | tail -20
    echo "scan flush: FAIL, the bench did not compile"
    exit 1
}
vvp -n "$out_dir/scan_flush.vvp" > "$out_dir/simulation.log" 2>&1 || true
grep "^PASS\|^FAIL\|^scan flush\|SDF ERROR" "$out_dir/simulation.log" || true
if grep -q "SDF ERROR" "$out_dir/simulation.log"; then
    echo "scan flush: FAIL, clock-to-Q delays were not annotated"
    exit 1
fi
grep -q "^scan flush: PASS" "$out_dir/simulation.log"
