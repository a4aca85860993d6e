# Placed-design gate for CI: legal macros, connected supplies and the spare-cell groups

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_placed: fail: $message"
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

proc box_of {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

set spares_used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set stream [open $::env(SPARES_USED)]
    foreach name [split [string trim [read $stream]] \n] {
        dict set spares_used $name 1
    }
    close $stream
    if {[dict size $spares_used] == 0} {
        error "check_placed: $::env(SPARES_USED) lists no spare"
    }
}

proc check_spares {block macros} {
    set used_in [dict create]
    set roles {ff0 sdfrtp_1 ff1 sdfrtp_1 mux0 mux2_1 nand0 nand2_1 nand1 nand2_1 nor0 nor2_1 nor1 nor2_1
        aoi0 a21oi_1 aoi1 a21oi_1 oai0 o21ai_1 xor0 xor2_1 inv0 inv_1 inv1 inv_1 inv2 inv_1 buf0 buf_2
        dly0 dlygate4sd3_1 tie conb_1 pad0 fill_1 pad1 fill_1}
    set dbu [$block getDbUnitsPerMicron]

    # Where the placement stage fixed each cell
    # an ECO layout is checked against its start layout's report
    set report [expr {[info exists ::env(SPARES_REPORT)] ? $::env(SPARES_REPORT) : "$::env(LAYOUT_DIR)/spares.rpt"}]
    if {![file exists $report]} {
        error "no $report"
    }
    set placed [dict create]
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^    (spare_g\d+_\w+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)$} $line -> name master x y orient]} {
            dict set placed $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
        }
    }
    close $stream

    # Keep-out boxes: halos, and the gap from the die's edge to the top of the banks' halos
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set halos {}
    set banks {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend halos [$macro getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[[$macro getMaster] getName] eq $::env(BANK_MASTER) && [regexp {bank(\d+)} [$macro getName] -> index]} {
            dict set banks $index $box
        }
    }
    if {![dict exists $banks 1] || ![dict exists $banks 2]} {
        error "banks 1 and 2 are not both in the database"
    }
    set gap [list [[dict get $banks 1] xMax] [[$block getDieArea] yMin] [[dict get $banks 2] xMin] \
        [expr {max([[dict get $banks 1] yMax], [[dict get $banks 2] yMax]) + $halo}]]

    # Rows by their south edge
    set rows [dict create]
    foreach row [$block getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group role]} {
            dict set groups $group $role $inst
        }
    }
    set count $::env(SPARE_GROUPS)
    foreach group [dict keys $groups] {
        if {![regexp {^\d\d$} $group] || [scan $group %d] >= $count} {
            fail "spare_g$group is not one of the $count groups"
        }
    }
    set cells 0
    for {set index 0} {$index < $count} {incr index} {
        set name [format spare_g%02d $index]
        set group [expr {[dict exists $groups [format %02d $index]] ? [dict get $groups [format %02d $index]] : {}}]
        set missing {}
        foreach {role master} $roles {
            if {![dict exists $group $role]} {
                lappend missing $role
            } elseif {[[[dict get $group $role] getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
                fail "${name}_$role is [[[dict get $group $role] getMaster] getName], not sky130_fd_sc_hd__$master"
            }
        }
        foreach role [dict keys $group] {
            if {![dict exists $roles $role]} {
                fail "${name}_$role is not a cell of a spare group"
            }
        }
        if {[llength $missing]} {
            fail "$name is incomplete: no [join $missing {, }]"
        }
        if {![dict size $group]} {
            continue
        }
        foreach inst [dict values $group] {
            if {![string match *__fill_* [[$inst getMaster] getName]]} {
                incr cells
            }
        }

        # Placement
        foreach inst [dict values $group] {
            set status [$inst getPlacementStatus]
            if {$status in {NONE UNPLACED}} {
                fail "[$inst getName] is not placed"
                continue
            }
            if {$status ne "FIRM"} {
                fail "[$inst getName] is $status, not FIXED"
            }
            set box [$inst getBBox]
            set on_row 0
            foreach row [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
                set row_box [$row getBBox]
                lassign [$row getOrigin] origin_x
                if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
                        && ([$box xMin] - $origin_x) % $site_width == 0 && [$inst getOrient] eq [$row getOrient]} {
                    set on_row 1
                }
            }
            if {!$on_row} {
                fail "[$inst getName] is not on a row site"
            }
            if {[dict exists $placed [$inst getName]]} {
                lassign [dict get $placed [$inst getName]] master x y orient
                lassign [$inst getLocation] now_x now_y
                if {[[$inst getMaster] getName] ne $master} {
                    fail "[$inst getName] is [[$inst getMaster] getName], placed as $master"
                }
                if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
                    fail [format "%s stands at %.2f %.2f um %s, placed at %.2f %.2f um %s" [$inst getName] \
                        [um $now_x] [um $now_y] [$inst getOrient] [um $x] [um $y] $orient]
                }
            } else {
                fail "[$inst getName] is not in $report"
            }
        }
        if {[dict exists $group tie] && [dict exists $group pad0] && [dict exists $group pad1]} {
            set tie [[dict get $group tie] getBBox]
            set west [[dict get $group pad0] getBBox]
            set east [[dict get $group pad1] getBBox]
            if {[$west xMax] != [$tie xMin] || [$east xMin] != [$tie xMax]
                    || [$west yMin] != [$tie yMin] || [$east yMin] != [$tie yMin]} {
                fail "${name}_tie is not between its fill cells"
            }
        }

        # Where the group stands
        set box [box_of [dict values $group]]
        lassign $box x0 y0 x1 y1
        set where [format "%s at %.1f %.1f um" $name [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
        foreach {macro keep_out} $halos {
            if {[boxes_overlap $box $keep_out]} {
                fail "$where lies in the halo of $macro"
            }
        }
        if {[boxes_overlap $box $gap]} {
            fail "$where lies in the gap between banks 1 and 2"
        }
        if {$x1 - $x0 > round($::env(SPARE_GROUP_WIDTH) * $dbu) || $y1 - $y0 > 3 * $row_height} {
            fail [format "%s spans %.1f x %.1f um" $name [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
        }

        # Ties: every input on the group's low net but the flip-flops' resets, on its high net,
        # and every output open
        foreach inst [dict values $group] {
            if {[dict exists $::spares_used [$inst getName]]} {
                dict lappend used_in $name [$inst getName]
            }
        }
        set tie_cell [expr {[dict exists $group tie] ? [dict get $group tie] : ""}]
        set low [$block findNet ${name}_lo]
        set high [$block findNet ${name}_hi]
        foreach {net pin} [list $low LO $high HI] label {lo hi} {
            if {$net eq "NULL" && [dict exists $used_in $name]} {
                continue
            }
            if {$net eq "NULL"} {
                fail "$name has no net ${name}_$label"
                continue
            }
            set driver [$net getFirstOutput]
            if {$tie_cell eq "" || $driver eq "NULL" || [$driver getInst] ne $tie_cell || [[$driver getMTerm] getName] ne $pin} {
                fail "${name}_$label is not driven by ${name}_tie/$pin"
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match ${name}_* [[$iterm getInst] getName]]} {
                    fail "${name}_$label also reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        foreach inst [dict values $group] {
            if {$inst eq $tie_cell} {
                continue
            }
            # a spare that an ECO has joined (SPARES_USED lists them) is tied no longer
            if {[dict exists $::spares_used [$inst getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    set want [expr {$pin eq "RESET_B" ? "${name}_hi" : "${name}_lo"}]
                    if {$net eq "NULL" || [$net getName] ne $want} {
                        fail "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $want"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            fail "[$inst getName]/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName]"
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        fail "[$inst getName]/$pin drives a port"
                    }
                }
            }
        }

        set contents [dict create]
        foreach inst [dict values $group] {
            dict incr contents [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
        }
        if {[dict exists $used_in $name]} {
            puts "check_placed: $name: [llength [dict get $used_in $name]] cells used by the ECO: [join [dict get $used_in $name] { }]"
        }
        puts [format "check_placed: %s, %.1f x %.1f um: %s" $where [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] \
            [join [lmap {master number} $contents {string cat $number " " $master}] ", "]]
    }
    puts "check_placed: $count spare groups of $cells cells"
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

    # spare-cell groups: complete, fixed on row sites where the placement stage put them,
    # tied off through their own tie cell, and clear of the halos and the gap between banks 1
    # and 2
    if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
        check_spares $block $macros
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
