# Global routing on met1 to met4, with the congestion report and timing on routed estimates

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back for the detailed router, most on the crowded lower layers
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)

global_route -allow_congestion -verbose \
    -congestion_report_file $::env(LAYOUT_DIR)/6_groute_congestion.rpt \
    -guide_file $::env(LAYOUT_DIR)/6_groute.guide

estimate_parasitics -global_routing
report_worst_slack -max > $::env(LAYOUT_DIR)/6_groute_timing.rpt
report_worst_slack -min >> $::env(LAYOUT_DIR)/6_groute_timing.rpt
report_tns >> $::env(LAYOUT_DIR)/6_groute_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $::env(LAYOUT_DIR)/6_groute_paths.rpt

write_db $::env(LAYOUT_DIR)/6_groute.odb
write_def $::env(LAYOUT_DIR)/6_groute.def
