# Clock tree figures of a routed layout at one corner: latency, skew, levels, cells, power

set corner $::env(REPORT_CORNER)
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set stream [open $::env(REPORT_OUT) w]
puts $stream [format "%-8s %-8s %7s %9s %9s %9s %8s %7s %7s %7s" clock corner sinks "lat min" "lat max" "lat mean" skew levels buffers gates]

# Trees
# A walk from the port through buffers, inverters and clock gates. Every other load is a
# sink; levels count the cells from the port to it. Antenna diodes are neither.
proc drives_clock {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {__(clkbuf|clkinv|clkinvlp|buf|bufbuf|inv|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|sdlclkp|dlclkp)_[0-9]+$} $master]
}

set kinds {}
foreach clock {core_clk apb_clk} {
    set buffers 0
    set gates 0
    set masters [dict create]
    set sinks {}
    set levels {}
    set pending [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[string match *__diode_* [[$inst getMaster] getName]]} {
                continue
            }
            if {[drives_clock $inst]} {
                dict incr masters [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
                if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
                    incr gates
                } else {
                    incr buffers
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$pin getMTerm] getName]"
                lappend levels $depth
            }
        }
    }
    if {![llength $sinks]} {
        error "no sinks found on $clock"
    }

    set arrivals {}
    foreach name $sinks {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "no clock arrival at $name"
        }
        lappend arrivals $arrival
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $stream [format "%-8s %-8s %7d %9.3f %9.3f %9.3f %8.3f %3d-%-3d %7d %7d" $clock $corner [llength $sinks] \
        $low $high $mean [expr {$high - $low}] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        $buffers $gates]
    set line "$clock cells:"
    foreach master [lsort -dictionary [dict keys $masters]] {
        append line " $master [dict get $masters $master]"
    }
    lappend kinds $line
}
puts $stream [join $kinds \n]

# Power
# The clock group of the power report: tree cells and clock nets, at the clocks' own toggle rates.
set power_file $::env(REPORT_OUT).power
report_power -digits 6 > $power_file
set power_mw ""
set power_stream [open $power_file]
foreach line [split [read $power_stream] \n] {
    if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
        set power_mw [expr {$total * 1000.0}]
    }
}
close $power_stream
if {$power_mw eq ""} {
    error "no clock group in the power report $power_file"
}
puts $stream [format "clock power at %s: %.3f mW" $corner $power_mw]
close $stream
