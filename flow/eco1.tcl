# ECO 1 on a grade's frozen routed database: irq_done from an apb_clk scan flip-flop

source flow/corners.tcl
source flow/clock_tree.tcl
read_db $::env(FROZEN_LAYOUT_DIR)/10_final.odb
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)
source flow/extract.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(LAYOUT_DIR)/11_eco1_report.txt w]
proc say {line} {
    global report
    puts "eco1: $line"
    puts $report $line
    flush $report
}

source flow/eco_procs.tcl

# Release 1.1's route
# From irq_done back through buffers and inverters, each the only load of its input,
# to the gate that computed irq_done. The route does not invert, so without its
# inverters it still carries the true value.
set route {}
set net [[$block findBTerm irq_done] getNet]
set driver [[driver_of $net] getInst]
while {[regexp {__(clk)?(buf|inv)_[0-9]+$} [master_of $driver]]} {
    set route [linsert $route 0 $driver]
    set net [[$driver findITerm A] getNet]
    if {[llength [loads_of $net]] != 1} {
        error "[$net getName] on the irq_done route has other loads"
    }
    set driver [[driver_of $net] getInst]
}
set old_gate $driver
set inverters {}
set buffers {}
foreach inst $route {
    if {[regexp {__inv_} [master_of $inst]]} {
        lappend inverters $inst
    } else {
        lappend buffers $inst
    }
}
if {[llength $inverters] % 2 || [llength $buffers] == 0} {
    error "the irq_done route has [llength $inverters] inverters and [llength $buffers] buffers"
}
say "release 1.1 route: [$old_gate getName] ([master_of $old_gate]) at [location $old_gate], then\
    [join [lmap inst $route {format "%s (%s)" [$inst getName] [master_of $inst]}] {, }]"

# Registers and shared nets
# The flop shares the clock leaf, reset and scan enable of irq_en. The leaf must come
# from apb_clk through clock buffers alone, since a gated leaf would stop it.
# ECO_CLOCK_LEAF_REGISTER names another register whose leaf the flop takes instead.
set done_net [find_net u_regs.done]
set aborted_net [find_net u_regs.aborted]
set irq_en_net [find_net u_regs.irq_en]
set irq_en_flop [[driver_of $irq_en_net] getInst]
set leaf_register [expr {[info exists ::env(ECO_CLOCK_LEAF_REGISTER)] ? $::env(ECO_CLOCK_LEAF_REGISTER) : "u_regs.irq_en"}]
set leaf_flop [[driver_of [find_net $leaf_register]] getInst]
set clock_net [[$leaf_flop findITerm CLK] getNet]
set reset_net [[$irq_en_flop findITerm RESET_B] getNet]
set enable_net [[$irq_en_flop findITerm SCE] getNet]
set trace [clock_trace $clock_net 0]
if {[llength [$trace getBTerms]] == 0} {
    set cell [[driver_of $trace] getInst]
    error "[$clock_net getName] passes through [$cell getName] ([master_of $cell])"
}
if {[[lindex [$trace getBTerms] 0] getName] ne "apb_clk"} {
    error "[$clock_net getName] comes from [[lindex [$trace getBTerms] 0] getName], not apb_clk"
}
say "shared nets: clock leaf [$clock_net getName] (clock buffers only from apb_clk), reset [$reset_net getName],\
    scan enable [$enable_net getName]"

global_route -start_incremental

# Cells of the change
# The flop takes the name that synthesis gives the new register of the patched RTL.
set stream [open $::env(NETLIST)]
set found [regexp {\\(u_regs\.irq_q\$\S*)\s} [read $stream] -> flop_name]
close $stream
if {!$found} {
    error "no register u_regs.irq_q in $::env(NETLIST)"
}
set flop_master [$db findMaster $::env(ECO_FLOP_MASTER)]
set gate_master [$db findMaster $::env(ECO_GATE_MASTER)]
set flop [odb::dbInst_create $block $flop_master $flop_name]
set gate [odb::dbInst_create $block $gate_master eco1_irq_next]
set next_net [odb::dbNet_create $block u_regs.irq_next]
set irq_net [odb::dbNet_create $block u_regs.irq_q]

# Old gate and inverters out
# Their input nets lose a pin and are routed again; nets left with no pin go.
# An inverter of the route gives way to a buffer of the same drive, so every segment of
# the route keeps the drive that was signed off.
set old_gate_place [$old_gate getLocation]
set inverter_places {}
set route_names {}
set buffers {}
foreach inst $route {
    set name [$inst getName]
    if {$inst in $inverters} {
        set name eco1_[$inst getName]
        lappend inverter_places $name [regsub {__inv_} [master_of $inst] {__buf_}] {*}[$inst getLocation] \
            [[$inst findITerm Y] getNet]
    }
    lappend route_names $name
    lappend buffers $inst
}
set reroute [dict create]
set emptied {}
foreach inst [list $old_gate {*}$inverters] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend emptied $net
            dict set reroute [$net getName] $net
        }
    }
    say "removed: [$inst getName] ([master_of $inst]) at [location $inst]"
    odb::dbInst_destroy $inst
}

