# ECO 2 on the start grade's routed database (specification, section ECO 2)
# The plan of scripts/eco2_map.py (ECO2_PLAN) names the cells of the change and the start
# nets that it reads. With ECO2_CELLS = new the cells are new instances beside the register
# block, legalized alone and routed with the changed nets; with ECO2_CELLS = spares they are
# spare cells of the start layout, and the stage only joins them, leaving the changed nets
# unrouted in 11_eco2_patched.def for the scratch route (flow/eco2_scratch.tcl).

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
source flow/eco_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spares [expr {$::env(ECO2_CELLS) eq "spares"}]
set report [open $::env(LAYOUT_DIR)/11_eco2_report.txt w]
proc say {line} {
    global report
    puts "eco2: $line"
    puts $report $line
    flush $report
}

# Plan
set gates {}
set flops [dict create]
set connects {}
set stream [open $::env(ECO2_PLAN)]
foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        anchor { lassign [lrange $fields 1 2] anchor_x anchor_y }
        flop { dict set flops [lindex $fields 1] [lrange $fields 2 4] }
        gate { lappend gates [lrange $fields 1 6] }
        connect { lappend connects [lrange $fields 1 5] }
    }
}
close $stream
if {[llength $gates] == 0 || [dict size $flops] != 2 || [llength $connects] == 0} {
    error "the plan $::env(ECO2_PLAN) holds [llength $gates] gates, [dict size $flops] flops, [llength $connects] connections"
}
set anchor_x [expr {round($anchor_x)}]
set anchor_y [expr {round($anchor_y)}]

