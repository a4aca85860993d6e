# Nets that must cross the bank rows and pass the inside corner, against the derated
# vertical tracks of the openings they can use

source scripts/notch.tcl
read_db $::env(LAYOUT_DIR)/5_place.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set notch [notch_box $block]

set failures {}
proc fail {message} {
    lappend ::failures $message
}

# Banks as placed
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER) && [regexp {bank(\d+)} [$inst getName] -> index]} {
        dict set banks $index [$inst getBBox]
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "banks 0 to 7 are not all in the database"
}
proc edge {index side} {
    return [[dict get $::banks $index] $side]
}
set south_top [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {edge $index yMax}]]

# The north row is every other bank that starts below the notch's south edge, west to
# east: banks 4 to 6, and bank 7 too where it closes the row's west end.
set north_row {}
foreach index {4 5 6 7} {
    if {[edge $index yMin] < [$notch yMin]} {
        lappend north_row [list $index [edge $index xMin]]
    }
}
set north_row [lmap entry [lsort -integer -index 1 $north_row] {lindex $entry 0}]
if {[llength $north_row] < 3} {
    error "the north row has banks $north_row only"
}
set north_west [lindex $north_row 0]
set north_bottom [tcl::mathfunc::min {*}[lmap index $north_row {edge $index yMin}]]
set north_top [tcl::mathfunc::max {*}[lmap index $north_row {edge $index yMax}]]
set north_middle [expr {($north_bottom + $north_top) / 2}]
set north_west_edge [edge $north_west xMin]
set north_east_edge [edge [lindex $north_row end] xMax]

# Crossing nets
# A net crosses the south row when it has pins on both sides of the line of the banks'
# top edges, and the north row when it has pins south of the row and north of it. Each
# pin is taken at its own shapes, so a macro pin counts on the side of the edge it sits
# on. A cell in a gap of the north row counts on its side of the row's middle line, so a
# net buffered through the gap is counted once, on the part that passes the line; cells
# beside the row's open ends count on neither side.
set north_cross 0
set north_gap_only 0
set corner 0
set south_cross 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}]
    set below_south 0
    set above_south 0
    set below_north {}
    set above_north {}
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= $south_top} {
            incr above_south
        } else {
            incr below_south
        }
        if {[$box yMin] <= $north_bottom} {
            lappend below_north $x
        } elseif {[$box yMax] >= $north_top} {
            lappend above_north $x
        } elseif {$x > $north_west_edge && $x < $north_east_edge} {
            lappend [expr {$y < $north_middle ? "below_north" : "above_north"}] $x
        }
    }
    if {$below_south && $above_south} {
        incr south_cross
    }
    if {[llength $below_north] && [llength $above_north]} {
        incr north_cross
        # West of its first bank the row may be open; nets with every pin east of it use the gaps.
        if {[tcl::mathfunc::min {*}$below_north {*}$above_north] > [edge $north_west xMin]} {
            incr north_gap_only
        }
        if {[tcl::mathfunc::max {*}$below_north] > [$notch xMin]} {
            incr corner
        }
    }
}

