#!/usr/bin/env bash
# Proofs on mutant 98 of the sequencer
set -euo pipefail

kind=$1
out_dir=$(mkdir -p "$2" && realpath "$2")
release=${3:-1.0}
release_rtl=${4:+$(realpath "$4")}
cd "$(dirname "$0")/.."
root=$(pwd)
cases=tests/cases/mutants
budget=${BUDGET_S:-240}
cell_lib=$(echo 'source flow/settings.tcl; source flow/views.tcl; puts $cell_lib' | tclsh)
[ -f "$cell_lib" ] || { echo "MUTANT 98 FAIL: no Liberty file '$cell_lib'"; exit 1; }
sequencer_files=(rtl/sma_clock_gate.sv rtl/sma_sync.sv rtl/sma_sequencer.sv)

# Copy the RTL folder $2 and the cases of $3 into $out_dir/$1/src, with the patch $4 applied
copy_sources() {
    local src=$out_dir/$1/src
    rm -rf "$src"
    mkdir -p "$src/tests/cases"
    cp -r "$2" "$src/rtl"
    cp -r "$3/$cases" "$src/tests/cases/"
    patch -s --no-backup-if-mismatch -p1 -d "$src" < "$4"
    echo "$src"
}

# Copy the release's sources into $out_dir/$1/src, with its case patch $2 applied
patched_copy() {
    copy_sources "$1" "$base/rtl" "$base" "$base/$cases/$2.patch"
}

# Release 1.6 takes its patched RTL from $4, and its harness gains the new sequencer and formatter ports
case $release in
1.0)
    base=$root
    ;;
1.6)
    [ -d "$release_rtl" ] || { echo "MUTANT 98 FAIL: no RTL folder of release 1.6"; exit 1; }
    base=$(copy_sources release "$release_rtl" "$root" tests/cases/lp/record_end_harness.patch)
    ;;
*)
    echo "MUTANT 98 FAIL: no release '$release'"
    exit 1
    ;;
esac

# Write the reference of top $3 from the sources under $2 to $1, as gates if $4 is 'gates'
reference() {
    local file=$1 src=$2 top=$3 form=$4
    local sources=("${sequencer_files[@]/#/$src/}")
    [ "$top" = sequencer_env ] && sources+=("$src/$cases/sequencer_env.sv")
    gatesyn ref --threads 4 --top "$top" --lib "$cell_lib" --findings "$file.findings" -o "$file.words" "${sources[@]}" \
        > "$file.log" 2>&1 || { tail -20 "$file.log"; exit 1; }
    if grep -q '^stop' "$file.findings"; then
        echo "MUTANT 98 FAIL: no reference for $src"
        exit 1
    fi
    if [ "$form" = words ]; then
        mv "$file.words" "$file"
        mv "$file.words.boxes" "$file.boxes"
        return
    fi

    # eqcheck takes word cells in the golden only, so the candidate is lowered to
    # Yosys's gate cells, and its undriven bits are tied to 0
    yosys -q -l "$file.lower.log" -p "read_verilog -icells $file.words; read_liberty -lib $cell_lib;
        hierarchy -top $top; techmap; opt_clean; setundef -zero; write_verilog -noattr -noexpr $file" \
        > /dev/null || { tail -20 "$file.lower.log"; exit 1; }
}

# Compare top $2 of the release with that of the RTL under $3, in $out_dir/$1
compare() {
    local name=$1 top=$2 candidate=$3
    local dir=$out_dir/$name
    rm -rf "$dir/in" "$dir/eqcheck.log" "$dir/report.json" "$dir/difference.vcd"
    mkdir -p "$dir/in"
    reference "$dir/in/release.v" "$base" "$top" words
    reference "$dir/in/candidate.v" "$candidate" "$top" gates
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/release.v', 'in/release.v.boxes']
  - ['in/candidate.v', 'in/release.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cell_lib']
mode: reset
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF
    local status=0
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    echo "  $(grep -m1 -o 'Verdict: .*' "$dir/eqcheck.log" || echo "no verdict, exit $status")"
    return $status
}

# Prove task $2 of the record-end rule on the sources under $3, in $out_dir/$1
prove_rule() {
    local name=$1 task=$2 src=$3
    local status=0
    mkdir -p "$out_dir/$name"
    (cd "$src" && timeout $((budget + 60)) sby -f -d "$out_dir/$name/sby" "$cases/record_end.sby" "$task") \
        > "$out_dir/$name/sby.log" 2>&1 || status=$?
    grep -E 'summary: +(successful|reached|failed|counterexample)|DONE' "$out_dir/$name/sby.log" | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] +/  /'
    return $status
}

