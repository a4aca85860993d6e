# Layout picture from a DEF (openroad reads no database of the router's)

set layout_dir $::env(LAYOUT_DIR)
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/6_groute.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$layout_dir/layout.png"}]

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file

save_image -resolution 1.0 $png_file
