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

# No plain flop may be left
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

write_db $::env(LAYOUT_DIR)/2_scan_swap.odb
