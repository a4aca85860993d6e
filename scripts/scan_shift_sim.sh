#!/bin/bash
# Scan shift simulation of a stitched netlist: NETLIST CHAINS WORK_DIR [PLUSARGS]
set -eo pipefail

netlist=$1
chains=$2
work=$3
shift 3
if [ -z "$SCAN_SHIFT_SIM" ] || [ ! -s "$netlist" ] || [ ! -s "$chains" ]; then
    echo "scan shift: needs SCAN_SHIFT_SIM, a netlist and the stitching's chain report" >&2
    exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Chain lengths from the report's lines "chain INDEX CLOCK FLOPS FIRST LAST"
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$chains")
if [ "$(wc -w <<< "$lengths")" -ne 8 ]; then
    echo "scan shift: $chains does not list eight chains" >&2
    exit 1
fi

mkdir -p "$work"
log=$work/scan_shift.log
status=0
$SCAN_SHIFT_SIM "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
    "$netlist" scripts/scan_shift_sim.sv $lengths "$@" > "$log" 2>&1 || status=$?
grep '^scan shift' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^scan shift: PASS' "$log"; then
    echo "scan shift: FAIL, see $log" >&2
    exit 1
fi
