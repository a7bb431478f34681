#!/usr/bin/env bash
# Proofs of the root clock gate rule
set -euo pipefail

kind=$1
golden_rtl=$(realpath "$2")
release_rtl=$(realpath "$3")
out_dir=$(mkdir -p "$4" && realpath "$4")
cd "$(dirname "$0")/.."
root=$(pwd)
cases=tests/cases/lp/proof
budget=${BUDGET_S:-180}
cell_lib=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$cell_lib" ] || { echo "ROOT RULE FAIL: no Liberty file '$cell_lib'"; exit 1; }

# Take the real path, since eqcheck refuses a path through a link
cell_lib=$(realpath "$cell_lib")
always_on=(sma_clock_gate.sv sma_sync.sv sma_reset_sync.sv sma_sequencer.sv sma_hann_rom.sv sma_capture.sv)

seconds() {
    echo $((SECONDS - start))
}

# Copy the release's RTL into $out_dir/$1/rtl with the patch $2 applied
patched_copy() {
    local dir=$out_dir/$1
    rm -rf "$dir/rtl"
    mkdir -p "$dir"
    cp -r "$release_rtl" "$dir/rtl"
    patch -s -p1 -d "$dir" < "$cases/$2.patch"
    echo "$dir/rtl"
}

# Write the reference of top $3 from the RTL folder $2 and the files after it to $1
reference() {
    local file=$1 rtl=$2 top=$3
    shift 3
    local sources=("${always_on[@]/#/$rtl/}")
    if [ "$top" = sma_sequencer ]; then
        sources=("$rtl/sma_clock_gate.sv" "$rtl/sma_sync.sv" "$rtl/sma_sequencer.sv")
    fi
    gatesyn ref --threads 3 --top "$top" --lib "$cell_lib" --findings "$file.findings" -o "$file" \
        "$@" "${sources[@]}" > "$file.log" 2>&1 || { tail -20 "$file.log"; exit 1; }
    if grep -q '^stop' "$file.findings"; then
        echo "ROOT RULE FAIL: no reference for $rtl"
        exit 1
    fi
}

# Compare top $2 of the reference RTL with that of the RTL folder $3, in $out_dir/$1, and return the exit code
compare() {
    local name=$1 top=$2 candidate_rtl=$3
    local dir=$out_dir/$name
    local constants='scan_en: 0, test_mode: 0'
    local golden_files=() candidate_files=() candidate_options=()
    if [ "$top" = root_rule ]; then
        golden_files=("$root/$cases/unit_enables.sv" "$root/$cases/root_rule_golden.sv")
        candidate_files=("$root/$cases/unit_enables.sv" "$root/$cases/root_rule_candidate.sv")
    else
        constants='scan_en: 0'
        candidate_options=(--remove-port root_enable)
    fi
    rm -rf "$dir/in" "$dir/eqcheck.log" "$dir/report.json" "$dir/difference.vcd"
    mkdir -p "$dir/in"
    reference "$dir/in/golden.v" "$golden_rtl" "$top" "${golden_files[@]}"
    reference "$dir/in/candidate.words.v" "$candidate_rtl" "$top" "${candidate_options[@]}" "${candidate_files[@]}"

    # Lower the candidate to Yosys's gate cells, since eqcheck takes word cells in the golden only
    yosys -q -l "$dir/in/lower.log" -p "read_verilog -icells $dir/in/candidate.words.v; read_liberty -lib $cell_lib;
        hierarchy -top $top; techmap; opt_clean; setundef -zero; write_verilog -noattr -noexpr $dir/in/candidate.v" \
        > /dev/null || { tail -20 "$dir/in/lower.log"; exit 1; }

    sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$cell_lib|" -e "s|@CONSTANTS@|$constants|" -e "s|@BUDGET@|$budget|" \
        tools/root_rule.yaml > "$dir/job.yaml"
    local status=0
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    echo "  $(grep -m1 -o 'Verdict: [A-Z-]* (exit [0-9])' "$dir/eqcheck.log" || echo "no verdict, exit $status")"
    return $status
}

# Run task $2 of the SymbiYosys proof on the RTL folder $3, in $out_dir/$1, and return its exit code
prove_rule() {
    local name=$1 task=$2 rtl=$3
    local status=0
    mkdir -p "$out_dir/$name"
    ROOT_RULE_RTL=$rtl timeout $((budget + 60)) sby -f -d "$out_dir/$name/sby" "$cases/root_rule.sby" "$task" \
        > "$out_dir/$name/sby.log" 2>&1 || status=$?
    grep -E 'summary: +(successful|reached|failed|counterexample)|DONE' "$out_dir/$name/sby.log" \
        | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] +/  /'
    return $status
}

