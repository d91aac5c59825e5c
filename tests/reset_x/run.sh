#!/usr/bin/env bash
# Usage: tests/reset_x/run.sh [OUT_DIR] [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out_dir=${1:-build/reset_x}
rtl_dir=${2:-rtl}
mkdir -p "$out_dir"

for tool in iverilog vvp jq; do
    if ! command -v "$tool" > /dev/null; then
        echo "reset_x: FAIL, $tool is not installed"
        exit 1
    fi
done

# SOURCES
# The file list and top come from design.json. A copy of the RTL keeps the
# same file names in RTL_DIR.
top=$(jq -r .top design.json)
mapfile -t sources < <(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl_dir/|")
if [ "${#sources[@]}" -eq 0 ]; then
    echo "reset_x: FAIL, design.json lists no RTL"
    exit 1
fi
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "reset_x: FAIL, $file is missing"
        exit 1
    fi
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# COMPILE
# The kit's models carry zero-delay specify blocks, whose unsupported
# ifnone paths and timing checks Icarus reports once per cell type.
iverilog -g2012 -gspecify -s reset_x_tb -o "$out_dir/reset_x.vvp" \
    tests/reset_x/reset_x_tb.v "${sources[@]}" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out_dir/compile.log" 2>&1 || {
    grep -v "sorry: ifnone\|Timing checks are not supported" "$out_dir/compile.log" | tail -20
    echo "reset_x: FAIL, $top did not compile"
    exit 1
}

# SIMULATION, EGRESS READY LOW AND HIGH
status=0
for ready in low high; do
    log=$out_dir/ready_$ready.log
    plusargs=()
    [ "$ready" = high ] && plusargs=(+egress_ready)
    rc=0
    vvp -n "$out_dir/reset_x.vvp" "${plusargs[@]}" > "$log" 2>&1 || rc=$?
    grep "^FAIL" "$log" | head -10 || true
    grep "^reset_x:\|FATAL" "$log" || true
    if [ "$rc" -ne 0 ] || ! grep -q "^reset_x: PASS" "$log"; then
        echo "reset_x: FAIL with m_axis_tready $ready (exit $rc, log $log)"
        status=1
    fi
done
exit $status
