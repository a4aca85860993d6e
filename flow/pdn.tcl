# Power grid: met1 rails, met4 straps over the logic, met5 straps over everything

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DIR)/2_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met5 straps become the block's supply pins. Pitches and widths are sized in the
# floorplan run record for 3% drop with the straps fed at the die edge only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(STRAP4_WIDTH) \
    -pitch $::env(STRAP4_PITCH) -offset [expr {$::env(STRAP4_PITCH) / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $::env(STRAP5_WIDTH) \
    -pitch $::env(STRAP5_PITCH) -offset [expr {$::env(STRAP5_PITCH) / 2}]
# The rails sit halfway between two met3 tracks, so a stack's met3 pad at a rail shuts both
# for the global router. STRAP4_ONGRID_LAYERS puts the stacks' vias on those layers' tracks.
set options {}
if {$::env(STRAP4_ONGRID_LAYERS) ne ""} {
    lappend options -ongrid $::env(STRAP4_ONGRID_LAYERS)
}
add_pdn_connect -grid core_grid -layers {met1 met4} {*}$options
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grids
# The macros' vccd1 and vssd1 are upright met4 strips, joined by the met5 straps that cross them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells [list $::env(BANK_MASTER) $::env(FLAG_MASTER)] \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Trial setting STRAP4_UNFED, empty for every grade: met4 straps that feed no rails in given
# areas, for the overflow trials of the one-lane revision (run record One-lane grid over the
# tile channel). Each area is {MODE LEFT BOTTOM RIGHT TOP}, each edge an INSTANCE:SIDE of a
# placed macro. MODE all takes the met1-to-met4 via stacks of every strap out of the area, and
# alternate those of every other strap of each net, counted from the west; both keep the straps
# and their met5 vias. MODE removed takes the straps out of the area as well.
proc macro_edge {block edge} {
    lassign [split $edge :] name side
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "pdn: STRAP4_UNFED names no instance $name"
    }
    set box [$inst getBBox]
    switch -- $side {
        left { return [$box xMin] }
        right { return [$box xMax] }
        bottom { return [$box yMin] }
        top { return [$box yMax] }
        default { error "pdn: STRAP4_UNFED side $side is not left, right, bottom or top" }
    }
}

proc unfeed_straps {block area} {
    lassign $area mode left bottom right top
    if {$mode ni {all alternate removed}} {
        error "pdn: STRAP4_UNFED mode $mode is not all, alternate or removed"
    }
    set x1 [macro_edge $block $left]
    set y1 [macro_edge $block $bottom]
    set x2 [macro_edge $block $right]
    set y2 [macro_edge $block $top]
    if {$x1 >= $x2 || $y1 >= $y2} {
        error "pdn: STRAP4_UNFED area $area is empty"
    }
    set removed 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        # The net's met4 straps whose centre line lies in the area, west to east
        set straps {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"
                    && [$box dy] > [$box dx] && [$box xCenter] > $x1 && [$box xCenter] < $x2
                    && [$box yMax] > $y1 && [$box yMin] < $y2} {
                    lappend straps [$box xCenter]
                }
            }
        }
        set straps [lsort -integer -unique $straps]
        set unfed {}
        set index 0
        foreach x $straps {
            if {$mode ne "alternate" || $index % 2 == 1} {
                lappend unfed $x
            }
            incr index
        }
        set doomed {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                # The stacks' met2 and met3 pads are shapes of their own beside the cuts.
                if {![$box isVia]} {
                    if {[[$box getTechLayer] getName] in {met2 met3} && [$box xCenter] in $unfed
                        && [$box yCenter] > $y1 && [$box yCenter] < $y2} {
                        lappend doomed $box
                    }
                    continue
                }
                set via [$box getBlockVia]
                set via [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
                if {$mode ne "removed" && [[$via getTopLayer] getName] ni {met2 met3 met4}} {
                    continue
                }
                set x [$box xCenter]
                set y [$box yCenter]
                if {$x in $unfed && $y > $y1 && $y < $y2} {
                    lappend doomed $box
                }
            }
        }
        if {$mode eq "removed"} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box xCenter] in $unfed
                        && [$box yCenter] > $y1 && [$box yCenter] < $y2} {
                        lappend doomed $box
                    }
                }
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
        incr removed [llength $doomed]
        set microns [[ord::get_db_tech] getDbUnitsPerMicron]
        puts "pdn: $mode $net_name: [llength $unfed] of [llength $straps] straps unfed in\
            [expr {$x1 / double($microns)}] [expr {$y1 / double($microns)}] [expr {$x2 / double($microns)}] [expr {$y2 / double($microns)}]:\
            [lmap x $unfed {expr {$x / double($microns)}}]"
    }
    if {$removed == 0} {
        error "pdn: STRAP4_UNFED area $area takes nothing away"
    }
    puts "pdn: $removed shapes taken away"
}

foreach area $::env(STRAP4_UNFED) {
    unfeed_straps [ord::get_db_block] $area
}

write_db $::env(LAYOUT_DIR)/3_pdn.odb
write_def $::env(LAYOUT_DIR)/3_pdn.def
