# Nets that must cross the bank rows and pass the inside corner, against the derated
# vertical tracks of the openings they can use

read_db $::env(LAYOUT_DIR)/5_place.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER) && [regexp {bank(\d+)} [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
    }
}
proc edge {index side} {
    return [[dict get $::banks $index] $side]
}
set die [$block getDieArea]
set notch_left [expr {[$die xMax] - round([$die dx] * $::env(NOTCH_WIDTH))}]

# A net crosses a row when it has pins both south and north of it. Cells in the gaps
# between the banks of a row count on neither side.
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return $points
}

set north_cross 0
set north_gap_only 0
set corner 0
set south_cross 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set below_south {}
    set above_south {}
    set below_north {}
    set above_north {}
    foreach {x y} [pin_points $net] {
        # Port 0 pins of the south banks lie just under their top edge and face the channel.
        if {$y < [edge 0 yMax] - 2 * $::dbu} {
            lappend below_south $x
        } else {
            lappend above_south $x
        }
        if {$y < [edge 4 yMin]} {
            lappend below_north $x
        } elseif {$y > [edge 4 yMax]} {
            lappend above_north $x
        }
    }
    if {[llength $below_south] && [llength $above_south]} {
        incr south_cross
    }
    if {[llength $below_north] && [llength $above_north]} {
        incr north_cross
        # West of bank 4 the row is open; nets with every pin east of it use the gaps.
        if {[tcl::mathfunc::min {*}$below_north {*}$above_north] > [edge 4 xMin]} {
            incr north_gap_only
        }
        if {[tcl::mathfunc::max {*}$below_north] > $notch_left} {
            incr corner
        }
    }
}

# Derated vertical tracks: met2 at 0.46 um and met4 at 0.92 um, less the global router's
# adjustments, through an opening of the given width in um.
proc tracks {width} {
    set met2 [expr {$width / 0.46 * (1 - $::env(GRT_ADJUST_MET2))}]
    set met4 [expr {$width / 0.92 * (1 - $::env(GRT_ADJUST_MET4))}]
    return [expr {int($met2 + $met4)}]
}
set gap_45 [expr {([edge 5 xMin] - [edge 4 xMax]) / $dbu}]
set gap_56 [expr {([edge 6 xMin] - [edge 5 xMax]) / $dbu}]
set west_open [expr {([edge 4 xMin] - [$die xMin]) / $dbu}]
set south_gaps [expr {(([edge 1 xMin] - [edge 0 xMax]) + ([edge 2 xMin] - [edge 1 xMax]) + ([edge 3 xMin] - [edge 2 xMax])) / $dbu}]
set corner_slot [expr {($notch_left > [edge 5 xMin] ? ([$die yMax] - round([$die dy] * $::env(NOTCH_HEIGHT)) - [edge 5 yMax]) : 0) / $dbu}]

set report [open $::env(LAYOUT_DIR)/crossings.rpt w]
foreach {name nets opening width} [list \
    "north row, all" $north_cross "gap 4|5 and the open west end" [expr {$gap_45 + $west_open}] \
    "north row, east of bank 4" $north_gap_only "gap 4|5" $gap_45 \
    "inside corner" $corner "gap 4|5 (gap 5|6 ends under the notch)" $gap_45 \
    "south row" $south_cross "three gaps between banks 0 to 3" $south_gaps] {
    set line [format "%-28s %6d nets  %-42s %7.1f um  %6d tracks" $name $nets $opening $width [tracks $width]]
    puts $line
    puts $report $line
}
puts $report [format "gap 5|6 %.1f um, slot between bank 5 and the notch %.1f um" $gap_56 $corner_slot]
close $report
