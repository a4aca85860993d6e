# Read a delivered SDC with the netlist and libraries alone, and compare its constraints with
# those that the original constraints gave on the routed netlist.

source scripts/sdc_ports.tcl

proc fail_now {message} {
    puts "check_sdc: $::env(MODE): FAIL $message"
    exit 1
}

foreach name {MODE VIEW_LIBS VIEW_NETLIST VIEW_SDC PORT_REPORT ORIGINAL_REPORT} {
    if {![info exists ::env($name)]} {
        fail_now "$name is not set"
    }
}
foreach file [list {*}$::env(VIEW_LIBS) $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(ORIGINAL_REPORT)] {
    if {![file exists $file]} {
        fail_now "no file $file"
    }
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)

# Only the SDC's own messages count.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEW_SDC)} error]
set messages [sta::redirect_string_end]
if {$failed} {
    fail_now "read_sdc stopped: $error"
}
set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
if {[llength $warnings]} {
    fail_now "read_sdc gave [llength $warnings] messages, first: [lindex $warnings 0]"
}

set written $::env(PORT_REPORT).sdc
write_sdc -no_timestamp -digits 6 $written
set unconstrained [write_port_report $written $::env(PORT_REPORT)]
file delete $written
if {[llength $unconstrained]} {
    fail_now "[llength $unconstrained] ports unconstrained: [lrange $unconstrained 0 9]"
}

set stream [open $::env(ORIGINAL_REPORT)]
set original [split [read $stream] "\n"]
close $stream
set stream [open $::env(PORT_REPORT)]
set delivered [split [read $stream] "\n"]
close $stream
set differences 0
foreach a $original b $delivered {
    if {$a ne $b} {
        if {$differences < 5} {
            puts "check_sdc: original:  $a"
            puts "check_sdc: delivered: $b"
        }
        incr differences
    }
}
if {$differences} {
    fail_now "$differences report lines differ from the original constraints"
}
puts "check_sdc: $::env(MODE): [llength [get_ports *]] ports constrained as by the original, check_setup the same"
puts "check_sdc: $::env(MODE): PASS"
