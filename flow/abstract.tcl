# LEF abstract of the block: the pins as built, and the L obstructed on every layer up to met5

read_db $::env(LAYOUT_DIR)/10_final.odb
set lef_file $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef $lef_file.raw

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]

# Outline
set stream [open $::env(LAYOUT_DIR)/floorplan.env]
set figures [dict create {*}[read $stream]]
close $stream
set notch_left [expr {round([dict get $figures notch_left] * $dbu)}]
set notch_bottom [expr {round([dict get $figures notch_bottom] * $dbu)}]
set outline [list [list $die_left $die_bottom $die_right $notch_bottom] \
    [list $die_left $notch_bottom $notch_left $die_top]]

# Rectangles of rects that lie outside hole
proc subtract {rects hole} {
    lassign $hole hx1 hy1 hx2 hy2
    set kept {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
            lappend kept $rect
            continue
        }
        set cx1 [expr {max($x1, $hx1)}]
        set cx2 [expr {min($x2, $hx2)}]
        if {$hy1 > $y1} { lappend kept [list $x1 $y1 $x2 $hy1] }
        if {$hy2 < $y2} { lappend kept [list $x1 $hy2 $x2 $y2] }
        set cy1 [expr {max($y1, $hy1)}]
        set cy2 [expr {min($y2, $hy2)}]
        if {$cx1 > $x1} { lappend kept [list $x1 $cy1 $cx1 $cy2] }
        if {$cx2 < $x2} { lappend kept [list $cx2 $cy1 $x2 $cy2] }
    }
    return $kept
}

# Pin access
# The obstruction keeps the layer's widest spacing from every pin, because routers treat an
# obstruction as wide metal. A supply strap's band stays open across the whole L, so that
# the top can join the strap at either end on met5.
set holes {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [$layer findV55Spacing [expr {10 * $dbu}] [expr {10 * $dbu}]]
            set space [expr {max($space, [$layer getSpacing])}]
            set x1 [expr {[$box xMin] - $space}]
            set y1 [expr {[$box yMin] - $space}]
            set x2 [expr {[$box xMax] + $space}]
            set y2 [expr {[$box yMax] + $space}]
            if {$supply} {
                if {[$box getDX] >= [$box getDY]} {
                    set x1 $die_left
                    set x2 $die_right
                } else {
                    set y1 $die_bottom
                    set y2 $die_top
                }
            } elseif {[$box xMin] > $die_left && [$box yMin] > $die_bottom
                    && [$box xMax] < $die_right && [$box yMax] < $die_top} {
                error "pin [$bterm getName] does not reach the die edge, so no wire of the top can reach it"
            }
            dict lappend holes [$layer getName] [list $x1 $y1 $x2 $y2]
        }
    }
}

# Obstructions
set obstructions "  OBS\n"
set rect_count 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    set rects $outline
    if {[dict exists $holes [$layer getName]]} {
        foreach hole [dict get $holes [$layer getName]] {
            set rects [subtract $rects $hole]
        }
    }
    append obstructions "    LAYER [$layer getName] ;\n"
    foreach rect [lsort -integer -index 1 [lsort -integer -index 0 $rects]] {
        append obstructions "      RECT [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
        incr rect_count
    }
}
append obstructions "  END\n"

# The writer's own obstructions give way to these.
set stream [open $lef_file.raw]
set text [read $stream]
close $stream
set end "END $::env(DESIGN_NAME)\n"
set stop [string last $end $text]
if {$stop < 0} {
    error "no '$end' in the written abstract"
}
set start [string first "\n  OBS\n" $text]
if {$start < 0 || $start > $stop} {
    set start [expr {$stop - 1}]
}
set text "[string range $text 0 $start]$obstructions[string range $text $stop end]"
set stream [open $lef_file w]
puts -nonewline $stream $text
close $stream
file delete $lef_file.raw

puts "abstract: [llength [$block getBTerms]] pins, $rect_count obstruction rectangles over the L,\
    notch [expr {double($notch_left) / $dbu}] [expr {double($notch_bottom) / $dbu}] to the die corner left open"
