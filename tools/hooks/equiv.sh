#!/usr/bin/env bash
set -euo pipefail

top=$2
netlist=$3
mkdir -p "$1"
folder=$(cd "$1" && pwd -P)
repo=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
rm -rf "$folder/in" "$folder/report.json" "$folder/equiv.log"
mkdir -p "$folder/in"

options=()
for lib in $EQUIV_LIBERTY; do options+=(--lib "$lib"); done
for box in ${EQUIV_BLACKBOX:-}; do options+=(--blackbox "$box"); done
for port in ${EQUIV_REMOVE:-}; do options+=(--remove-port "$port"); done
$SYNTH_EXE ref --threads "${EQUIV_THREADS:-1}" --top "$top" "${options[@]}" \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $EQUIV_RTL > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }

tclsh "$repo/tools/hooks/remove_ports.tcl" "$netlist" "$folder/in/net.v" "$top" ${EQUIV_REMOVE:-}

hints=""
if [ -n "${EQUIV_STAGES:-}" ] && [ -d "$EQUIV_STAGES" ]; then
    cp -r "$EQUIV_STAGES" "$folder/in/stages"
    hints="hints: ['in/stages']"
fi

# Where the reference leaves values open, an x of the RTL may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$folder/in/ref.findings"; then golden_x=dont_care; fi

liberty=$(for lib in $EQUIV_LIBERTY; do printf "'%s', " "$lib"; done)
clocks=$(for clock in $EQUIV_CLOCKS; do printf "'%s', " "$clock"; done)
constants=$(for hold in ${EQUIV_HOLD:-}; do printf "%s: %s, " "${hold%%=*}" "${hold#*=}"; done)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${liberty%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [${clocks%, }]"
    [ -n "$constants" ] && echo "constants: {${constants%, }}"
    [ -n "$hints" ] && echo "$hints"
    echo "threads: ${EQUIV_THREADS:-1}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-600}"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$folder/job.yaml"

cd "$folder"
set +e
$EQUIV_EXE --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
# Only a proof passes: 1 is a difference, 2 no answer, and higher codes a refused input.
[ $status -eq 0 ] || { echo "equivalence check of $netlist ended with $status"; exit 1; }
