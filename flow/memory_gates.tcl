# Memory clock gates at their macros' clock pins

# Each gate that clocks a macro moves to its clk0 pin and is legalized to the nearest free
# site, then fixed (FIRM), so that the tree stage leaves it there. A gate left to the tree
# stage goes to its sinks' mean origin, which for a macro is its corner: about 400 um from
# clk0 on a mirrored south bank.
proc place_memory_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clock_pin [$inst findITerm clk0]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match $::env(CTS_GATE_MASTER) [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set gate [$driver getInst]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set width [[$gate getMaster] getWidth]
        $gate setLocation [expr {$pin_x - $width / 2}] $pin_y
        $gate setPlacementStatus PLACED
        lappend gates [list $gate $clock_pin]
    }
    detailed_placement
    foreach pair $gates {
        lassign $pair gate clock_pin
        $gate setPlacementStatus FIRM
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
        puts [format "place: memory gate %s at %.1f um from %s/clk0" [$gate getName] \
            [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / 1000.0}] [[$clock_pin getInst] getName]]
    }
    return [llength $gates]
}
