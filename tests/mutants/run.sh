#!/usr/bin/env bash
# Usage: tests/mutants/run.sh [OUT_DIR] [PROOF...]
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
here=tests/mutants
out_dir=${1:-build/mutants}
shift || true
proofs=("$@")
if [ ${#proofs[@]} -eq 0 ]; then
    proofs=(predictor_finish older_reset slot_machine_reset older_stuck)
fi
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

# MUTANTS
# Each edit must change exactly the one line named.
mutate() {
    local proof=$1 file=$2 before=$3 after=$4
    local copy=$out_dir/$proof/rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp rtl/*.v "$copy/" || return 1
    BEFORE=$before AFTER=$after python3 - "$copy/$file" <<'EOF'
import os, sys
path = sys.argv[1]
before, after = os.environ["BEFORE"], os.environ["AFTER"]
lines = open(path).read().split("\n")
hits = [number for number, line in enumerate(lines) if line.strip() == before]
if len(hits) != 1:
    sys.exit(f"{path}: '{before}' found {len(hits)} times")
lines[hits[0]] = lines[hits[0]].replace(before, after)
open(path, "w").write("\n".join(lines))
EOF
    diff "rtl/$file" "$copy/$file" > "$out_dir/$proof/edit.diff" || true
    if [ "$(grep -c '^[<>]' "$out_dir/$proof/edit.diff")" -ne 2 ]; then
        echo "mutants: the edit of $proof did not change exactly one line"
        return 1
    fi
}

# COPIES
# Both copies are flattened with the SRAMs everted, so that the macro pins
# are compared and the read data is one input shared by both copies.
build_copy() {
    local proof=$1 name=$2 rtl_dir=$3 expose=$4
    local work=$out_dir/$proof
    local sources=""
    for file in $files; do
        sources="$sources $rtl_dir/$(basename "$file")"
    done
    if ! yosys -q -l "$work/$name.log" -p "
        read_verilog $sources $here/clock_gate_model.v $here/sram_box.v
        hierarchy -top mme
        proc
        flatten
        opt_clean
        chtype -map \$shiftx \$shift t:\$shiftx
        setundef -anyseq
        expose -evert t:RM_IHPSG13_1P_256x64_c2_bm_bist
        $expose
        rename mme $name
        write_rtlil $work/$name.il
        write_json $work/$name.json
    " > /dev/null 2>&1; then
        tail -5 "$work/$name.log"
        return 1
    fi
}

prepare() {
    local proof=$1 kept=$2
    shift 2
    local work=$out_dir/$proof
    local keep_selection="" specs="" lemma
    printf '%s\n' $kept > "$work/kept.txt"
    for register in $kept; do
        keep_selection="$keep_selection w:$register %d"
    done
    echo "// lemmas of $proof" > "$work/lemmas.v"
    for lemma in "$@"; do
        cat "$here/$lemma.v" >> "$work/lemmas.v"
        specs="$specs $here/$lemma.txt"
    done
    build_copy "$proof" gold rtl "expose -dff" || return 1
    build_copy "$proof" gate "$work/rtl" "expose -dff -cut w:* $keep_selection" || return 1
    # shellcheck disable=SC2086
    python3 $here/product.py "$work/gold.json" "$work/gate.json" "$work/kept.txt" "$work/product.il" $specs \
        > "$work/product.txt" || { cat "$work/product.txt"; return 1; }
    cat "$work/product.txt"
    cp "$here/product.sby" "$work/product.sby"

    # Each lemma is also proved on the gold copy alone.
    if [ -n "$specs" ]; then
        mkdir -p "$work/lemmas"
        cp "$work/gold.il" "$work/gate.il" "$work/lemmas.v" "$here/product.sby" "$work/lemmas/"
        # shellcheck disable=SC2086
        python3 $here/product.py "$work/gold.json" - "$work/kept.txt" "$work/lemmas/product.il" $specs \
            > "$work/lemmas/product.txt" || { cat "$work/lemmas/product.txt"; return 1; }
        cat "$work/lemmas/product.txt"
    fi
}

# PROOF
# A proof passes only on PASS from the engine. Anything past PROOF_TIMEOUT
# seconds (20 minutes unless set) is stopped and counts as undecided.
run_proof() {
    local proof=$1 expect=$2
    local work=$out_dir/$proof
    local start=$SECONDS
    local status=0
    (cd "$work" && timeout "${PROOF_TIMEOUT:-1200}" sby -f -d sby product.sby > sby.log 2>&1) || status=$?
    local seconds=$((SECONDS - start))
    local verdict frame
    verdict=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$work/sby.log" | tail -1 || true)
    if [ -z "$verdict" ]; then
        frame=$(grep -o "engine_0: *[0-9]* :" "$work/sby.log" | awk '{print $2}' | sort -n | tail -1 || true)
        verdict="undecided (exit $status, frame ${frame:-none})"
    fi
    echo "$proof: $verdict after $seconds s, expected $expect"
    grep -m 1 "Assert failed in product" "$work/sby.log" || true
    case $expect in
        PASS) [ "$status" -eq 0 ] && [ "$verdict" = "DONE (PASS, rc=0)" ] ;;
        FAIL) [ "$verdict" = "DONE (FAIL, rc=2)" ] && grep -q "Assert failed in product" "$work/sby.log" ;;
    esac
}

# BENCH
# The negative mutant must change the ports: the project's bench passes on
# the RTL and fails on the mutant in one of its sign-off runs.
run_bench() {
    local proof=$1 plusargs=$2
    local work=$out_dir/$proof/bench
    local name rtl_dir sources
    mkdir -p "$work"
    for name in rtl mutant; do
        rtl_dir=rtl
        [ "$name" = mutant ] && rtl_dir=$out_dir/$proof/rtl
        sources=""
        for file in $files; do
            sources="$sources $rtl_dir/$(basename "$file")"
        done
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 1 \
            --top-module mme_tb -Mdir "$work/$name" -o mme_tb tb/mme_tb.sv $sources \
            $here/clock_gate_model.v "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/$name.build.log" 2>&1
        # shellcheck disable=SC2086
        timeout 120 "$work/$name/mme_tb" $plusargs +period_ns=7.3 > "$work/$name.log" 2>&1 || true
        echo "$proof bench on $name: $(grep -m 1 "BENCH" "$work/$name.log" || echo "no result")"
    done
    grep -q "^BENCH PASS" "$work/rtl.log" && grep -q "^BENCH FAIL" "$work/mutant.log"
}

passed=0
failed=0
for proof in "${proofs[@]}"; do
    mkdir -p "$out_dir/$proof"
    status=0
    case $proof in
        predictor_finish)
            mutate $proof mme_solver.v \
                "assign predictor_finish[0] = valid_fourth_q & last_fourth & ~machine_fourth_q;" \
                "assign predictor_finish[0] = valid_fourth_q & last_fourth & ~1'b0;" || status=1
            prepare $proof "sequencer.gen_machine[0].predictor_done_q" predictor_order || status=1
            if [ $status -eq 0 ]; then
                run_proof $proof/lemmas PASS || status=1
                run_proof $proof PASS || status=1
            fi
            ;;
        older_reset)
            mutate $proof mme_seq.v "older_q <= 1'b0;" "" || status=1
            prepare $proof "sequencer.older_q" || status=1
            [ $status -eq 0 ] && { run_proof $proof PASS || status=1; }
            ;;
        slot_machine_reset)
            mutate $proof mme_seq.v "slot_machine_q <= 1'b0;" "" || status=1
            prepare $proof "sequencer.slot_machine_q sequencer.slot_nine_q sequencer.machine_broadcast_q
                sequencer.machine_local_q sequencer.machine_accumulate_q sequencer.machine_sum_q
                sequencer.machine_result_q" || status=1
            [ $status -eq 0 ] && { run_proof $proof PASS || status=1; }
            ;;
        older_stuck)
            # Negative run: a machine 0 step accepted while machine 1 is busy
            # no longer counts machine 1 as the older step.
            mutate $proof mme_seq.v "older_q <= busy[1];" "older_q <= 1'b0;" || status=1
            prepare $proof "sequencer.older_q" || status=1
            [ $status -eq 0 ] && { run_proof $proof FAIL || status=1; }
            [ $status -eq 0 ] && { run_bench $proof "+case=two_tables +gap=10 +bp=10 +seed=23" || status=1; }
            ;;
        *)
            echo "mutants: unknown proof $proof"
            status=1
            ;;
    esac
    if [ $status -eq 0 ]; then
        echo "PASS $proof"
        passed=$((passed + 1))
    else
        echo "FAIL $proof"
        failed=$((failed + 1))
    fi
done
echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
