# ECO: timing on extracted wires at both corners, then repair rounds on the routed layout
# while setup, hold, slew or load still miss and a round still gains

source flow/corners.tcl
source flow/clock_tree.tcl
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

set block [ord::get_db_block]
set stem $::env(LAYOUT_DIR)/9_eco
extract_corners $stem
set log [open $::env(LAYOUT_DIR)/9_eco_rounds.txt w]
puts $log "routed: [timing_figures]"

set gain 1.0
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![timing_clean] && $gain > 0.001} {incr round} {
    set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_slew
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Only new and resized cells move; the rest are locked while they are legalized.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Nets of the changed cells lose their wires and are routed again.
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental

    # Rerouted long nets can break the antenna rules again.
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    repair_clock_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(LAYOUT_DIR)/9_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 0
    global_connect

    extract_corners $stem
    set gain [expr {max([sta::worst_slack -max] - [lindex $before 0], [sta::worst_slack -min] - [lindex $before 1])}]
    puts $log "round $round: [llength $changed] cells changed, [dict size $nets] nets rerouted, [timing_figures]"
    flush $log
}
close $log

check_antennas -report_file $::env(LAYOUT_DIR)/9_eco_antennas.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 -corner slow > $::env(LAYOUT_DIR)/9_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner fast >> $::env(LAYOUT_DIR)/9_eco_paths.rpt

check_clock_tree eco
write_db $::env(LAYOUT_DIR)/9_eco.odb
write_def $::env(LAYOUT_DIR)/9_eco.def
