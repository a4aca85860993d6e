# Clock tree walk, the check of its cells and its antenna diodes, for the stages from the tree on

# Cells of a clock's tree and the nets they drive, from its port through buffers,
# inverters and clock gates. Every other load on those nets is a sink.
proc clock_tree {clock} {
    set block [ord::get_db_block]
    set cells {}
    set nets {}
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {![regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal|s?dlclkp)} \
                    [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $cells $nets]
}

# A clock's port net and the nets of its tree levels 0 to the given one, level 0 being the
# root buffer's, through clock buffers and inverters
proc trunk_nets {clock levels} {
    set nets {}
    set pending [list [list [[[ord::get_db_block] findBTerm $clock] getNet] -1]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level
        lappend nets $net
        if {$level >= $levels} {
            continue
        }
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] || ![regexp {__(clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return $nets
}

# Only the kit's clock buffers and inverters and the clock gates may stand in a tree.
# A stage that finds any other buffer, inverter or delay cell on a clock net stops.
proc check_clock_tree {stage} {
    set faults 0
    foreach clock {core_clk apb_clk} {
        set counts [dict create]
        lassign [clock_tree $clock] cells nets
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            dict incr counts [string map {sky130_fd_sc_hd__ {}} $master]
            if {![regexp {__(clkbuf|clkinv|sdlclkp)_[0-9]+$} $master]} {
                puts "$stage: [$inst getName] ($master) in the $clock tree"
                incr faults
            }
        }
        set line "$stage: $clock tree of [llength $cells] cells:"
        foreach master [lsort -dictionary [dict keys $counts]] {
            append line " $master [dict get $counts $master]"
        }
        puts $line
    }
    if {$faults} {
        error "$stage: $faults general-purpose cells in the clock trees"
    }
}

# Antenna diodes on the clock nets
# The clock nets take diodes alone, since a repeater or load gate there would be a
# general-purpose cell in the tree. Being dont_touch they are passed by in the stage's own
# antenna repair, so for this call they trade marks with every other net.
proc repair_clock_antennas {} {
    set nets [[ord::get_db_block] getNets]
    foreach net $nets {
        if {![$net isSpecial]} {
            $net setDoNotTouch [expr {![$net isDoNotTouch]}]
        }
    }
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
    foreach net $nets {
        if {![$net isSpecial]} {
            $net setDoNotTouch [expr {![$net isDoNotTouch]}]
        }
    }
}
