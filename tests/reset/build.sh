#!/usr/bin/env bash
# Usage: tests/reset/build.sh OUT_DIR [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out_dir=$1
rtl_dir=${2:-rtl}
mkdir -p "$out_dir"

for tool in verilator jq make; do
    if ! command -v "$tool" > /dev/null; then
        echo "reset: FAIL, $tool is not installed"
        exit 1
    fi
done

# SOURCES
# The file list comes from design.json. A copy of the RTL keeps the same
# file names in RTL_DIR.
mapfile -t sources < <(jq -r '.files[]' design.json | sed "s|^rtl/|$rtl_dir/|")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "${sources[@]}" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    if [ ! -f "$file" ]; then
        echo "reset: FAIL, $file is missing"
        exit 1
    fi
done

# COMPILE
# The kit's SRAM model is read in its functional form. Its clock-gate model
# needs the timing checks to drive its delayed inputs, which Verilator does
# not run, so a functional model of that cell stands in.
rm -rf "$out_dir/obj"
verilator --binary --timing --timescale 1ns/1ps -j 2 -O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --Mdir "$out_dir/obj" --top-module mme_reset_tb -o bench \
    tests/reset/cells.sv "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${sources[@]}" tb/mme_reset_tb.sv > "$out_dir/build.log" 2>&1 || {
    grep -i "error" "$out_dir/build.log" | head -20
    echo "reset: FAIL, the bench did not compile (log $out_dir/build.log)"
    exit 1
}
