# Port timing of the block at one corner, from the routed netlist with its parasitics (flat) or
# from the Liberty model in a wrapper (model), under the same constraints: setup and hold slack
# of every input with zero input delay on each clock, and the arrival at every output.

set side $::env(FIGURES_SIDE)
set design $::env(DESIGN_NAME)
foreach lib $::env(FIGURES_LIBS) {
    read_liberty $lib
}

if {$side eq "flat"} {
    read_verilog $::env(FIGURES_NETLIST)
    link_design $design
    read_spef $::env(FIGURES_SPEF)
} else {
    read_liberty $::env(FIGURES_MODEL)

    # The wrapper has the block's ports and one instance of the model.
    set stream [open $::env(FIGURES_NETLIST)]
    set header [read $stream 200000]
    close $stream
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
    set names {}
    foreach declaration $declarations {
        lappend names [lindex [string trimright $declaration ";"] end]
    }
    set wrapper $::env(FIGURES_REPORT).wrapper.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_wrapper ([join $names {, }]);"
    puts $stream [join $declarations "\n"]
    puts $stream "  $design u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${design}_wrapper
}

read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

# Uncertainty, which the model leaves to the top
set stream [open $::env(FIGURES_SDC)]
set sdc_text [read $stream]
close $stream
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {setup hold} {
        set uncertainty($name,$check) 0.0
        regexp -line "^set_clock_uncertainty -$check (\\S+) $name\$" $sdc_text -> uncertainty($name,$check)
    }
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [lindex $paths 0]
}

set report [open $::env(FIGURES_REPORT) w]
puts $report "kind\tport\tclock\ttransition\tvalue\tslack\tend"
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lsort [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    get_full_name $port
}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set ns 1e9

foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock [get_ports $data_inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]

    foreach port $data_inputs {
        foreach {transition from} {rise -rise_from fall -fall_from} {
            foreach {kind side_of_check} {setup max hold min} {
                set path [worst $from [get_ports $port] -to $clock -path_delay $side_of_check]
                if {$path eq "" || [$path is_unconstrained]} {
                    continue
                }
                set slack [expr {[$path slack] * $ns}]
                set end [expr {[$path is_path_delay] ? "path_delay" : [$path check_role]}]
                # The port's own figure: what the check asks of the data at the port
                if {$kind eq "setup"} {
                    set value [expr {$period - $uncertainty($name,setup) - $slack}]
                } else {
                    set value [expr {-$slack - $uncertainty($name,hold)}]
                }
                puts $report [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s" $kind $port $name $transition $value $slack $end]
            }
        }
    }

    foreach port $outputs {
        foreach {transition to} {rise -rise_to fall -fall_to} {
            foreach {kind side_of_check} {clock_to_output_max max clock_to_output_min min} {
                set path [worst -from $clock $to [get_ports $port] -path_delay $side_of_check]
                if {$path eq "" || [$path is_unconstrained]} {
                    continue
                }
                set arrival [expr {[$path data_arrival_time] * $ns}]
                puts $report [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%s" $kind $port $name $transition $arrival \
                    [expr {[$path slack] * $ns}] [$path check_role]]
            }
        }
    }
}

# Clock pins: insertion delay to every sink, macros included, and load on the port. The
# model's clock tree paths carry no derate, which the top applies to them as to any cell arc.
if {$side eq "flat"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        sta::redirect_string_begin
        report_clock_latency -clock $clock -digits 4
        set text [sta::redirect_string_end]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
            error "no latency of $name in: $text"
        }
        puts $report [format "latency_min\t%s\t%s\trise\t%.4f\t\t" $name $name $early]
        puts $report [format "latency_max\t%s\t%s\trise\t%.4f\t\t" $name $name $late]
        sta::redirect_string_begin
        report_net -digits 6 $name
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> low]} {
            error "no capacitance of $name in: $text"
        }
        puts $report [format "capacitance\t%s\t%s\trise\t%.6f\t\t" $name $name $low]
    }
}
close $report
puts "timing_figures: $side [file tail $::env(FIGURES_REPORT)] written"
