# Clock trees for core_clk and apb_clk, then setup and hold repair at both corners

source flow/corners.tcl
source flow/clock_tree.tcl
source flow/clock_trim.tcl
read_db $::env(LAYOUT_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# npc.2
# and2_0 draws its npc far above and below that of the cells it abuts, and the steps
# where they meet are under the 0.27 um that npc.2 asks (four markers in the first GDS).
# Every instance takes the same-sized cell named beside it, and repair may not use it again.
set block [ord::get_db_block]
foreach {from to} $::env(NPC_SWAPS) {
    set swapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster [[ord::get_db] findMaster $to]
            incr swapped
        }
    }
    puts "cts: $swapped $from swapped for $to"
}

# Port buffers
# Sign-off wants a buffer between each switching port and the logic. The placement left
# most ports bare; scan_en, held by case analysis here, already drives its own tree.
set_opt_config -keep_port_buffers 1
buffer_ports
detailed_placement

# Clock gates at their registers
# The placer leaves each gate by its enable logic, up to 1.2 mm from the registers it
# clocks, so the tree behind it is long and every free branch is padded to match. Each
# gate moves to the middle of its registers before the tree is built.
foreach inst [$block getInsts] {
    if {![string match $::env(CTS_GATE_MASTER) [[$inst getMaster] getName]]} {
        continue
    }
    # fixed at a macro's clock pin by the placement stage
    if {[$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        lassign [[$pin getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr sinks
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round($sum_x / $sinks)}]
    set new_y [expr {round($sum_y / $sinks)}]
    $inst setLocation $new_x $new_y
    puts [format "cts: gate %s with %d registers moved %.0f um" [$inst getName] $sinks \
        [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / 1000.0}]]
}
detailed_placement

# Trees
# The SRAM clock pins are sinks of the core_clk tree like the registers, so bank 7 in
# the far corner is balanced against the read registers beside it. A gate whose registers
# lie in several clusters is copied for each, so that no gated branch has to span the L.
# Given no list, the builder takes any buffer or inverter, and a third of release 1.0's
# tree cells were buf and inv cells. Their rise and fall delays differ and drift apart
# between corners, so a tree balanced at one corner skews at the other and narrows the
# clock pulse branch by branch. The kit's clock buffers and inverters are balanced, at
# about 25% more insertion delay (clock cells run record).
set clock_cells {}
foreach size {1 2 4 8 16} {
    lappend clock_cells sky130_fd_sc_hd__clkbuf_$size sky130_fd_sc_hd__clkinv_$size
}
set tree_options {}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
    lappend tree_options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $clock_cells -clone_clock_gates -apply_ndr none {*}$tree_options

# Spare flip-flops are kept as they stand from here on. The placement stage left them
# unmarked, since a dont_touch register can stop the tree builder.
if {$::env(SPARE_GROUPS) ne ""} {
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g[0-9]+_ff[0-9]+$} [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(LAYOUT_DIR)/6_cts_skew.rpt

# A clock of ten registers or fewer can be left with no tree at all.
foreach clock {core_clk apb_clk} {
    set net [[$block findBTerm $clock] getNet]
    set loads [expr {[llength [$net getITerms]]}]
    puts "cts: $clock port drives $loads pins"
    if {$loads > 1} {
        insert_buffer -net [$net getName] -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name ${clock}_root
    }
}
detailed_placement

# Trunk
# No row reaches a clock pin between the south banks, so the root buffer stands at the
# mouth of that gap. The port net up the gap and the nets of the top three levels are
# the trunk, at twice the width and spacing on met3 and met4.
# The memory clock gating revision takes its trunk one level deeper and by level from the
# port, since the builder names some of those nets leaves. Its wires keep single width with
# the spacing doubled alone: the double width routed 0.07 to 0.10 ns slower than the tree
# stage's estimate down to level 3 at ss, which the trim had balanced on.
set trunk_width [expr {$::env(CLOCK_TRUNK_WIDTH) ne "" ? $::env(CLOCK_TRUNK_WIDTH) : 2}]
create_ndr -name clock_trunk -width "met3:met4 *$trunk_width" -spacing "met3:met4 *2"
foreach clock {core_clk apb_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set trunk [list [$port_net getName]]
    if {$::env(CLOCK_TRUNK_DEPTH) ne ""} {
        set trunk [lmap net [trunk_nets $clock $::env(CLOCK_TRUNK_DEPTH)] {$net getName}]
    } else {
        foreach net [$block getNets] {
            if {[regexp "^clknet_\[0-$::env(CTS_TRUNK_LEVELS)\]_(.*_)?$clock\$" [$net getName]]} {
                lappend trunk [$net getName]
            }
        }
    }
    foreach net $trunk {
        assign_ndr -ndr clock_trunk -net $net
    }
    set root [[lindex [$port_net getITerms] 0] getInst]
    lassign [$root getLocation] x y
    puts [format "cts: %s root %s (%s) at %.1f %.1f, trunk of %d nets" $clock [$root getName] \
        [[$root getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $trunk]]
}

# Skew trim at the slow corner
# The builder balances on its own delay estimate, while the bound is judged at ss, so the
# tree is trimmed on the timer's slow corner before repair.
if {$::env(CTS_TRIM_WINDOW) ne ""} {
    for {set pass 1} {$pass <= $::env(CLOCK_TRIM_PASSES)} {incr pass} {
        estimate_parasitics -placement
        set copies {}
        if {$::env(CLOCK_SPLIT_SLEW) ne ""} {
            set copies [split_clock_nets core_clk $::env(CLOCK_SPLIT_SLEW)]
            if {[llength $copies]} {
                detailed_placement
                estimate_parasitics -placement
            }
        }
        if {![llength [trim_clock_pass core_clk $::env(CTS_TRIM_WINDOW) $::env(CTS_MAX_SLEW) cts]] && ![llength $copies]} {
            break
        }
        detailed_placement
    }
    estimate_parasitics -placement
    puts [format "cts: core_clk arrivals %.3f to %.3f ns at the slow corner after the trim" \
        {*}[lrange [clock_spread core_clk] 0 1]]
}

# Tree kept as built
# Repair could size a tree cell into a plain buffer or inverter of the same function,
# and the router cures antennas on long clock nets with buf_1 load gates (three in release
# 1.0). Tree cells and clock nets are marked dont_touch, which stays in the database. The
# clock gates are left for repair to size, but for the low-power grade's, whose hundreds
# of gated branches the tree was balanced with.
foreach clock {core_clk apb_clk} {
    lassign [clock_tree $clock] cells nets
    foreach inst $cells {
        if {$::env(CTS_GATES_FIXED) ne "" || ![string match $::env(CTS_GATE_MASTER) [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
}

# Timing after the tree
# Port delays follow the tree only once the SDC is read again with the tree marked built.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Shift paths (Q to SCD of the next flop) need hold repair too, so scan_en is freed here.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_slew
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/6_cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $::env(LAYOUT_DIR)/6_cts_skew.rpt
report_clock_skew -hold >> $::env(LAYOUT_DIR)/6_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $::env(LAYOUT_DIR)/6_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 -corner fast >> $::env(LAYOUT_DIR)/6_cts_paths.rpt

# Each macro's clock against its read registers, which capture dout0 half a period after
# the falling edge: a register clocked earlier than its macro loses that much of the half period.
set stream [open $::env(LAYOUT_DIR)/6_cts_macros.rpt w]
puts $stream [format "%-32s %12s %9s %9s" macro "clk0 arrival" "earliest" "latest"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::env(BANK_MASTER) $::env(FLAG_MASTER)]} {
        continue
    }
    set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
    set arrivals {}
    foreach register [get_cells -quiet ${prefix}read_data*] {
        lappend arrivals [get_property [get_pins -of_objects $register -filter "name == CLK"] arrival_max]
    }
    if {![llength $arrivals]} {
        error "no read registers found for [$inst getName]"
    }
    set macro_clock [get_property [get_pins [$inst getName]/clk0] arrival_max]
    puts $stream [format "%-32s %12.3f %+9.3f %+9.3f" [$inst getName] $macro_clock \
        [expr {[tcl::mathfunc::min {*}$arrivals] - $macro_clock}] [expr {[tcl::mathfunc::max {*}$arrivals] - $macro_clock}]]
}
close $stream

check_clock_tree cts
write_db $::env(LAYOUT_DIR)/6_cts.odb
write_def $::env(LAYOUT_DIR)/6_cts.def
