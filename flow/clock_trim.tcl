# Clock skew trim on the global routes' estimates (low-power grade)
#
# The tree builder balances the gated branches against the free ones only coarsely, and
# the slow corner's wires spread them further. Each pass takes, on every path, the topmost
# cell that drives sinks or is a clock gate and whose sinks all clock early (or all late)
# against a window around the median arrival at the slow corner, sizes it one step down
# (or up), and legalizes.

proc sizes_of {master} {
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|sdlclkp))_(\d+)$} $master -> family size]} {
        return {}
    }
    set ladder [expr {[string match *sdlclkp $family] ? {1 2 4} : {1 2 4 8 16}}]
    return [list $family $size $ladder]
}

proc sink_arrival {pin} {
    set name "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at $name"
    }
    return $arrival
}

proc trim_clock_tree {clock window} {
    set db [ord::get_db]
    lassign [clock_tree $clock] cells nets
    set tree [dict create]
    foreach inst $cells {
        dict set tree $inst 1
    }

    # Sinks and children of each tree cell
    set sinks [dict create]
    set children [dict create]
    set parent [dict create]
    foreach inst $cells {
        dict set sinks $inst {}
        dict set children $inst {}
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach pin [[$output getNet] getITerms] {
                set load [$pin getInst]
                if {[$pin isOutputSignal] || [string match *__diode_* [[$load getMaster] getName]]} {
                    continue
                }
                if {[dict exists $tree $load]} {
                    dict lappend children $inst $load
                    dict set parent $load $inst
                } else {
                    dict lappend sinks $inst [sink_arrival $pin]
                }
            }
        }
    }

    # Earliest and latest sink under each cell, from the leaves up
    set order [lreverse $cells]
    set early [dict create]
    set late [dict create]
    set all {}
    foreach inst $order {
        set values [dict get $sinks $inst]
        lappend all {*}$values
        foreach child [dict get $children $inst] {
            if {[dict exists $early $child]} {
                lappend values [dict get $early $child] [dict get $late $child]
            }
        }
        if {[llength $values]} {
            dict set early $inst [tcl::mathfunc::min {*}$values]
            dict set late $inst [tcl::mathfunc::max {*}$values]
        }
    }
    set sorted [lsort -real $all]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set low [expr {$median - $window / 2}]
    set high [expr {$median + $window / 2}]

    # The topmost cell on each path whose sinks all clock on one side of the median and
    # some beyond the window: one size step, down if early, up if late
    set down 0
    set up 0
    set chosen [dict create]
    foreach inst $cells {
        if {![dict exists $early $inst]} {
            continue
        }
        set above [expr {[dict exists $parent $inst] ? [dict get $parent $inst] : ""}]
        set taken 0
        while {$above ne ""} {
            if {[dict exists $chosen $above]} {
                set taken 1
                break
            }
            set above [expr {[dict exists $parent $above] ? [dict get $parent $above] : ""}]
        }
        if {$taken} {
            continue
        }
        lassign [sizes_of [[$inst getMaster] getName]] family size ladder
        if {$family eq ""} {
            continue
        }
        # A larger cell loads its driver more and slows the other branches there, so only
        # cells that drive sinks, and clock gates, which lead a branch of their own, move.
        if {![llength [dict get $sinks $inst]] && ![string match *sdlclkp $family]} {
            continue
        }
        set step [lsearch $ladder $size]
        set first [dict get $early $inst]
        set last [dict get $late $inst]
        if {$last < $median && $first < $low && $step > 0} {
            set new [lindex $ladder [expr {$step - 1}]]
            incr down
        } elseif {$first > $median && $last > $high && $step < [llength $ladder] - 1} {
            set new [lindex $ladder [expr {$step + 1}]]
            incr up
        } else {
            continue
        }
        dict set chosen $inst 1
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ${family}_$new]
        $inst setDoNotTouch 1
    }
    puts [format "clock trim: %s spread %.3f ns (%.3f to %.3f), median %.3f, %d cells sized down, %d up" \
        $clock [expr {[lindex $sorted end] - [lindex $sorted 0]}] [lindex $sorted 0] [lindex $sorted end] \
        $median $down $up]
    return [expr {$down + $up}]
}

# Passes on the global routes' estimates, legalized between passes
proc trim_on_global_routes {passes window} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -global_routing
        if {[trim_clock_tree core_clk $window] == 0} {
            break
        }
        detailed_placement
    }
    estimate_parasitics -global_routing
    trim_clock_tree core_clk 1e9
}
