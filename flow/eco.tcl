# ECO: timing on extracted wires at both corners, then repair rounds on the routed layout
# while setup, hold, slew or load still miss and a round still gains

source flow/corners.tcl
source flow/clock_tree.tcl
source flow/clock_trim.tcl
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

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalizing and routing after an edit
# Only new and resized cells move, with the cells within room microns of them; the rest
# are locked while they are legalized. Nets of the cells that changed or moved
# lose their wires and are routed again, and rerouted long nets can break the antenna rules
# again. Returns the counts of those cells and of the rerouted nets.
proc route_changes {masters {room 0}} {
    set block [ord::get_db_block]
    set changed {}
    set names [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            dict set names $name 1
        }
    }

    # Neighbourhood, by bins of the room's size
    set step [expr {max(1, round($room * [$block getDbUnitsPerMicron]))}]
    set bins [dict create]
    if {$room > 0} {
        foreach inst $changed {
            lassign [$inst getLocation] x y
            dict set bins [expr {$x / $step}],[expr {$y / $step}] 1
        }
    }
    set locations [dict create]
    set padded {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set near 0
        if {[dict size $bins]} {
            set column [expr {$x / $step}]
            set row [expr {$y / $step}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    if {[dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} {
                        set near 1
                    }
                }
            }
        }
        # Tree cells stay where they are, so that no clock net but a changed one is routed
        # anew, and so do the well taps, which the legalizer would otherwise move off their
        # grid. The router leaves diodes and load gates beside tie cells, inside their
        # padding (npc.2), and only a free tie cell or diode is moved clear by the legalizer.
        set near [expr {$near && ![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_WELLTAP"}]
        # Cells with an input on a dont_touch net, the clock sinks among them, stay too, for
        # the same reason. One register that moved 59 um aside lengthened its gate's net
        # until its clock slew at tt passed sign-off's 150 ps.
        if {$near} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getIoType] eq "INPUT" && [$net isDoNotTouch] && ![$net isSpecial]} {
                    set near 0
                }
            }
        }
        set tie [regexp {__(conb|diode)_} [[$inst getMaster] getName]]
        if {$near || ($room > 0 && $tie)} {
            dict set locations [$inst getName] [list $x $y]
        } else {
            $inst setPlacementStatus LOCKED
        }
        if {$near && !$tie} {
            lappend padded [$inst getName]
        }
    }

    # The legalizer keeps the padding of the cell it places, not that of a tie cell beside
    # it, so the cells that move aside keep a site clear on either side.
    if {$room > 0} {
        set moving [get_cells [concat [lmap inst $changed {$inst getName}] $padded]]
        set_placement_padding -instances $moving -left 1 -right 1
    }
    detailed_placement
    if {$room > 0} {
        set_placement_padding -instances $moving -left 0 -right 0
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    dict for {name location} $locations {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne $location} {
            lappend changed $inst
        }
    }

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

    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    repair_clock_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(LAYOUT_DIR)/9_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 0
    global_connect
    return [list [llength $changed] [dict size $nets]]
}

set stem $::env(LAYOUT_DIR)/9_eco
extract_corners $stem
set log [open $::env(LAYOUT_DIR)/9_eco_rounds.txt w]
puts $log "routed: [timing_figures]"

# Clock slew at the slow corner
# The trim refuses a stronger cell that delays the net above it by more than its slip, and
# sign-off's extraction reads register clock slews at tt up to 8% above this stage's, so
# every tree cell whose own sinks slew past the guard is made stronger, and so is one whose
# clock gates or buffers below slew past twice the tree's aim, the most that the trim leaves
# a weaker cell's output, since a slow gate input delays its whole branch. The guard runs
# ahead of the skew trim, which then balances the stronger branches.
proc slew_guard {log stem} {
    set masters [cell_masters]
    global_route -start_incremental
    set stronger [strengthen_slow_leaves core_clk $::env(ECO_CLOCK_SINK_SLEW) [expr {2 * $::env(CTS_MAX_SLEW)}]]
    if {[llength $stronger]} {
        lassign [route_changes $masters $::env(CLOCK_TRIM_ROOM)] cells nets
        extract_corners $stem
        puts $log [format "slew guard: %s made stronger, %d cells changed, %d nets rerouted, core_clk %.3f to %.3f ns at the slow corner, %s" \
            [lmap inst $stronger {$inst getName}] $cells $nets {*}[lrange [clock_spread core_clk] 0 1] [timing_figures]]
    } else {
        global_route -end_incremental
        puts $log "slew guard: no tree cell over [format %.3f $::env(ECO_CLOCK_SINK_SLEW)] ns at its sinks or [format %.3f [expr {2 * $::env(CTS_MAX_SLEW)}]] ns below"
    }
    flush $log
}

