# ECO 2, metal only: the changed nets routed in a scratch session (specification, section
# ECO 2). Every other net keeps its wires as special wiring, which the routers leave as it
# is, so only the nets in 11_eco2_changed.txt get wires; scripts/eco2_splice.py then takes
# those wires into the patched DEF. The session reads the DEF, not the database.

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DIR)/11_eco2_patched.def
set block [ord::get_db_block]

set changed [dict create]
set stream [open $::env(LAYOUT_DIR)/11_eco2_changed.txt]
foreach name [split [string trim [read $stream]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2_scratch: no net $name in the patched DEF"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco2_scratch: changed net $name still has wires"
    }
    dict set changed [$net getName] 1
}
close $stream

# Held nets: each wire shape and via becomes a special box of the same net
set held 0
set held_nets {}
set boxes 0
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco2_scratch: $held nets held as $boxes special boxes, [dict size $changed] nets to route"
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)
global_route -verbose
# no cell may be added, antenna diodes included (METAL_ONLY_ROUTE_OPTIONS, tools/tools.mk)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(LAYOUT_DIR)/12_eco2_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
    {*}$::env(METAL_ONLY_ROUTE_OPTIONS)

if {[llength [$block getInsts]] != $cells_before} {
    error "eco2_scratch: the route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
set unrouted {}
foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco2_scratch: [llength $unrouted] changed nets have no wires: $unrouted"
}
set stream [open $::env(LAYOUT_DIR)/12_eco2_drc.rpt]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "eco2_scratch: $markers router markers"

# Only the changed nets' wires are read from this DEF: the held nets' boxes go, since the DEF
# writer cannot give some of them (pin-sized pieces) as special wiring.
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(LAYOUT_DIR)/12_eco2_scratch.def