# Nets that the change touches: each is routed again (new ones routed first)
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
    }
}
proc plan_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_* $name]} {
            error "no net $name in the start layout"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    # nets held from repair (tie, clock) are lifted for this one connection
    set old [$iterm getNet]
    set held {}
    foreach n [list $old $net] {
        if {$n ne "NULL" && [$n isDoNotTouch]} {
            $n setDoNotTouch 0
            lappend held $n
        }
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    foreach n $held {
        $n setDoNotTouch 1
    }
}

if {!$spares} {
    global_route -start_incremental
}

# Cells of the change
# A spare is taken for each cell, the nearest free one of its master to the register
# block; a new cell gets the name of its plan entry (a flop that of its register).
set free [dict create]
if {$spares} {
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} {
            continue
        }
        set output_free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set output_free 0
            }
        }
        if {$output_free} {
            dict lappend free [master_of $inst] $inst
        }
    }
}
set new_cells {}
set planned [dict create]
# The place a cell should stand: the mean of the cells that drive its inputs and that its
# output reaches, of those already placed (the register block when there are none)
proc target_of {input_nets output_net} {
    global block anchor_x anchor_y planned
    set xs {}
    set ys {}
    foreach name [concat $input_nets [list $output_net]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match spare_g* [$inst getName]] && [lsearch -exact [dict values $planned] $inst] < 0} {
                continue
            }
            if {($name eq $output_net) != [$iterm isOutputSignal]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return [list $anchor_x $anchor_y]
    }
    return [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
# Microns from target to the nearest free spare of a master (a large figure when none is left)
proc nearest_free {master_name target} {
    global free dbu
    lassign $target tx ty
    set best 1e9
    if {[dict exists $free $master_name]} {
        foreach inst [dict get $free $master_name] {
            lassign [$inst getLocation] x y
            set best [expr {min($best, (abs($x - $tx) + abs($y - $ty)) / double($dbu))}]
        }
    }
    return $best
}
proc take_cell {id master_name why target} {
    global spares free block db new_cells planned
    lassign $target target_x target_y
    if {$spares} {
        if {![dict exists $free $master_name] || [llength [dict get $free $master_name]] == 0} {
            error "no free spare $master_name for $why"
        }
        set best {}
        foreach inst [dict get $free $master_name] {
            lassign [$inst getLocation] x y
            set d [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best eq {} || $d < [lindex $best 0]} {
                set best [list $d $inst]
            }
        }
        set inst [lindex $best 1]
        dict set free $master_name [lsearch -all -inline -not -exact [dict get $free $master_name] $inst]
        # spares are held from repair; a used one is joined by the change itself
        $inst setDoNotTouch 0
        say [format "%s: spare %s (%s) at %s, %.1f um from where it should stand" $why [$inst getName] $master_name \
            [location $inst] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
    } else {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master $id]
        lassign [take_room $target_x $target_y [$master getWidth] $why] x y orient
        place_at $inst $x $y $orient
        lappend new_cells $inst
    }
    dict set planned $id $inst
    return $inst
}

# The output nets that a connection of the plan moves a start pin onto
set moved_to [dict create]
foreach connection $connects {
    lassign $connection inst_name pin old new why
    dict lappend moved_to $new $inst_name
}
proc gate_target {inputs output} {
    global block moved_to planned
    set input_nets {}
    foreach connection [split $inputs " "] {
        lappend input_nets [lindex [split $connection =] 1]
    }
    set target [target_of $input_nets $output]
    if {[dict exists $moved_to $output]} {
        # weigh the start pin that the output takes over as much as the inputs together
        foreach name [dict get $moved_to $output] {
            set inst [expr {[dict exists $planned $name] ? [dict get $planned $name] : [$block findInst $name]}]
            if {$inst ne "NULL"} {
                lassign [$inst getLocation] x y
                lassign $target tx ty
                set target [list [expr {($tx + $x) / 2}] [expr {($ty + $y) / 2}]]
            }
        }
    }
    return $target
}

# Gates in the plan's order, each beside what it reads; then each flop beside its input
foreach gate $gates {
    lassign $gate id kind master output inputs term
    lassign [split $output =] pin net
    set inst [take_cell eco2_$id $master "$id ($kind, $term)" [gate_target $inputs $net]]
    join_pin $inst $pin [plan_net $net]
    foreach connection [split $inputs " "] {
        lassign [split $connection =] pin net
        join_pin $inst $pin [plan_net $net]
    }
}
foreach role {refused_q start_refused} {
    lassign [dict get $flops $role] register q_net reset
    set d_net {}
    foreach connection $connects {
        if {[lindex $connection 0] eq $role && [lindex $connection 1] eq "D"} {
            set d_net [lindex $connection 3]
        }
    }
    # The refusal flop has no reset (as error_q): a spare keeps its reset pin tied high, and
    # a new cell is a scan flop without one.
    set master [expr {$spares || $reset ne "tied" ? "sky130_fd_sc_hd__sdfrtp_1" : "sky130_fd_sc_hd__sdfxtp_1"}]
    set flop [take_cell $register $master $role [target_of [list $d_net] $q_net]]
    dict set planned $role $flop
    join_pin $flop Q [plan_net $q_net]
    if {$reset eq "tied"} {
        if {$spares} {
            set tie [[[$flop findITerm RESET_B] getNet] getFirstOutput]
            if {$tie eq "NULL" || [[$tie getMTerm] getName] ne "HI"} {
                error "[$flop getName]'s reset pin is not tied high"
            }
        }
    } else {
        join_pin $flop RESET_B [plan_net $reset]
        say "$role: reset pin on the APB reset net $reset"
    }
}
foreach connection $connects {
    lassign $connection inst_name pin old new why
    if {[dict exists $planned $inst_name]} {
        set inst [dict get $planned $inst_name]
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "no instance $inst_name in the start layout"
        }
        set now [[$inst findITerm $pin] getNet]
        if {$now eq "NULL" || [string map {\\ {}} [$now getName]] ne $old} {
            error "$inst_name/$pin is on [expr {$now eq "NULL" ? "no net" : [$now getName]}], not $old"
        }
    }
    join_pin $inst $pin [plan_net $new]
    say "$inst_name/$pin: $old -> $new ($why)"
}

