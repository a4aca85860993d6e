# Layout picture from a DEF (openroad reads no database of the router's)

set layout_dir $::env(LAYOUT_DIR)
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/6_groute.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$layout_dir/layout.png"}]

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file

# A close view centred on one cell, PICTURE_SPAN um wide, where PICTURE_CENTRE names it
if {[info exists ::env(PICTURE_CENTRE)]} {
    set block [ord::get_db_block]
    set inst [$block findInst $::env(PICTURE_CENTRE)]
    if {$inst eq "NULL"} {
        error "no cell $::env(PICTURE_CENTRE) in $def_file"
    }
    set box [$inst getBBox]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set half [expr {$::env(PICTURE_SPAN) / 2.0}]
    save_image -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
        -resolution 0.05 $png_file
} else {
    save_image -resolution 1.0 $png_file
}
