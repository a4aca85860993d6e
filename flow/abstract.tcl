# LEF abstract of the block. The die stays the bounding box, so the notch is stated as an
# obstruction on every routing and cut layer for the top to keep out of.

read_db $::env(LAYOUT_DIR)/10_final.odb
set lef_file $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef $lef_file.raw

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set floorplan [open $::env(LAYOUT_DIR)/floorplan.env]
set figures [dict create {*}[read $floorplan]]
close $floorplan
set notch [format "%.3f %.3f %.3f %.3f" [dict get $figures notch_left] [dict get $figures notch_bottom] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

set obstruction "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        append obstruction "    LAYER [$layer getName] ;\n      RECT $notch ;\n"
    }
}
append obstruction "  END\n"

set stream [open $lef_file.raw]
set text [read $stream]
close $stream
# An OBS section of the writer's own, if any, is kept ahead of the notch's.
set end "END $::env(DESIGN_NAME)"
set at [string last $end $text]
if {$at < 0} {
    error "no '$end' in the written abstract"
}
set text [string replace $text $at [expr {$at - 1}] $obstruction]
set stream [open $lef_file w]
puts -nonewline $stream $text
close $stream
file delete $lef_file.raw
puts "abstract: notch $notch on every routing and cut layer"
