# Scan flip-flops: every flop takes its scan twin, with SCE on scan_en

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# The twin of sky130_fd_sc_hd__dfxtp_1 is sdfxtp_1, of edfxtp_1 sedfxtp_1, and so on.
# Its pins are those of the plain flop plus SCD and SCE.
set swapped 0
set by_master {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> base]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master ([$inst getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
    dict incr by_master $master
}
puts "scan_swap: $swapped flops swapped"
dict for {master count} $by_master {
    puts [format "scan_swap: %6d %s" $count $master]
}

# Clock gates
# Synthesis ties the test enable of the gates that it infers low. In shift every gate must
# be open, so each of them takes scan_en like the RTL's own gates, and a tie cell left
# without a load goes.
proc tie_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$pin getInst] getMaster] getName]]} {
            return [$pin getInst]
        }
    }
    return ""
}

set ties {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set tie [tie_of [$test_enable getNet]]
    if {$tie eq ""} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    lappend ties $tie
    incr gates
}
set removed 0
foreach tie [lsort -unique $ties] {
    set loads 0
    foreach pin [$tie getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach pin [$tie getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $tie
    incr removed
}
puts "scan_swap: $gates inferred clock gates put on scan_en, $removed tie cells left without a load removed"
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [tie_of [[$inst findITerm SCE] getNet]] ne ""} {
        error "clock gate [$inst getName] has its test enable tied"
    }
}

# No plain flop may be left
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

write_db $::env(LAYOUT_DIR)/2_scan_swap.odb