# List the registers and latches that the rule's model in $out_dir/$1 keeps, by unit
kept_registers() {
    local dir=$out_dir/$1
    yosys -q -p "read_rtlil $dir/sby/model/design.il; hierarchy -top record_end; flatten; opt_clean;
        tee -q -o $dir/registers.dump dump t:\$*ff t:\$*dff* t:\$dlatch*" > /dev/null
    grep -o 'connect \\Q .*' "$dir/registers.dump" | sed 's/connect \\Q \\\?//; s/ *$//' \
        | grep '^u_state\.u_path\.' | sed 's/^u_state\.u_path\.//' | sort > "$dir/registers.txt"
    echo "  the model keeps $(wc -l < "$dir/registers.txt") registers and latches of the RTL ($dir/registers.txt):"
    cut -d. -f1 "$dir/registers.txt" | uniq -c | sed 's/^ */    /'
}

seconds() {
    echo $((SECONDS - start))
}

# Compare the release with the sequencer that patch $2 makes, inside top $3, and require NOT-EQUIVALENT
refuse() {
    local name=$1 patch=$2 top=$3 status=0 candidate
    start=$SECONDS
    candidate=$(patched_copy "$name" "$patch")
    compare "$name" "$top" "$candidate" || status=$?
    if [ "$status" -ne 1 ]; then
        echo "MUTANT 98 BAD FAIL: eqcheck ended with $status, not 1 (not equivalent)"
        exit 1
    fi
    echo "  done in $(seconds) s"
}

case $kind in
prove)
    start=$SECONDS
    echo "Proving mutant 98 equal to release $release on the sequencer, under the record-end rule"
    candidate=$(patched_copy equal record_sent_kept)
    if ! compare equal sequencer_env "$candidate"; then
        echo "MUTANT 98 FAIL: the sequencer with record_sent kept is not proved equal to release $release"
        exit 1
    fi
    echo "  done in $(seconds) s"

    start=$SECONDS
    echo "Proving the record-end rule on release $release: svd_done never comes without record_done,"
    echo "with record_done exactly in the cycle of svd_done and record_sent high exactly in REC_DRAIN"
    if ! prove_rule rule prove "$base"; then
        echo "MUTANT 98 FAIL: the record-end rule is not proved"
        exit 1
    fi
    kept_registers rule
    echo "  done in $(seconds) s"

    start=$SECONDS
    echo "Reaching the formatter's first value of a record from reset under the same assumptions"
    if ! prove_rule reach reach "$base" || ! grep -q 'reached cover statement record_end.first_value' "$out_dir/reach/sby.log"; then
        echo "MUTANT 98 FAIL: no record was reached, so the assumptions may be void"
        exit 1
    fi
    echo "  done in $(seconds) s"
    echo "MUTANT 98 PROVED: the sequencer with record_sent kept equals release $release from reset wherever"
    echo "svd_done never comes without record_done, and release $release keeps that rule from reset"
    ;;

bad)
    echo "Comparing release $release with a sequencer that drains on record_done alone, under the record-end rule"
    refuse drain_on_done drain_on_done sequencer_env

    echo "Comparing release $release with mutant 98 on the sequencer alone, without the rule"
    refuse alone record_sent_kept sma_sequencer

    start=$SECONDS
    echo "Proving the record-end rule on a formatter that ends a record one word early"
    status=0
    candidate=$(patched_copy early record_done_early)
    prove_rule early prove "$candidate" || status=$?
    # The rule and its two invariants on record_done (holds 22 and 23) are the checks that must fail
    if [ "$status" -eq 0 ] || ! grep -qE 'failed assertion record_end\.(rule|\\g_holds\[2[23]\]\.invariant) ' "$out_dir/early/sby.log"; then
        echo "MUTANT 98 BAD FAIL: the rule was not refused on the early formatter"
        exit 1
    fi
    echo "  done in $(seconds) s"
    echo "MUTANT 98 BAD REFUSED: both comparisons differ and the rule fails, as they must"
    ;;

*)
    echo "usage: $0 prove|bad OUT_DIR [1.6 RTL_DIR]"
    exit 1
    ;;
esac
