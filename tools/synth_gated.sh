#!/usr/bin/env bash
# Synthesis of the low-power grade: the units of CLOCK_GATE_UNITS alone with inferred
# clock gates, two threads each, then the top with their netlists in place of their RTL
set -euo pipefail

gatesyn="${GATESYN:-gatesyn}"
unit_dir="$SYNTH_DIR/units"
mkdir -p "$unit_dir"

pids=()
for unit in $CLOCK_GATE_UNITS; do
    UNIT=$unit UNIT_DIR="$unit_dir" THREADS=2 "$gatesyn" "$(dirname "$0")/synth_unit.tcl" \
        > "$unit_dir/$unit.rpt" 2> "$unit_dir/$unit.log" &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for unit in $CLOCK_GATE_UNITS; do
    grep -h 'SEQ-011' "$unit_dir/$unit.log" >&2 || { echo "synth_gated: $unit: no clock gate summary" >&2; status=1; }
done
if [[ $status != 0 ]]; then
    echo "synth_gated: a unit run failed" >&2
    exit 1
fi

files=()
for file in $RTL_FILES; do
    module=$(basename "$file" .v)
    if [[ " $CLOCK_GATE_UNITS " == *" $module "* ]]; then
        files+=("$unit_dir/$module.v")
    else
        files+=("$file")
    fi
done
RTL_FILES="${files[*]}" exec "$gatesyn" "$(dirname "$0")/synth.tcl"
