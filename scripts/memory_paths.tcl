# Memory wrapper paths of a routed layout at one corner: the worst setup or hold slack into
# each macro's gate enable and data pins, and out of each bank's read data register

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set check $::env(REPORT_CHECK)
set stream [open $::env(REPORT_OUT) w]
puts $stream [format "%-28s %-12s %9s  %s" macro path slack endpoint]

proc worst {check args} {
    set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return [list "-" "no path"]
    }
    set path [lindex $paths 0]
    return [list [format "%.3f" [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set macro [$block findInst $inst]
    set gate [[[[$macro findITerm clk0] getNet] getFirstOutput] getInst]
    set wrapper [string range $inst 0 end-[string length .u_macro]]

    # gate enable
    lassign [worst $check -to [get_pins [$gate getName]/GATE]] slack endpoint
    puts $stream [format "%-28s %-12s %9s  %s" $inst "gate enable" $slack $endpoint]

    # macro inputs
    lassign [worst $check -to [get_pins $inst/*0*]] slack endpoint
    puts $stream [format "%-28s %-12s %9s  %s" $inst "macro inputs" $slack $endpoint]

    # read data register, banks only
    set registers [get_cells -quiet [string map {[ \\[ ] \\]} $wrapper].read_data*]
    if {[llength $registers]} {
        lassign [worst $check -from $registers] slack endpoint
        puts $stream [format "%-28s %-12s %9s  %s" $inst "read data" $slack $endpoint]
    }
}
close $stream
