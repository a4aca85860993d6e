# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# Any error, missing file or unparsed figure ends in FAIL.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "check_floorplan: fail: $message"
}
proc note {message} {
    puts "check_floorplan: $message"
}

source scripts/notch.tcl

set status [catch {
    set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(LAYOUT_DIR)/5_place.def"}]
    if {![file exists $def_file]} {
        error "no DEF at $def_file"
    }
    foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def_file
    note "reading $def_file"

    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    proc um {value} {
        return [expr {$value / $::dbu}]
    }
    set halo $::env(MACRO_HALO)

    # Settings
    if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
        fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not met1 to met4"
    }

    # Outline
    set die [$block getDieArea]
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    note [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
    if {abs($aspect - $::env(ASPECT_RATIO)) > 0.03} {
        fail [format "aspect ratio %.3f is not %s" $aspect $::env(ASPECT_RATIO)]
    }

    # The abstract and the power feed points are drawn from the floorplan's figures, so
    # the notch in the database must be the one they give.
    set notch [notch_box $block]
    note [format "notch from x %.2f y %.2f um (%.2f x %.2f um)" [um [$notch xMin]] [um [$notch yMin]] \
        [um [$notch dx]] [um [$notch dy]]]
    set stream [open $::env(LAYOUT_DIR)/floorplan.env]
    set figures [dict create {*}[read $stream]]
    close $stream
    foreach {key value} [list die_width [$die dx] die_height [$die dy] notch_left [$notch xMin] notch_bottom [$notch yMin]] {
        if {round([dict get $figures $key] * $dbu) != $value} {
            fail [format "%s is %.2f um in the database and %s um in floorplan.env" $key [um $value] [dict get $figures $key]]
        }
    }

    # Macros by master and path
    set banks {}
    set flag_macro ""
    set macros {}
    set cell_area 0.0
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $::env(BANK_MASTER) && [regexp {bank(\d+)} [$inst getName] -> index]} {
            dict set banks $index $inst
            lappend macros $inst
        } elseif {[$master getName] eq $::env(FLAG_MASTER)} {
            set flag_macro $inst
            lappend macros $inst
        } elseif {[$master isBlock]} {
            fail "unexpected block [$inst getName]"
        } elseif {![regexp {__fill_[0-9]+$} [$master getName]]} {
            lappend cells $inst
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $flag_macro eq ""} {
        error "banks 0 to 7 and the flag macro are not all in the DEF"
    }

    set macro_area 0.0
    set halo_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set width [um [$box dx]]
        set height [um [$box dy]]
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    }
    set l_area [expr {$die_width * $die_height - [um [$notch dx]] * [um [$notch dy]]}]
    set rule_area [expr {$macro_area + $halo_area + $::env(SYNTH_CELL_AREA) / ($::env(CORE_UTILIZATION) / 100.0)}]
    note [format "L area %.0f um2 against %.0f um2 by the outline rule" $l_area $rule_area]
    if {abs($l_area / $rule_area - 1) > 0.02} {
        fail [format "L area is %.1f%% off the outline rule" [expr {100 * ($l_area / $rule_area - 1)}]]
    }
    set free_area [expr {$l_area - $macro_area - $halo_area}]
    set synth_util [expr {100 * $::env(SYNTH_CELL_AREA) / $free_area}]
    note [format "utilization after macros and halos: %.1f%% synthesized" $synth_util]
    if {abs($synth_util - $::env(CORE_UTILIZATION)) > 1.5} {
        fail [format "synthesized utilization %.1f%% is off the %s%% target" $synth_util $::env(CORE_UTILIZATION)]
    }

    # Placed cells against the rows left after the notch, halo and sliver cuts
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set placed_util [expr {100 * $cell_area / $row_area}]
    note [format "placed utilization %.1f%% (%.0f um2 of cells, taps and buffers on %.0f um2 of rows)" \
        $placed_util $cell_area $row_area]
    if {$placed_util > 60} {
        fail [format "placed utilization %.1f%% leaves no room for the clock tree and routing" $placed_util]
    }

    # Macro rows and orientations
    # Port 0 faces the edge that most of its pins sit on.
    foreach inst $macros {
        set orient [$inst getOrient]
        set box [$inst getBBox]
        set name [$inst getName]
        if {$orient ni {R0 MX MY R180}} {
            fail "$name is turned to $orient"
            continue
        }
        set on_south 0
        set on_north 0
        foreach iterm [$inst getITerms] {
            if {![regexp {^[a-z]+0(\[|$)} [[$iterm getMTerm] getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin yMin] == [$box yMin]} {
                incr on_south
            } elseif {[$pin yMax] == [$box yMax]} {
                incr on_north
            }
        }
        if {$on_south == $on_north} {
            fail "$name has port 0 on neither its north nor its south edge"
            continue
        }
        set faces [expr {$on_south > $on_north ? "south" : "north"}]
        set index [expr {$inst eq $flag_macro ? "flag" : [lindex [dict filter $banks value $inst] 0]}]
        set wanted [expr {$index in {0 1 2 3} ? "north" : "south"}]
        if {$faces ne $wanted} {
            fail "$name has port 0 facing $faces, not $wanted"
        }
        set above [expr {fmod([um [$box yMax]], $::env(SRAM_TOP_GRID))}]
        if {$above < $::env(SRAM_TOP_LOW) || $above > $::env(SRAM_TOP_HIGH)} {
            fail [format "%s top edge is %.2f um above the %s um grid" $name $above $::env(SRAM_TOP_GRID)]
        }
        # Flush: too close to the die edge for a tapped row in between
        if {$index in {0 1 2 3} && [um [expr {[$box yMin] - [$die yMin]}]] > $::env(TAP_DISTANCE)} {
            fail "$name is not flush with the south edge"
        }
        # Bank 7 stands in the west arm beside the flag macro, or closes the north row
        set north_edge [expr {$::env(NORTH_ROW_BANKS) == 3 ? {7 flag} : {flag}}]
        if {$index in $north_edge && [um [expr {[$die yMax] - [$box yMax]}]] > $::env(TAP_DISTANCE)} {
            fail "$name is not flush with the north edge"
        }
    }
    set row_pairs [expr {$::env(NORTH_ROW_BANKS) == 3 ? {0 1 1 2 2 3 4 5 5 6} : {0 1 1 2 2 3 7 4 4 5 5 6}}]
    foreach {left right} $row_pairs {
        set gap [um [expr {[[[dict get $banks $right] getBBox] xMin] - [[[dict get $banks $left] getBBox] xMax]}]]
        if {$gap < $::env(BANK_CHANNEL_MIN) - 0.5} {
            fail [format "channel between banks %d and %d is %.1f um" $left $right $gap]
        }
    }
    set bank4 [[dict get $banks 4] getBBox]
    set bank0 [[dict get $banks 0] getBBox]
    set bank7 [[dict get $banks 7] getBBox]
    if {$::env(NORTH_ROW_BANKS) == 3 && [$bank4 xMin] <= [$bank0 xMax]} {
        fail "the tile channel is closed at its west end"
    }
    if {$::env(NORTH_ROW_BANKS) == 4 && ([$bank7 yMin] != [$bank4 yMin] || [$bank7 xMax] > [$bank0 xMax])} {
        fail "bank 7 does not close the north row over bank 0"
    }

    # Notch and halos
    proc overlaps {box rect} {
        return [expr {[$box xMin] < [$rect xMax] && [$box xMax] > [$rect xMin] \
            && [$box yMin] < [$rect yMax] && [$box yMax] > [$rect yMin]}]
    }
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $notch]} {
            fail "[$inst getName] lies in the notch"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $notch]} {
            fail "row [$row getName] runs into the notch"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[overlaps $sbox $notch]} {
                    fail "supply shape of [$net getName] in the notch"
                    break
                }
            }
        }
        # A routed net's box can span the notch while its wires go round it, so each
        # segment is looked at.
        set wire [$net getWire]
        if {$wire ne "NULL" && [overlaps [$wire getBBox] $notch]} {
            set segments [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $segments begin $wire
            while {[$segments next $shape]} {
                if {[overlaps $shape $notch]} {
                    fail "wire of [$net getName] in the notch"
                    break
                }
            }
        }
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        # Global routing moves the met1 blockage's west edge one site east, off the rail ends.
        set setback [expr {[[$box getTechLayer] getName] eq "met1" ? round($::env(NOTCH_MET1_SETBACK) * $dbu) : 0}]
        if {[$box xMin] <= [$notch xMin] + $setback && [$box yMin] <= [$notch yMin] && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
            fail "no routing blockage over the notch on [$layer getName]"
        }
    }
    set margin [expr {round(($halo - 0.5) * $dbu)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set keep_out [odb::Rect x [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        foreach cell $cells {
            if {[overlaps [$cell getBBox] $keep_out]} {
                fail "[$cell getName] lies in the halo of [$inst getName]"
                break
            }
        }
    }

    # Pins
    set south_top 0
    set south_spans {}
    foreach index {0 1 2 3} {
        set box [[dict get $banks $index] getBBox]
        lappend south_spans [list [$box xMin] [$box xMax]]
        set south_top [expr {max($south_top, [$box yMax])}]
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [$bterm getBBox]
        if {[$box xMax] < [$box xMin]} {
            fail "pin $name is not placed"
            continue
        }
        if {[string match m_axi_* $name]} {
            if {[$box xMin] != [$die xMin] || [$box yMin] < $south_top} {
                fail "pin $name is not on the west edge above the south banks"
            }
        } elseif {[regexp {^(apb_|irq_done|core_clk|core_rst_n|scan_)} $name]} {
            if {[$box yMin] != [$die yMin]} {
                fail "pin $name is not on the south edge"
            }
            foreach span $south_spans {
                if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                    fail "pin $name lies under a south bank"
                }
            }
        } elseif {$name ni {VDD VSS}} {
            fail "pin $name has no side in the plan"
        }
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                set layer [[$pin_box getTechLayer] getName]
                if {[overlaps $pin_box $notch]} {
                    fail "pin $name has a shape on the notch"
                    break
                }
                if {$name ni {VDD VSS} && $layer ni {met1 met2 met3 met4}} {
                    fail "pin $name is on $layer"
                }
            }
        }
    }

    # Scan chains
    proc clock_root {net} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {__s?dlclkp_} $master]} {
                return [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
                return [clock_root [[$driver findITerm A] getNet]]
            }
        }
        return ""
    }
    # An unused spare flop has a spare group's name and its clock on a tie cell's LO. It is
    # on no chain and is counted apart, while one with only the name or only the tie counts
    # as any other flop.
    proc tied_low {net} {
        if {$net eq "NULL"} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "LO"
                    && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
        return 0
    }
    proc spare_name {name} {
        return [regexp {^spare_g[0-9]+_ff[0-9]+$} $name]
    }
    set scan_flops {}
    set spares {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
            fail "[$inst getName] is a plain flop ($master)"
        }
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        if {[spare_name [$inst getName]] && [tied_low [[$inst findITerm CLK] getNet]]} {
            lappend spares [$inst getName]
        } else {
            lappend scan_flops $inst
        }
    }
    set flop_count [expr {[llength $scan_flops] + [llength $spares]}]
    # Scan loads of a net, looking through the buffers and inverter pairs that repair may
    # have put in. A load reached through an odd number of inverters counts as a fault.
    proc scan_loads {net} {
        set found {}
        set pending [list $net 0]
        set seen {}
        while {[llength $pending]} {
            set pending [lassign $pending current inverted]
            if {$current eq "NULL" || [dict exists $seen $current]} {
                continue
            }
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [$bterm getName] $inverted
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $inst $inverted
                    continue
                }
                if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
                    set flip 0
                } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
                    set flip 1
                } else {
                    continue
                }
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend pending [$term getNet] [expr {$inverted ^ $flip}]
                    }
                }
            }
        }
        return $found
    }

    set on_chain 0
    set chained [dict create]
    set core_lengths {}
    for {set index 0} {$index < 8} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set want [expr {$index == $::env(SCAN_APB_CHAIN) ? "apb_clk" : "core_clk"}]
        set length 0
        set last ""
        set reached_out 0
        while {$net ne "NULL" && $length <= $flop_count} {
            set loads [scan_loads $net]
            set from [expr {$last eq "" ? "scan_in" : [$last getName]}]
            if {[llength $loads] != 2} {
                fail "chain $index forks or stops after [expr {[llength $loads] / 2}] loads at $from"
                break
            }
            lassign $loads load inverted
            if {$inverted} {
                fail "chain $index is inverted after $from"
            }
            if {[string match scan_out* $load]} {
                set reached_out [expr {$load eq "scan_out\[$index\]"}]
                break
            }
            incr length
            set last $load
            dict set chained [$load getName] $index
            set root [clock_root [[$load findITerm CLK] getNet]]
            if {$root ne $want} {
                fail "chain $index on $want holds [$load getName] clocked by '$root'"
            }
            set net [[$load findITerm Q] getNet]
        }
        if {!$reached_out} {
            fail "chain $index does not reach scan_out\[$index\]"
        }
        if {$last ne "" && [regexp {(^|[./])stage1($|\$|_reg)} [$last getName]]} {
            fail "chain $index ends on synchronizer stage [$last getName]"
        }
        note "chain $index on $want: $length flops"
        incr on_chain $length
        if {$index != $::env(SCAN_APB_CHAIN)} {
            lappend core_lengths $length
        }
    }
    if {[llength $spares]} {
        note "[llength $spares] unused spare flops, not on chains: [join [lsort -dictionary $spares] { }]"
    }
    foreach name $spares {
        if {[dict exists $chained $name]} {
            fail "unused spare flop $name is on chain [dict get $chained $name]"
        }
    }
    set off {}
    foreach inst $scan_flops {
        if {![dict exists $chained [$inst getName]]} {
            lappend off $inst
        }
    }
    foreach inst [lrange $off 0 9] {
        set name [$inst getName]
        set clock [[$inst findITerm CLK] getNet]
        if {[spare_name $name]} {
            fail "$name is on no chain: it has a spare name, but its clock is on\
                [expr {$clock eq "NULL" ? "no net" : [$clock getName]}], not a tie cell's LO"
        } elseif {[tied_low $clock]} {
            fail "$name is on no chain: its clock is tied low, but it has no spare name"
        } else {
            fail "$name is on no chain"
        }
    }
    if {[llength $off] > 10} {
        fail "[expr {[llength $off] - 10}] more flops are on no chain"
    }
    if {$on_chain != [llength $scan_flops]} {
        fail "$on_chain of [llength $scan_flops] scan flops are on the chains"
    }
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 2} {
        fail "core_clk chains differ by $spread flops"
    }
} message]

if {$status} {
    fail "could not run: $message"
}
if {[llength $failures]} {
    puts "check_floorplan: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