if {$::env(ECO_CLOCK_SINK_SLEW) ne ""} {
    slew_guard $log $stem
}

# Skew trim on the extracted wires
# The routes move each group's arrival by up to 0.3 ns against the estimate that the tree
# stage trimmed on, so the trim is run again at the slow corner here, ahead of the repair
# rounds, which then mend any hold path that it moved.
if {$::env(ECO_TRIM_WINDOW) ne ""} {
    # Window top
    # The window can end at a percentile of the routed tree's arrivals (100 for the latest
    # sink), so that early branches are slowed towards the late ones. It is held for every
    # pass, since a window that followed the latest sink would climb with each stronger
    # cell that loads the net above it.
    set top ""
    if {$::env(ECO_TRIM_ANCHOR) ne ""} {
        trim_tree core_clk
        set arrivals [lsort -real [lmap {pin arrival} [array get trim_arrival] {set arrival}]]
        set index [expr {min([llength $arrivals] - 1, int([llength $arrivals] * $::env(ECO_TRIM_ANCHOR) / 100.0))}]
        set top [lindex $arrivals $index]
        puts $log [format "trim window ends at %.3f ns (percentile %s)" $top $::env(ECO_TRIM_ANCHOR)]
    }
    for {set pass 1} {$pass <= $::env(CLOCK_TRIM_PASSES)} {incr pass} {
        set masters [cell_masters]
        global_route -start_incremental
        if {![llength [trim_clock_pass core_clk $::env(ECO_TRIM_WINDOW) $::env(CTS_MAX_SLEW) eco \
                $top $::env(ECO_TRIM_SLEW_SLIP)]]} {
            global_route -end_incremental
            break
        }
        lassign [route_changes $masters $::env(CLOCK_TRIM_ROOM)] cells nets
        extract_corners $stem
        puts $log [format "trim pass %d: %d cells changed, %d nets rerouted, core_clk %.3f to %.3f ns at the slow corner, %s" \
            $pass $cells $nets {*}[lrange [clock_spread core_clk] 0 1] [timing_figures]]
        flush $log
    }
}

# The router's noise check of nets ahead of set or reset pins runs inside the slew repair, so
# a layout that is clean already takes ECO_MIN_ROUNDS rounds all the same.
set gain 1.0
set min_rounds [expr {$::env(ECO_MIN_ROUNDS) ne "" ? $::env(ECO_MIN_ROUNDS) : 0}]
for {set round 1} {$round <= $::env(ECO_ROUNDS)
        && ($round <= $min_rounds || (![timing_clean] && $gain > 0.001))} {incr round} {
    set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
    set masters [cell_masters]

    global_route -start_incremental
    repair_slew $::env(ECO_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    lassign [route_changes $masters] cells nets

    extract_corners $stem
    set gain [expr {max([sta::worst_slack -max] - [lindex $before 0], [sta::worst_slack -min] - [lindex $before 1])}]
    puts $log "round $round: $cells cells changed, $nets nets rerouted, [timing_figures]"
    flush $log
}

# irq_done through buffers only, again after the repair, which may rebuffer the port's own
# net with an inverter pair (specification, section ECO 1)
if {$::env(IRQ_BUFFERS_ONLY) ne ""} {
    source flow/irq_path.tcl
    set masters [cell_masters]
    global_route -start_incremental
    set replaced [irq_buffers_only]
    if {$replaced} {
        lassign [route_changes $masters] cells nets
        extract_corners $stem
        puts $log "irq path: $replaced inverters replaced by buffers, $cells cells changed, $nets nets rerouted, [timing_figures]"
    } else {
        global_route -end_incremental
        puts $log "irq path: buffers only"
    }
}
close $log

check_antennas -report_file $::env(LAYOUT_DIR)/9_eco_antennas.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 -corner slow > $::env(LAYOUT_DIR)/9_eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner fast >> $::env(LAYOUT_DIR)/9_eco_paths.rpt

check_clock_tree eco
write_db $::env(LAYOUT_DIR)/9_eco.odb
write_def $::env(LAYOUT_DIR)/9_eco.def