# Flop and gate beside the old gate, each inverter's buffer where the inverter stood
lassign $old_gate_place target_x target_y
lassign [take_room $target_x $target_y [expr {[$flop_master getWidth] + [$gate_master getWidth]}] "the flop and its gate"] \
    place_x place_y orient
place_at $flop $place_x $place_y $orient
place_at $gate [expr {$place_x + [$flop_master getWidth]}] $place_y $orient
set new_cells [list $flop $gate]
foreach {name master x y output_net} $inverter_places {
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    [$buffer findITerm X] connect $output_net
    lassign [take_room $x $y [[$buffer getMaster] getWidth] $name] place_x place_y orient
    place_at $buffer $place_x $place_y $orient
    lappend new_cells $buffer
    set buffers [lreplace $buffers [set at [lsearch -exact $route_names $name]] $at $buffer]
}

# Route's buffers
# Each buffer reads the one before it, the first one the flop.
set previous_net $irq_net
foreach buffer $buffers {
    set input [$buffer findITerm A]
    set net [$input getNet]
    if {$net ne $previous_net} {
        if {$net ne "NULL"} {
            lappend emptied $net
            dict set reroute [$net getName] $net
        }
        $input disconnect
        $input connect $previous_net
        dict set reroute [$previous_net getName] $previous_net
    }
    set previous_net [[$buffer findITerm X] getNet]
}

# New cells
[$gate findITerm A1] connect $done_net
[$gate findITerm A2] connect $aborted_net
[$gate findITerm B1] connect $irq_en_net
[$gate findITerm X] connect $next_net
[$flop findITerm D] connect $next_net
[$flop findITerm RESET_B] connect $reset_net
[$flop findITerm SCE] connect $enable_net
[$flop findITerm Q] connect $irq_net
# The tree's nets are held from repair, so the hold is lifted for this one connection.
$clock_net setDoNotTouch 0
[$flop findITerm CLK] connect $clock_net
$clock_net setDoNotTouch 1

# Chain 7
set link [nearest_chain_link $flop $target_x $target_y]
lassign $link chain_previous chain_next
set link_net [[$chain_next findITerm SCD] getNet]
[$flop findITerm SCD] connect $link_net
[$chain_next findITerm SCD] disconnect
[$chain_next findITerm SCD] connect $irq_net
dict set reroute [$link_net getName] $link_net
say "chain $::env(SCAN_APB_CHAIN): [$flop getName] between [$chain_previous getName] and [$chain_next getName]"

foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset reroute [$net getName]
        odb::dbNet_destroy $net
    }
}

# Placement
# Every start cell is locked, so only the new cells are legalized.
set start_cells {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_cells $inst
    }
}
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_cells {
    say "placed: [$inst getName] ([master_of $inst]) at [location $inst]"
}
global_connect

# Routing
foreach net [dict values $reroute] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
say "routed again whole: [join [lsort [dict keys $reroute]] {, }]"
say "new nets: [$next_net getName]; nets that gained a branch: [$done_net getName], [$aborted_net getName],\
    [$clock_net getName], [$reset_net getName], [$enable_net getName]"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(LAYOUT_DIR)/11_eco1_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# Fill and supplies
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Checks
set stream [open $::env(LAYOUT_DIR)/11_eco1_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set faults [check_wiring]
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/11_eco1_antennas.rpt]
say "routed: $markers router markers, $faults wiring faults, $antennas antenna violations"
check_clock_tree eco1

extract_corners $::env(LAYOUT_DIR)/11_eco1
say "timing: [timing_figures]"
set paths $::env(LAYOUT_DIR)/11_eco1_paths.rpt
report_checks -from [$flop getName]/CLK -path_delay max -digits 3 -corner slow -fields {slew cap} > $paths
report_checks -to [$flop getName]/D -path_delay max -digits 3 -corner slow >> $paths
report_checks -to [$flop getName]/D -path_delay min -digits 3 -corner fast >> $paths
report_checks -from [$flop getName]/CLK -path_delay min -digits 3 -corner fast >> $paths

# Chain report: chain 7 is one flop longer
set stream [open $::env(FROZEN_LAYOUT_DIR)/scan_chains.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set stream [open $::env(LAYOUT_DIR)/scan_chains.txt w]
foreach line $lines {
    if {[regexp "^(chain $::env(SCAN_APB_CHAIN) \\S+ )(\\d+)( .*)\$" $line -> head count tail]} {
        set line "$head[expr {$count + 1}]$tail"
    }
    puts $stream $line
}
close $stream
close $report

write_db $::env(LAYOUT_DIR)/11_eco1.odb
write_db $::env(LAYOUT_DIR)/10_final.odb
write_def $::env(LAYOUT_DIR)/10_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(LAYOUT_DIR)/10_final.v
