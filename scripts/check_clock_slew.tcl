# Slew at every pin of the clock trees, for one mode and corner of the final layout, against
# the SDC's design-wide max transition. Anything it cannot read or measure ends in FAIL.

proc fail_now {message} {
    puts "check_clock_slew: FAIL: $message"
    exit 1
}

set status [catch {
    foreach name {CHECK_CORNER CHECK_LIBS CHECK_SPEF CHECK_SDC CHECK_DB} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    foreach file [list {*}$::env(CHECK_LIBS) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_DB)] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"

    # The limit, as the SDC states it
    set stream [open $::env(CHECK_SDC)]
    set sdc_text [read $stream]
    close $stream
    if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> limit]} {
        error "$::env(CHECK_SDC) sets no design-wide max transition"
    }

    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    source $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]

    # The trees: from each clock port through buffers, inverters and clock gates
    set block [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "clock [get_name $clock] has no port net"
            }
            lappend pending [$bterm getNet]
        }
    }
    set seen {}
    set pins {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            # A clock gate's CLK is a CLOCK pin, which isInputSignal leaves out.
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            # Buffers and inverters of any kind have one signal input and one output;
            # a clock gate passes its CLK on.
            set master [$inst getMaster]
            set inputs 0
            set outputs 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                switch [$mterm getIoType] {
                    INPUT {incr inputs}
                    OUTPUT {incr outputs}
                }
            }
            set gate [regexp {dlclkp} [$master getName]]
            if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            if {!$gate && ($inputs != 1 || $outputs != 1)} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                    lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                }
            }
        }
    }
    if {[llength $pins] < 2} {
        error "found no clock tree"
    }

    set over 0
    set worst 0.0
    set worst_pin ""
    foreach name [lsort -unique $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "no timing pin $name"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "no slew at $name"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            incr over
            puts [format "check_clock_slew: %s: %s %.3f ns over %.3f ns" $label $name $slew $limit]
        }
    }
    puts [format "check_clock_slew: %s: %d clock pins, worst %.3f ns at %s, limit %.3f ns" \
        $label [llength [lsort -unique $pins]] $worst $worst_pin $limit]
    if {$over} {
        error "$over clock pins over the limit"
    }
} message]
if {$status} {
    fail_now $message
}
puts "check_clock_slew: $::env(CHECK_MODE) $::env(CHECK_CORNER): PASS"
