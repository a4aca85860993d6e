# Global routing on met1 to met4, repair on routed estimates at both corners, antenna repair

source flow/corners.tcl
source flow/clock_tree.tcl
read_db $::env(LAYOUT_DIR)/6_cts.odb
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

# The notch obstruction on met1 is wide metal to the checker, so the rails that end at its
# edge are 0.14 um short of the 0.28 um that wide metal needs. Move its west edge a site east.
set block [ord::get_db_block]
set setback [expr {round($::env(NOTCH_MET1_SETBACK) * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "met1"} {
        continue
    }
    set bounds [list [expr {[$box xMin] + $setback}] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met1] {*}$bounds
}

# Capacity kept back for the detailed router, most on the crowded lower layers
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)

# GROUTE_CRITICAL_NETS_PERCENTAGE is a trial setting, empty for every grade
set options {}
if {$::env(GROUTE_CRITICAL_NETS_PERCENTAGE) ne ""} {
    lappend options -critical_nets_percentage $::env(GROUTE_CRITICAL_NETS_PERCENTAGE)
}
global_route -allow_congestion -verbose {*}$options \
    -congestion_report_file $::env(LAYOUT_DIR)/7_groute_congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max > $::env(LAYOUT_DIR)/7_groute_timing.rpt
report_worst_slack -min >> $::env(LAYOUT_DIR)/7_groute_timing.rpt

global_route -start_incremental
repair_slew
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Power recovery (low-power grade): cells on paths with slack to spare get smaller, down
# to the given setup margin at the slow corner, and hold is repaired again.
# The clock gates keep their sizes, since the tree was balanced with them.
if {$::env(POWER_RECOVERY_MARGIN) ne ""} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $::env(CTS_GATE_MASTER) [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend gates $inst
        }
    }
    repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    foreach inst $gates {
        $inst setDoNotTouch 0
    }
}
detailed_placement
# The congestion after repair, which the specification's overflow bound counts, goes to a
# report of its own; the first pass's report above stays as it was written.
global_route -end_incremental \
    -congestion_report_file $::env(LAYOUT_DIR)/7_groute_congestion_repaired.rpt

# Antennas
# The SRAM input pins carry a gate area in the kit's LEF copies, so nets into them count too.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
repair_clock_antennas
check_placement -verbose
check_antennas -report_file $::env(LAYOUT_DIR)/7_groute_antennas.rpt
global_connect

# Reports
estimate_parasitics -global_routing
set report $::env(LAYOUT_DIR)/7_groute_timing.rpt
set stream [open $report a]
puts $stream "after repair"
close $stream
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $::env(LAYOUT_DIR)/7_groute_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast >> $::env(LAYOUT_DIR)/7_groute_paths.rpt

check_clock_tree groute
write_guides $::env(LAYOUT_DIR)/7_groute.guide
write_db $::env(LAYOUT_DIR)/7_groute.odb
write_def $::env(LAYOUT_DIR)/7_groute.def
