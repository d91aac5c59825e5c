#!/usr/bin/env bash
# Usage: tests/reset/bad.sh [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out_dir=${1:-build/reset/bad}
rm -rf "$out_dir"
mkdir -p "$out_dir"
status=0

# Runs the bench and succeeds only if it fails with the given reason.
expect_fail() {
    local name=$1 bench=$2 pattern=$3
    shift 3
    local log=$out_dir/$name.log
    "$bench" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log"; then
        echo "reset bad: FAIL, $name passed"
        status=1
    elif ! grep -q "^BENCH FAIL: $pattern" "$log"; then
        echo "reset bad: FAIL, $name did not fail with '$pattern'"
        grep "BENCH FAIL" "$log" || tail -3 "$log"
        status=1
    else
        echo "reset bad: $name rejected: $(grep "^BENCH FAIL" "$log")"
    fi
}

# Copies the RTL, applies one edit and checks that the copy differs from
# the RTL by exactly the given number of removed and added lines.
mutant() {
    local name=$1 file=$2 removed=$3 added=$4 script=$5
    mkdir -p "$out_dir/$name/rtl"
    cp rtl/*.v "$out_dir/$name/rtl/"
    sed -i "$script" "$out_dir/$name/rtl/$file"
    diff "rtl/$file" "$out_dir/$name/rtl/$file" > "$out_dir/$name/edit.diff" || true
    if [ "$(grep -c '^<' "$out_dir/$name/edit.diff")" -ne "$removed" ] \
        || [ "$(grep -c '^>' "$out_dir/$name/edit.diff")" -ne "$added" ]; then
        echo "reset bad: FAIL, the edit of $name did not apply as planned"
        cat "$out_dir/$name/edit.diff"
        exit 1
    fi
    tests/reset/build.sh "$out_dir/$name" "$out_dir/$name/rtl"
}

# CASES
tclsh model/gen_reset_cases.tcl "$out_dir/cases" > "$out_dir/cases.log"
tclsh model/gen_reset_cases.tcl "$out_dir/cases" -bad >> "$out_dir/cases.log"
cases=+case_dir=$out_dir/cases

# RTL COPIES
mutant ready_reset mme_ingress.v 1 0 "/^            ready_q <= 1'b0;\$/d"
mutant valid_reset mme_egress.v 1 0 "/^            out_valid_q <= 1'b0;\$/d"
mutant speed_reset mme_mech.v 1 0 "/^                    speed_q <= 32'd0;\$/d"
mutant late_release mme_rst_sync.v 1 4 \
    "/^    reg stage_second;\$/a\\    reg stage_third;
/^            stage_second <= 1'b0;\$/a\\            stage_third <= 1'b0;
/^            stage_second <= stage_first;\$/a\\            stage_third <= stage_second;
s/^    assign reset_n_sync = stage_second | scan_enable;\$/    assign reset_n_sync = stage_third | scan_enable;/"

expect_fail ready_reset "$out_dir/ready_reset/obj/bench" "s_axis_tready is high at" \
    +case=reset_traffic "$cases" +gap=10 +bp=20 +seed=3
expect_fail valid_reset "$out_dir/valid_reset/obj/bench" "m_axis_tvalid is high at" \
    +case=reset_traffic "$cases" +gap=10 +bp=20 +seed=3
expect_fail speed_reset "$out_dir/speed_reset/obj/bench" "egress beat [0-9]* differs from the output file" \
    +case=reset_traffic "$cases" +gap=10 +bp=20 +seed=3
expect_fail late_release "$out_dir/late_release/obj/bench" "s_axis_tready is low at edge 4 after rst_n rose" \
    +case=reset_start "$cases"

# BAD INPUTS ON THE RTL
tests/reset/build.sh "$out_dir/good"
good=$out_dir/good/obj/bench
expect_fail early_strobe "$good" "egress beat [0-9]* differs from the output file" \
    +case=reset_sweep "$cases" +first_strobe_edge=2
expect_fail sweep_offset "$good" "sweep reset of group 1 falls at offset 5 after the voltage header, the case asks for 4" \
    +case=reset_bad_offset "$cases"
expect_fail sweep_short "$good" "sweep group 0 has no reset at offset 21" \
    +case=reset_sweep_short "$cases"
expect_fail waiting_beat "$good" "input word [0-9]* was accepted while the case has it wait" \
    +case=reset_bad_wait "$cases"

# One result packet taken out of the output file, and one put in twice.
start=$out_dir/cases/reset_start
grep -v '^//' "$start.out.hex" | head -n -1 | head -n -2 > "$out_dir/cases/reset_short.out.hex"
echo "ff0000000000000000" >> "$out_dir/cases/reset_short.out.hex"
cp "$start.in.hex" "$out_dir/cases/reset_short.in.hex"
{ grep -v '^//' "$start.out.hex" | head -n -1; grep -v '^//' "$start.out.hex" | head -n -1 | tail -2; echo "ff0000000000000000"; } \
    > "$out_dir/cases/reset_long.out.hex"
cp "$start.in.hex" "$out_dir/cases/reset_long.in.hex"
expect_fail extra_beat "$good" "egress beat [0-9]* .* arrived where the output file has ended" \
    +case=reset_short "$cases"
expect_fail missing_beat "$good" "no progress for 20000 cycles" \
    +case=reset_long "$cases"

if [ "$status" -ne 0 ]; then
    exit 1
fi
echo "reset bad: every bad input was rejected with its reason"
