# ECO 2, metal only: the spliced layout read back, checked and written as the final database
# (specification, section ECO 2)

source flow/corners.tcl
source flow/clock_tree.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DIR)/12_eco2_spliced.def
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/extract.tcl
set report [open $::env(LAYOUT_DIR)/11_eco2_report.txt a]
proc say {line} {
    global report
    puts "eco2: $line"
    puts $report $line
    flush $report
}

check_placement -verbose
drt::check_drc -output_file $::env(LAYOUT_DIR)/13_eco2_drc.rpt
set stream [open $::env(LAYOUT_DIR)/13_eco2_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set faults [check_wiring]
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/13_eco2_antennas.rpt]
say "final: $markers router markers, $faults wiring faults, $antennas antenna violations"
check_clock_tree eco2
extract_corners $::env(LAYOUT_DIR)/13_eco2
say "timing: [timing_figures]"
close $report

write_db $::env(LAYOUT_DIR)/13_eco2.odb
write_db $::env(LAYOUT_DIR)/10_final.odb
write_def $::env(LAYOUT_DIR)/10_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(LAYOUT_DIR)/10_final.v
