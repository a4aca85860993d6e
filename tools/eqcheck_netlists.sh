#!/usr/bin/env bash
# Proves a layout's netlist equal to a synthesized netlist, register by register, with scan_en
# held low and scan_out taken off both: eqcheck_netlists.sh JOB_DIR GOLDEN_NETLIST NETLIST
set -euo pipefail

job_dir="$1"
golden="$2"
netlist="$3"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
libs=("$cells"
      "$MACRO_VIEWS_DIR/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
      "$MACRO_VIEWS_DIR/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib")

# eqcheck refuses paths through a symbolic link and inputs in its working folder.
mkdir -p "$job_dir"
work="$(realpath "$job_dir")"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
for lib in "${libs[@]}"; do
    cp "$lib" "$work/in/"
done
python3 "$(dirname "$0")/remove_scan_out.py" "$golden" "$work/in/golden.v"
python3 "$(dirname "$0")/remove_scan_out.py" "$netlist" "$work/in/net.v"

# The clock tree builder copies clock gates to their register clusters, so copies of one
# gate stand for it.
{
    echo "input_paths:"
    echo "  - ['in/golden.v']"
    echo "  - ['in/net.v']"
    echo "verilog_design1_top: 'gansu_fec'"
    echo "verilog_design2_top: 'gansu_fec'"
    echo "liberty_files:"
    for lib in "${libs[@]}"; do echo "  - 'in/$(basename "$lib")'"; done
    echo "registers: paired"
    echo "cloned_gates: allow"
    echo "clock: ['core_clk', 'apb_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
} > "$work/job.yaml"

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