# Clocks and chain 7
# Each flop's clock pin joins the nearest apb_clk leaf: the clock net of the nearest flop
# whose clock comes from apb_clk through clock buffers alone. It then goes into chain 7
# between the nearest linked pair and takes that pair's scan enable.
set leaves {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_g* [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        continue
    }
    set ports [[clock_trace $clock 0] getBTerms]
    if {[llength $ports] && [[lindex $ports 0] getName] eq "apb_clk"} {
        lappend leaves $inst
    }
}
set chain_added 0
foreach role {refused_q start_refused} {
    set flop [dict get $planned $role]
    lassign [$flop getLocation] fx fy
    set best {}
    foreach inst $leaves {
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq {} || $d < [lindex $best 0]} {
            set best [list $d $inst]
        }
    }
    if {$best eq {}} {
        error "no apb_clk leaf for $role"
    }
    set clock_net [[[lindex $best 1] findITerm CLK] getNet]
    join_pin $flop CLK $clock_net
    lassign [nearest_chain_link $flop $fx $fy] chain_previous chain_next
    set link_net [[$chain_next findITerm SCD] getNet]
    set q_net [[$flop findITerm Q] getNet]
    join_pin $flop SCD $link_net
    join_pin $chain_next SCD $q_net
    join_pin $flop SCE [[$chain_next findITerm SCE] getNet]
    incr chain_added
    say "$role: [$flop getName], clock [$clock_net getName], chain $::env(SCAN_APB_CHAIN) between\
        [$chain_previous getName] and [$chain_next getName]"
}

