# Fill, supply connections, last checks, and the final database, DEF and netlist

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/9_eco.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

drt::check_drc -output_file $::env(LAYOUT_DIR)/10_final_drc.rpt
set stream [open $::env(LAYOUT_DIR)/10_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set faults [check_wiring]
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/10_final_antennas.rpt]
puts "final: $markers router markers, $faults wiring faults, $antennas antenna violations"

write_db $::env(LAYOUT_DIR)/10_final.odb
write_def $::env(LAYOUT_DIR)/10_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(LAYOUT_DIR)/10_final.v
