# Scan chains by location: seven balanced chains on core_clk, one on apb_clk

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Lanes held in the north arm (low-power grade), so that the chains follow where they stand
if {$::env(LANE_REGION) ne ""} {
    source flow/lane_region.tcl
    create_lane_region
}

# First placement, for locations only
global_placement -density $::env(PLACE_DENSITY) -skip_io

# Clock domains
# Each flop's clock is traced back through buffers, inverters and clock gates to a port.
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set from [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
            set from [[$driver findITerm A] getNet]
        } else {
            error "clock of [$driver getName] ($master) cannot be traced to a port"
        }
        set root [clock_root $from]
    }
    set root_of($net) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
    }
}
set core_flops {}
set apb_flops {}
foreach inst $flops {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    switch -- $root {
        core_clk { lappend core_flops $inst }
        apb_clk { lappend apb_flops $inst }
        default { error "[$inst getName] is clocked from '$root', neither core_clk nor apb_clk" }
    }
}
puts "scan_stitch: [llength $core_flops] flops on core_clk, [llength $apb_flops] on apb_clk"

# Synchronizer pairs
# A synchronizer's first stage is always followed by its own second stage, whose SCD then
# shares the net that D already reads. No chain ends on a first stage, and the first
# stage drives nothing new.
set second_of {}
foreach inst $flops {
    set name [$inst getName]
    if {![regexp {(^|[./])stage1($|\$|_reg)} $name]} {
        continue
    }
    set q_net [[$inst findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [$load getName] eq [regsub {((^|[./])stage)1($|\$|_reg)} $name {\12\3}]} {
            dict set second_of $inst $load
        }
    }
    if {![dict exists $second_of $inst]} {
        error "synchronizer stage $name has no second stage on its Q"
    }
}
puts "scan_stitch: [dict size $second_of] synchronizer pairs kept together"

# Order by location
# A serpentine over 40 um bins: bin rows alternate direction, cells within a bin go by x.
set bin [expr {40 * [$block getDbUnitsPerMicron]}]
proc serpentine_order {insts} {
    global bin
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $bin}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

proc ordered_units {insts} {
    global second_of
    set seconds [dict values $second_of]
    set units {}
    foreach inst [serpentine_order $insts] {
        if {$inst in $seconds} {
            continue
        }
        if {[dict exists $second_of $inst]} {
            lappend units [list $inst [dict get $second_of $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Cut the ordered units into chains of nearly equal length
proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set done 0
    set index 1
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$index < $count && $done >= round($index * $total / double($count))} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    return $chains
}

set chains [split_units [ordered_units $core_flops] $::env(SCAN_CORE_CHAINS)]
lappend chains [lindex [split_units [ordered_units $apb_flops] 1] 0]
if {[llength $chains] != 8} {
    error "expected 8 chains, made [llength $chains]"
}

# Stitch
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set old_out_nets {}
set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
for {set index 0} {$index < 8} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # The RTL ties scan_out low: the port leaves that net for one of its own, driven by a
    # buffer from the chain's last Q.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        lappend old_out_nets $old_net
    }
    $scan_out disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain$index"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net

    set last [lindex $chain end]
    if {[dict exists $second_of $last]} {
        error "chain $index ends on synchronizer stage [$last getName]"
    }
    set domain [expr {$index == $::env(SCAN_APB_CHAIN) ? "apb_clk" : "core_clk"}]
    puts $report [format "chain %d %s %d %s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [$last getName]]
    puts [format "scan_stitch: chain %d on %s, %d flops" $index $domain [llength $chain]]
}
close $report

# The old scan_out drivers (tie cells and buffers behind them) now drive nothing
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set pending [lsort -unique $old_out_nets]
set destroyed {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $destroyed $net] || [has_load $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {__(conb|buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
            continue
        }
        set outputs_used 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net && [has_load [$term getNet]]} {
                set outputs_used 1
            }
        }
        if {$outputs_used} {
            continue
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend pending [$term getNet]
            }
        }
        puts "scan_stitch: removed old scan_out driver [$driver getName]"
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
    }
}

write_db $::env(LAYOUT_DIR)/4_scan_stitch.odb
