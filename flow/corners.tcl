# Slow and fast corners for the stages from the clock tree on. The SRAMs have a typical
# view only, which serves both corners under the SDC's 10% macro derates.

set_thread_count $::env(THREADS)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# scan_mode is held by case analysis in both modes, and the timer then gives its net no
# real slew. Sign-off holds that net to the limit all the same, so it is freed for the
# repair and held at 0 again after it, as the functional SDC has it.
# A margin (percent) repairs slews that far under the limit as well.
proc repair_slew {{margin ""}} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -case_ports {*}[expr {$margin ne "" ? [list -slew_margin $margin] : {}}]
    set_case_analysis 0 [get_ports scan_mode]
}

proc slew_violations {} {
    unset_case_analysis [get_ports scan_mode]
    set count [sta::max_slew_violation_count]
    set_case_analysis 0 [get_ports scan_mode]
    return $count
}
