# Stand-alone SDC of one mode: the mode's constraints resolved on the routed netlist and written out

source scripts/sdc_ports.tcl

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)

# The port budgets follow the clock tree, so the mean register latency picks each reference pin.
set ::clock_tree_built 1
source $::env(MODE_SDC)

set written $::env(VIEW_SDC).written
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written
set text [regsub {^#+\n# Created by write_sdc\n#+\n} $text ""]
set stream [open $::env(VIEW_SDC) w]
puts $stream "# $::env(DESIGN_NAME), $::env(MODE) mode, stand-alone: written by scripts/write_sdc.tcl from\
    $::env(MODE_SDC) on the routed netlist,\n# reference pins resolved with the $::env(VIEW_CORNER) parasitics"
puts -nonewline $stream $text
close $stream

set unconstrained [write_port_report $::env(VIEW_SDC) $::env(PORT_REPORT)]
puts "write_sdc: $::env(MODE): [llength [get_ports *]] ports, [llength $unconstrained] unconstrained\
    [lrange $unconstrained 0 9]"
