#!/usr/bin/env bash
# Usage: tests/reset_x/bad.sh [OUT_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."
out_dir=${1:-build/reset_x/bad}
rm -rf "$out_dir"
mkdir -p "$out_dir/rtl"
cp rtl/*.v "$out_dir/rtl/"

# RESET OF THE INGRESS READY REGISTER REMOVED
file=$out_dir/rtl/mme_ingress.v
sed -i "/^            ready_q <= 1'b0;$/d" "$file"
diff rtl/mme_ingress.v "$file" > "$out_dir/edit.diff" || true
if [ "$(grep -c '^[<>]' "$out_dir/edit.diff")" -ne 1 ] || ! grep -q "^<  *ready_q <= 1'b0;\$" "$out_dir/edit.diff"; then
    echo "reset_x bad: FAIL, the reset of ready_q was not removed exactly once"
    exit 1
fi

# The bench must fail on the copy and name s_axis_tready in both runs.
if tests/reset_x/run.sh "$out_dir" "$out_dir/rtl"; then
    echo "reset_x bad: FAIL, the bench passed without the reset of ready_q"
    exit 1
fi
for ready in low high; do
    if ! grep -q "^FAIL s_axis_tready" "$out_dir/ready_$ready.log"; then
        echo "reset_x bad: FAIL, m_axis_tready $ready did not name s_axis_tready"
        exit 1
    fi
done
echo "reset_x bad: the copy without the reset of ready_q was rejected"
