#!/usr/bin/env bash
# Runs the model's checks, the case freshness check, the four-state reset run, the reset bench and the sign-off bench, coverage and mutants, and counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
log_dir=build/tests
mkdir -p "$log_dir"
passed=0
failed=0

run_check() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $log_dir/$name.log)"
        tail -20 "$log_dir/$name.log"
        failed=$((failed + 1))
    fi
}

cases_fresh() {
    tclsh model/gen_cases.tcl || return 1
    tclsh model/gen_reset_cases.tcl tests/cases || return 1
    if ! git rev-parse --is-inside-work-tree > /dev/null 2>&1; then
        echo "not a git checkout: the regenerated cases cannot be compared"
        return 1
    fi
    git diff --stat --exit-code -- tests/cases || return 1
    if [ -n "$(git status --porcelain -- tests/cases)" ]; then
        git status --short -- tests/cases
        return 1
    fi
}

signoff_function() {
    signoff run signoff/mme.toml --only lock,design,bench,coverage,mutants -j "${TEST_CORES:-8}" --out build/signoff/test
}

run_check model tclsh model/check_model.tcl
run_check cases cases_fresh
run_check reset_x tests/reset_x/run.sh build/reset_x
run_check reset_x_bad tests/reset_x/bad.sh build/reset_x/bad
run_check reset tests/reset/run.sh build/reset
run_check reset_bad tests/reset/bad.sh build/reset/bad
run_check signoff signoff_function
grep -E "^(PASS|FAIL|SIGNOFF)|figures:|note: survivor" "$log_dir/signoff.log" || true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