# Count the flip-flops and latches that the proof's model in $out_dir/$1 keeps
kept_storage() {
    local dir=$out_dir/$1
    yosys -q -p "read_rtlil $dir/sby/model/design.il; hierarchy -top root_rule_check; flatten; opt_clean;
        tee -q -o $dir/storage.txt stat" > /dev/null
    local flops latches
    flops=$(awk '$2 ~ /^\$.*ff/ {n += $1} END {print n + 0}' "$dir/storage.txt")
    latches=$(awk '$2 ~ /^\$.*latch/ {n += $1} END {print n + 0}' "$dir/storage.txt")
    echo "  the model keeps $flops flip-flop words and $latches latches ($dir/storage.txt)"
}

case $kind in
prove)
    start=$SECONDS
    echo "Comparing the reference's sequencer and unit enable registers on clk with the release's behind the root gate"
    status=0
    compare whole root_rule "$release_rtl" || status=$?
    echo "  done in $(seconds) s"
    if [ "$status" -eq 0 ]; then
        echo "ROOT RULE PROVED by eqcheck: every enable register and unit clock behind the root gate"
        echo "equals the reference's from reset"
        exit 0
    fi
    if [ "$status" -ne 2 ]; then
        echo "ROOT RULE FAIL: eqcheck ended with $status (1 differs, 3 to 5 refused or could not run);"
        echo "see $out_dir/whole/eqcheck.log"
        exit 1
    fi
    echo "  eqcheck gave no answer, so the rule is proved in two parts"

    start=$SECONDS
    echo "Comparing the reference's sequencer with the release's on every output but root_enable"
    if ! compare sequencer sma_sequencer "$release_rtl"; then
        echo "ROOT RULE FAIL: the release's sequencer is not proved equal to the reference's"
        exit 1
    fi
    echo "  done in $(seconds) s"

    start=$SECONDS
    echo "Proving with SymbiYosys that, on the release's sequencer, the enable registers behind the root gate"
    echo "hold 0 with D equal to Q while it is closed, and equal those on clk, with every input free from reset"
    if ! prove_rule rule prove "$release_rtl"; then
        echo "ROOT RULE FAIL: the root rule is not proved"
        exit 1
    fi
    kept_storage rule
    echo "  done in $(seconds) s"

    start=$SECONDS
    echo "Reaching an open root gate with an enable register high, and its closing after it"
    if ! prove_rule reach reach "$release_rtl" \
        || ! grep -q 'reached cover statement root_rule_check.reach_open' "$out_dir/reach/sby.log" \
        || ! grep -q 'reached cover statement root_rule_check.reach_close' "$out_dir/reach/sby.log"; then
        echo "ROOT RULE FAIL: the root gate was not seen to open and close, so the assumptions may be void"
        exit 1
    fi
    echo "  done in $(seconds) s"
    echo "ROOT RULE PROVED by eqcheck and SymbiYosys together: the release's sequencer equals the reference's,"
    echo "and behind its root gate every enable register and unit clock equals the same on clk from reset"
    ;;

bad)
    declare -A enable_of=([root_without_previous]=unit_enable [root_without_current]=unit_enable_q)
    for patch in root_without_previous root_without_current; do
        start=$SECONDS
        echo "Refusing a root gate enabled by ${enable_of[$patch]} alone ($patch)"
        candidate=$(patched_copy "$patch" "$patch")
        status=0
        compare "$patch/whole" root_rule "$candidate" || status=$?
        if [ "$status" -ne 1 ]; then
            echo "ROOT RULE BAD FAIL: eqcheck ended with $status, not 1 (not equivalent)"
            exit 1
        fi
        status=0
        prove_rule "$patch/rule" prove "$candidate" || status=$?
        # Only a counterexample from reset counts, since a failed induction step alone is no difference
        if [ "$status" -eq 0 ] || ! grep -q 'counterexample trace \[basecase\]' "$out_dir/$patch/rule/sby.log" \
            || ! grep -qE 'failed assertion root_rule_check\.closed_(hold|low) ' "$out_dir/$patch/rule/sby.log"; then
            echo "ROOT RULE BAD FAIL: SymbiYosys found no counterexample from reset on $patch"
            exit 1
        fi
        echo "  done in $(seconds) s"
    done
    echo "ROOT RULE BAD REFUSED: both root gates differ from the reference and break the rule, as they must"
    ;;

*)
    echo "usage: $0 prove|bad GOLDEN_RTL RELEASE_RTL OUT_DIR"
    exit 1
    ;;
esac
