#!/usr/bin/env bash
# ==========================================================================
# equivalence.sh : eqcheck proof of a netlist against the RTL
# ==========================================================================

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: equivalence.sh NETLIST STAGES_DIR OUT_DIR" >&2
    exit 2
fi
for name in RTL_FILES EQUIV_LIBS EQUIV_THREADS; do
    if [ -z "${!name:-}" ]; then
        echo "equivalence.sh: $name is not set" >&2
        exit 2
    fi
done

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
wall_seconds=1800

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with every input one level below.
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Netlist copy
# The scan outputs carry chain data that the RTL ties low, so they are
# taken off both designs: the netlist's copy keeps them as inner wires.
perl -0pe 's/(module smolyan_mps\s*\()([^;]*?)\);/my ($head, $list) = ($1, $2); $head . join(",", grep { !\/\bscan_out\b\/ } split(\/,\/, $list)) . ");"/e;
           s/^( *)output (\[\d+:0\] )?scan_out;/$1wire $2scan_out;/m' \
    "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=()
lib_list=""
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
    lib_list+="${lib_list:+, }'$(realpath "$lib")'"
done
rtl=()
for file in $RTL_FILES; do
    rtl+=("$(realpath "$file")")
done

# Reference
gatesyn ref --top smolyan_mps --remove-port scan_out "${libs[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# An x that the RTL leaves (an index past the end of an array, say) may
# take any value in the netlist; golden_x stays strict otherwise.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, golden_x: dont_care"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | head -20
fi

# Job
# Two clocks without a fixed phase leave the pulse rule off, so glitches
# and crossings rest on the sign-off crossing check. Both designs start
# from four cycles of both resets, data registers without a reset take
# the same value in both, and scan is held off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'smolyan_mps'
verilog_design2_top: 'smolyan_mps'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'chan_clk']
control_rule: off
reset: {core_rst_n: 0, chan_rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $wall_seconds
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (eqcheck exit $status, $work/run.log)"
    exit 1
fi
echo "equivalence: PASS, $(basename "$netlist") equals the RTL"
