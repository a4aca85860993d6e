# Constraints on each port and the timer's setup check, as a text report that two sessions can compare

proc sdc_command_lines {sdc_file} {
    set stream [open $sdc_file]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set lines {}
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    return $lines
}

# The port environment names every port and constrains none.
proc write_port_report {sdc_file report_file} {
    set environment {set_load set_driving_cell set_input_transition}
    set found [dict create]
    foreach line [sdc_command_lines $sdc_file] {
        foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
            foreach name $names {
                dict lappend found $name [regsub -all {\[get_ports \{[^\}]*\}\]} $line {[get_ports PORT]}]
            }
        }
    }

    set unconstrained {}
    set report ""
    set directions [dict create]
    foreach object [get_ports *] {
        dict set directions [get_full_name $object] [get_property $object direction]
    }
    foreach port [lsort [dict keys $directions]] {
        set direction [dict get $directions $port]
        set lines [expr {[dict exists $found $port] ? [lsort [dict get $found $port]] : {}}]
        set constraints [lsearch -all -inline -not -regexp $lines "^([join $environment |]) "]
        if {![llength $constraints]} {
            lappend unconstrained $port
        }
        append report "port $port $direction\n"
        foreach line $lines {
            append report "  $line\n"
        }
    }
    append report "check_setup\n"
    with_output_to_variable setup {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    append report $setup
    set stream [open $report_file w]
    puts -nonewline $stream $report
    close $stream
    return $unconstrained
}
