#!/usr/bin/env bash
# ==========================================================================
# unit_proof.sh : eqcheck proof of one unit against a reference unit
# ==========================================================================

set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: unit_proof.sh REFERENCE_TOP UNIT_TOP PARAMETER=VALUE OUT_DIR" >&2
    exit 2
fi
for name in PROOF_REFERENCE_FILES PROOF_UNIT_FILES PROOF_LIBS PROOF_CLOCK PROOF_RESETS PROOF_THREADS; do
    if [ -z "${!name:-}" ]; then
        echo "unit_proof.sh: $name is not set" >&2
        exit 2
    fi
done

reference_top=$1
unit_top=$2
parameter=$3
mkdir -p "$4"
work=$(realpath "$4")
wall_seconds=${PROOF_SECONDS:-900}

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with every input one level below.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

libs=()
lib_list=""
for lib in $PROOF_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
    lib_list+="${lib_list:+, }'$(realpath "$lib")'"
done
reference_files=()
for file in $PROOF_REFERENCE_FILES; do
    reference_files+=("$(realpath "$file")")
done
unit_files=()
for file in $PROOF_UNIT_FILES; do
    unit_files+=("$(realpath "$file")")
done

# Reference
gatesyn ref --top "$reference_top" -G "$parameter" "${libs[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${reference_files[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "proof: the reference leaves values open, golden_x: dont_care"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | head -20
fi

# Unit netlist
# Registers keep their names, so that the proof pairs them with the
# reference's by name.
{
    echo "set_thread_count $PROOF_THREADS"
    for lib in $PROOF_LIBS; do
        echo "read_liberty $(realpath "$lib")"
    done
    echo "set_register_policy keep"
    echo "set_keep_registers"
    echo "set_design_rules -same_polarity"
    echo "read_rtl -top $unit_top -parameter $parameter ${unit_files[*]}"
    echo "synthesize -stages $work/in/stages"
    echo "write_netlist $work/in/net.v"
} > "$work/synth.tcl"
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

# Job
# Both designs start from the resets given, scan is held off, and a
# register that no reset sets may take any value that serves.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$reference_top'
verilog_design2_top: '$unit_top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['$PROOF_CLOCK']
reset: {$PROOF_RESETS}
reset_cycles: 4
unset_registers: chosen_after_reset
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $PROOF_THREADS
budget_wall_s: $wall_seconds
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference for|suspect: [^_]' run.log | cut -c1-400 | head -8 || true
case $status in
    0) echo "proof: EQUIVALENT, $unit_top ($parameter) equals $reference_top" ;;
    1) echo "proof: NOT EQUIVALENT, $unit_top ($parameter) differs from $reference_top ($work/report.json)"
       exit 1 ;;
    *) echo "proof: UNDECIDED, eqcheck exit $status ($work/run.log)"
       exit 1 ;;
esac
