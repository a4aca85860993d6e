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

set notch_layers ""
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        append notch_layers "    LAYER [$layer getName] ;\n     RECT  $notch ;\n"
    }
}

set stream [open $lef_file.raw]
set text [read $stream]
close $stream
# The notch goes at the end of the writer's own OBS section, or in one of its own.
set end "END $::env(DESIGN_NAME)\n"
set at [string last $end $text]
if {$at < 0} {
    error "no '$end' in the written abstract"
}
set head [string range $text 0 [expr {$at - 1}]]
if {[regexp {\n  OBS\n} $head] && [string match "*\n  END\n" $head]} {
    set head "[string range $head 0 end-6]$notch_layers  END\n"
} else {
    append head "  OBS\n$notch_layers  END\n"
}
set text "$head[string range $text $at end]"
set stream [open $lef_file w]
puts -nonewline $stream $text
close $stream
file delete $lef_file.raw
puts "abstract: notch $notch on every routing and cut layer"