# Derated tracks of the signal layers that run in the given direction, strictly between
# two coordinates in database units, each layer less the global router's adjustment
proc tracks {low high direction} {
    set lowest [[$::tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set highest [[$::tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set total 0.0
    foreach layer [$::tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest || [$layer getDirection] ne $direction} {
            continue
        }
        set grid [$::block findTrackGrid $layer]
        set count 0
        foreach coordinate [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}] {
            if {$coordinate > $low && $coordinate < $high} {
                incr count
            }
        }
        set adjustment $::env(GRT_ADJUST_[string toupper [$layer getName]])
        set total [expr {$total + $count * (1 - $adjustment)}]
    }
    return [expr {int($total)}]
}

# Openings through the north row
# A gap that runs into the notch is usable only up to the notch's west edge.
set openings [list "the open west end" [$die xMin] [edge $north_west xMin]]
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
    lappend openings "gap $west|$east" [edge $west xMax] [edge $east xMin]
}
lappend openings "the open east end" [edge [lindex $north_row end] xMax] [$die xMax]
set usable {}
set under_notch {}
foreach {name left right} $openings {
    if {$right <= $left} {
        if {[string match "gap *" $name]} {
            fail "$name is closed"
        }
        continue
    }
    set right [expr {min($right, [$notch xMin])}]
    if {$right > $left} {
        dict set usable $name [list $left $right]
    } elseif {[string match "gap *" $name]} {
        lappend under_notch $name
    }
}
proc opening_width {names} {
    set width 0
    foreach name $names {
        if {[dict exists $::usable $name]} {
            lassign [dict get $::usable $name] left right
            incr width [expr {$right - $left}]
        }
    }
    return $width
}
proc opening_tracks {names} {
    set total 0
    foreach name $names {
        if {[dict exists $::usable $name]} {
            incr total [tracks {*}[dict get $::usable $name] VERTICAL]
        }
    }
    return $total
}
set gaps [lsearch -all -inline -glob [dict keys $usable] "gap *"]
set all_openings [join [dict keys $usable] " and "]
set gap_openings [join $gaps " and "]
if {[llength $under_notch]} {
    append gap_openings " ([join $under_notch " and "] under the notch)"
}

set south_gaps [list [edge 0 xMax] [edge 1 xMin] [edge 1 xMax] [edge 2 xMin] [edge 2 xMax] [edge 3 xMin]]
set south_width 0
set south_tracks 0
foreach {left right} $south_gaps {
    incr south_width [expr {$right - $left}]
    incr south_tracks [tracks $left $right VERTICAL]
}

# The slot between the notch and the first bank of the north row that lies under it
set slot ""
foreach index $north_row {
    if {[edge $index xMax] > [$notch xMin] && [edge $index xMin] < [$notch xMax]} {
        set height [expr {[$notch yMin] - [edge $index yMax]}]
        if {$height < 0} {
            fail [format "bank %d reaches %.2f um into the notch" $index [expr {-$height / $dbu}]]
        }
        set slot [format "slot between bank %d and the notch %.2f um (%d tracks)" $index [expr {$height / $dbu}] \
            [tracks [edge $index yMax] [$notch yMin] HORIZONTAL]]
        break
    }
}
if {$slot eq ""} {
    set slot "no bank of the north row lies under the notch"
}

set report [open $::env(LAYOUT_DIR)/crossings.rpt w]
puts $report [format "notch from x %.2f y %.2f um" [expr {[$notch xMin] / $dbu}] [expr {[$notch yMin] / $dbu}]]
foreach {name nets opening width tracks} [list \
    "north row, all" $north_cross $all_openings [opening_width [dict keys $usable]] [opening_tracks [dict keys $usable]] \
    "north row, east of bank $north_west" $north_gap_only $gap_openings [opening_width $gaps] [opening_tracks $gaps] \
    "inside corner" $corner $gap_openings [opening_width $gaps] [opening_tracks $gaps] \
    "south row" $south_cross "three gaps between banks 0 to 3" $south_width $south_tracks] {
    puts $report [format "%-28s %6d nets  %-42s %7.1f um  %6d tracks" $name $nets $opening [expr {$width / $dbu}] $tracks]
    if {$nets > $tracks} {
        fail "$name: $nets nets on $tracks derated tracks"
    }
}
puts $report [format "gap 5|6 %.1f um, %s" [expr {([edge 6 xMin] - [edge 5 xMax]) / $dbu}] $slot]

foreach message $failures {
    puts $report "crossings: fail: $message"
}
if {[llength $failures]} {
    puts $report "crossings: FAIL ([llength $failures] findings)"
} else {
    puts $report "crossings: PASS"
}
close $report

set stream [open $::env(LAYOUT_DIR)/crossings.rpt]
puts -nonewline [read $stream]
close $stream
exit [expr {[llength $failures] > 0}]
