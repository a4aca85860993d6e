# One unit of the low-power grade alone, with inferred clock gates, driven by the environment
#
# In the whole design synthesis gates no core_clk register, since every clear there comes
# through the scan_mode bypass of a reset synchronizer (tools/README.rst, Clock gating).
# Alone, each unit gets its gates, and the top reads its netlist.

source [file join [file dirname [info script]] synth_setup.tcl]
set unit $::env(UNIT)
set out $::env(UNIT_DIR)

set rtl_options [list -top $unit]
set source [lsearch -inline -glob $::env(RTL_FILES) */$unit.v]
set stream [open $source]
set parameterized [regexp {parameter\s+LANES\s*=} [read $stream]]
close $stream
if {$parameterized} {
    lappend rtl_options -parameter LANES=$::env(LANES)
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc $::env(UNIT_SDC_FILE)

set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
    -max_bits $::env(CLOCK_GATE_MAX_BITS) -except $::env(CLOCK_GATE_EXCEPT)
synthesize -stages $out/$unit.stages
write_netlist -flat -paths $out/$unit.v

# The top sets LANES on the units that take it, so their netlists declare it.
if {$parameterized} {
    set stream [open $out/$unit.v]
    set netlist [read $stream]
    close $stream
    if {![regsub "(\nmodule $unit\\(\[^;\]*\\);\n)" $netlist "\\1  parameter LANES = $::env(LANES);\n" netlist]} {
        error "no module header for $unit in its netlist"
    }
    set stream [open $out/$unit.v w]
    puts -nonewline $stream $netlist
    close $stream
}

report_results
stat
report_wns
