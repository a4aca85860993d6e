# ECO: timing on extracted wires at both corners, and repair rounds on the routed layout
# while setup, hold, slew or load still miss

source flow/corners.tcl
read_db $::env(LAYOUT_DIR)/8_route.odb
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# scan_en stays free, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/extract.tcl

set stem $::env(LAYOUT_DIR)/9_eco
extract_corners $stem
set log [open $::env(LAYOUT_DIR)/9_eco_rounds.txt w]
puts $log "routed: [timing_figures]"

for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![timing_clean]} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    check_placement
    global_route -end_incremental

    # Rerouted long nets can break the antenna rules again.
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(LAYOUT_DIR)/9_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 0
    global_connect

    extract_corners $stem
    puts $log "round $round: [timing_figures]"
    flush $log
}
close $log

check_antennas -report_file $::env(LAYOUT_DIR)/9_eco_antennas.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 -corner slow > $::env(LAYOUT_DIR)/9_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner fast >> $::env(LAYOUT_DIR)/9_eco_paths.rpt

write_db $::env(LAYOUT_DIR)/9_eco.odb
write_def $::env(LAYOUT_DIR)/9_eco.def
