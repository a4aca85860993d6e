# Placed-design gate for CI: legal macros and connected supplies

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_placed: fail: $message"
}

if {[catch {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(LAYOUT_DIR)/5_place.odb"}]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]

    # macros: placed, inside the die, on the grid, apart
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            fail "[$inst getName] is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail "[$inst getName] lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "[$inst getName] is off the manufacturing grid"
        }
    }
    if {[llength $macros] != 9} {
        fail "found [llength $macros] macros, not 9"
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }

    # memory clock gates beside their macros' clock pins
    if {[info exists ::env(MEMORY_GATE_MAX_DISTANCE)] && $::env(MEMORY_GATE_MAX_DISTANCE) ne ""} {
        set limit $::env(MEMORY_GATE_MAX_DISTANCE)
        foreach macro $macros {
            # port 1 clock held high: a low clock would leave its wordline enable as it powered up
            set port1_driver [[[$macro findITerm clk1] getNet] getFirstOutput]
            if {$port1_driver eq "NULL" || [[$port1_driver getMTerm] getName] ne "HI"} {
                fail "[$macro getName]/clk1 is not tied high"
            }

            set clock_pin [$macro findITerm clk0]
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
                fail "[$macro getName]/clk0 is not driven by a clock gate"
                continue
            }
            lassign [$clock_pin getAvgXY] found pin_x pin_y
            lassign [$driver getAvgXY] found gate_x gate_y
            set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / 1000.0}]
            puts [format "check_placed: %s at %.1f um from %s/clk0 (%s)" [[$driver getInst] getName] $distance \
                [$macro getName] [[$driver getInst] getPlacementStatus]]
            if {$distance > $limit} {
                fail [format "%s is %.1f um from its macro's clk0, over %s um" [[$driver getInst] getName] $distance $limit]
            }
        }
    }

    # every supply pin on a supply net
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net == "NULL" || [$net getSigType] ne [$mterm getSigType]} {
                incr open
                if {$open <= 10} {
                    fail "[$inst getName]/[$mterm getName] is not on a [string tolower [$mterm getSigType]] net"
                }
            }
        }
    }
    if {$open > 10} {
        fail "[expr {$open - 10}] more supply pins unconnected"
    }

    # each supply net in one piece
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {[catch {check_power_grid -net [$net getName]} message]} {
                fail "power grid of [$net getName]: $message"
            }
        }
    }
} message]} {
    fail "could not run: $message"
}

if {$failures} {
    puts "check_placed: FAIL ($failures findings)"
    exit 1
}
puts "check_placed: PASS"
