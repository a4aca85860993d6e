#!/usr/bin/env bash
# Proves one netlist against the RTL: eqcheck_job.sh JOB_DIR NETLIST [STAGES_DIR]
set -euo pipefail

job_dir="$1"
netlist="$2"
stages="${3:-}"
scan="${SCAN:-0}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
libs=("$cells"
      "$MACRO_VIEWS_DIR/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
      "$MACRO_VIEWS_DIR/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib")

# eqcheck refuses paths through a symbolic link and inputs in its working folder,
# so the job runs in the resolved folder with its inputs one folder below.
mkdir -p "$job_dir"
work="$(realpath "$job_dir")"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_args=()
for lib in "${libs[@]}"; do
    cp "$lib" "$work/in/"
    lib_args+=(--lib "$work/in/$(basename "$lib")")
done

# Reference. With stitched chains the scan outputs carry new logic, so they are
# taken off both designs and scan_en is held low.
remove=()
[[ $scan == 1 ]] && remove=(--remove-port scan_out)
${GATESYN:-gatesyn} ref --threads "${THREADS:-4}" --top gansu_fec -G "LANES=$LANES" "${lib_args[@]}" \
    "${remove[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES \
    2> "$work/ref.log" || { tail -20 "$work/ref.log" >&2; exit 5; }

if [[ $scan == 1 ]]; then
    python3 "$(dirname "$0")/remove_scan_out.py" "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi

# Findings that leave values open let an x of the reference match either value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'gansu_fec'"
    echo "verilog_design2_top: 'gansu_fec'"
    echo "liberty_files:"
    for lib in "${libs[@]}"; do echo "  - 'in/$(basename "$lib")'"; done
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'apb_clk']"
    echo "control_rule: off"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
    if [[ -n $stages && -d $stages ]]; then
        rm -rf "$work/in/stages"
        cp -r "$stages" "$work/in/stages"
        echo "hints: ['in/stages']"
    fi
    [[ $scan == 1 ]] && echo "constants: {scan_en: 0}"
} > "$work/job.yaml"

cd "$work"
${EQCHECK:-eqcheck} --config job.yaml