# Long nets of the change
# A net whose pins of the change span more than ECO2_BUFFER_SPAN microns (half perimeter)
# would slew past the limit from the smallest cells; a start net, which already carries its
# own loads, is held to ECO2_BUFFER_SPAN_START. A new cell driving it takes the kit's
# size 4 of its master; otherwise a buffer (new, or the spare nearest to the point halfway
# from the driver to the loads' middle) drives the loads of the change.
set buffers 0
set span_limit $::env(ECO2_BUFFER_SPAN)
set plan_cells [lsort -unique [dict values $planned]]
proc spread {points} {
    global dbu
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [expr {(([::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs]) +
        ([::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}
# A net that a cell of the change drives, or that reaches cells of the change from a start
# cell, with those pins spanning more than the limit
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[string match clknet* $name] || [$net getSigType] in {CLOCK RESET POWER GROUND}} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] ni {RESET_B SCE}} {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || [llength $loads] == 0} {
        continue
    }
    set driver_cell [$driver getInst]
    set ours [expr {[lsearch -exact $plan_cells $driver_cell] >= 0}]
    if {!$ours} {
        set loads [lmap load $loads {expr {[lsearch -exact $plan_cells [$load getInst]] >= 0 ? $load : [continue]}}]
        if {[llength $loads] == 0} {
            continue
        }
    }
    set points [list [$driver_cell getLocation]]
    foreach load $loads {
        lappend points [[$load getInst] getLocation]
    }
    set span [spread $points]
    if {$span <= ($ours || $spares ? $span_limit : $::env(ECO2_BUFFER_SPAN_START))} {
        continue
    }
    if {$ours && !$spares} {
        set stronger [regsub {_[0-9]+$} [master_of $driver_cell] _4]
        set master [$db findMaster $stronger]
        if {$master eq "NULL"} {
            error "no $stronger for [$driver_cell getName] on $name"
        }
        $driver_cell swapMaster $master
        say [format "%s drives %s over %.0f um: now %s" [$driver_cell getName] $name $span $stronger]
        continue
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    # halfway between the driver and the loads' middle
    lassign [$driver_cell getLocation] dx dy
    set middle [list [expr {round(([::tcl::mathop::+ {*}$xs] / double([llength $xs]) + $dx) / 2)}] \
        [expr {round(([::tcl::mathop::+ {*}$ys] / double([llength $ys]) + $dy) / 2)}]]
    # a spare buffer further than ECO2_SPARE_REACH um would only lengthen the net
    if {$spares && [nearest_free sky130_fd_sc_hd__buf_2 $middle] > $::env(ECO2_SPARE_REACH)} {
        say [format "%s over %.0f um from %s: no free spare buffer within %s um, left as it is" $name $span \
            [$driver_cell getName] $::env(ECO2_SPARE_REACH)]
        continue
    }
    set buffer [take_cell eco2_buffer[incr buffers] sky130_fd_sc_hd__buf_2 "buffer of $name" $middle]
    lappend plan_cells $buffer
    set far [plan_net eco2_buffered[set buffers]_[string map {\\ {} [ _ ] _ . _} [$net getName]]]
    foreach load $loads {
        join_pin [$load getInst] [[$load getMTerm] getName] $far
    }
    join_pin $buffer A $net
    join_pin $buffer X $far
    say [format "%s over %.0f um from %s: buffer %s drives its %d loads of the change" $name $span \
        [$driver_cell getName] [$buffer getName] [llength $loads]]
}

# Nets left with no pin go.
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
say "nets routed again: [dict size $touched]: [join [lsort [dict keys $touched]] {, }]"

# Chain report: chain 7 is longer by the flops added
set stream [open $::env(FROZEN_LAYOUT_DIR)/scan_chains.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set stream [open $::env(LAYOUT_DIR)/scan_chains.txt w]
foreach line $lines {
    if {[regexp "^(chain $::env(SCAN_APB_CHAIN) \\S+ )(\\d+)( .*)\$" $line -> head count tail]} {
        set line "$head[expr {$count + $chain_added}]$tail"
    }
    puts $stream $line
}
close $stream

if {$spares} {
    # Metal only: the changed nets lose their wires and are routed in a scratch session.
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set stream [open $::env(LAYOUT_DIR)/11_eco2_names.txt w]
    foreach role {refused_q start_refused} {
        puts $stream "[[dict get $planned $role] getName] [lindex [dict get $flops $role] 0]"
    }
    close $stream
    set stream [open $::env(LAYOUT_DIR)/11_eco2_used.txt w]
    foreach inst [lsort -unique [dict values $planned]] {
        puts $stream [$inst getName]
    }
    foreach inst $plan_cells {
        if {[string match spare_g* [$inst getName]]} {
            puts $stream [$inst getName]
        }
    }
    close $stream
    set stream [open $::env(LAYOUT_DIR)/11_eco2_changed.txt w]
    puts $stream [join [lsort [dict keys $touched]] \n]
    close $stream
    write_def $::env(LAYOUT_DIR)/11_eco2_patched.def
    close $report
    exit
}

# New cells: every start cell is locked, so only the new cells are legalized.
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
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(LAYOUT_DIR)/11_eco2_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
filler_placement -prefix ECO2_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set stream [open $::env(LAYOUT_DIR)/11_eco2_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
set faults [check_wiring]
set antennas [check_antennas -report_file $::env(LAYOUT_DIR)/11_eco2_antennas.rpt]
say "routed: $markers router markers, $faults wiring faults, $antennas antenna violations"
check_clock_tree eco2
extract_corners $::env(LAYOUT_DIR)/11_eco2
say "timing: [timing_figures]"
set paths $::env(LAYOUT_DIR)/11_eco2_paths.rpt
set out [open $paths w]
close $out
foreach role {refused_q start_refused} {
    set name [[dict get $planned $role] getName]
    report_checks -to $name/D -path_delay max -digits 3 -corner slow >> $paths
    report_checks -to $name/D -path_delay min -digits 3 -corner fast >> $paths
}
close $report
write_db $::env(LAYOUT_DIR)/11_eco2.odb
write_db $::env(LAYOUT_DIR)/10_final.odb
write_def $::env(LAYOUT_DIR)/10_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(LAYOUT_DIR)/10_final.v
