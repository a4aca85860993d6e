#!/bin/bash
# Four-state simulation of the RTL, and of a synthesized netlist when one is given:
# WORK_DIR [NETLIST] [PLUSARGS]
set -eo pipefail

work=$1
shift
netlist=
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
    netlist=$1
    shift
fi
if [ -z "$FOUR_STATE_SIM" ] || [ -z "$RTL_FILES" ]; then
    echo "four-state: needs FOUR_STATE_SIM and RTL_FILES" >&2
    exit 1
fi
if [ -n "$netlist" ] && { [ -z "$FOUR_STATE_NETLIST_SIM" ] || [ ! -s "$netlist" ]; }; then
    echo "four-state: needs FOUR_STATE_NETLIST_SIM and the netlist $netlist" >&2
    exit 1
fi
mkdir -p "$work"
sram_models="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
failed=0

# A run passes on a clean exit with its PASS line.
run() {
    local name=$1
    shift
    local status=0
    "$@" > "$work/$name.log" 2>&1 || status=$?
    grep '^four-state' "$work/$name.log" | sed "s/^/$name: /" || true
    if [ "$status" -ne 0 ] || ! grep -q '^four-state: PASS' "$work/$name.log"; then
        echo "$name: FAIL, see $work/$name.log" >&2
        failed=1
    fi
}

run rtl $FOUR_STATE_SIM $RTL_FILES $sram_models tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
    scripts/four_state_sim.sv "$@"
if [ -n "$netlist" ]; then
    run netlist $FOUR_STATE_NETLIST_SIM "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $sram_models \
        "$netlist" scripts/four_state_sim.sv "$@"
fi
exit $failed
