# Liberty view of the block at one corner, alone in its session: with several corners
# loaded, every view would get the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/10_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
