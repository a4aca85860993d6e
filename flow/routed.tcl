# Detailed routing on met1 to met4; met5 holds the grid alone

source flow/corners.tcl
source flow/clock_tree.tcl
read_db $::env(LAYOUT_DIR)/7_groute.odb
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# scan_en stays free, so that shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# The router cures no antenna on the dont_touch clock nets, which took diodes at global route.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(LAYOUT_DIR)/8_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

check_antennas -report_file $::env(LAYOUT_DIR)/8_route_antennas.rpt

check_clock_tree routed
write_db $::env(LAYOUT_DIR)/8_route.odb
write_def $::env(LAYOUT_DIR)/8_route.def
