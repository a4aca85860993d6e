# Lane region: the north arm above the north bank row and west of the notch, which every
# lane cell must stand in during placement. The legalizer keeps cells of no group out of a
# region, so the tree builder's and repair's buffers for lane registers would stand outside
# it: the region is taken off once the placement is legal (lane region run record).

proc floorplan_figure {name} {
    set stream [open $::env(LAYOUT_DIR)/floorplan.env]
    set figures [read $stream]
    close $stream
    if {![regexp -line "^$name (\\S+)\$" $figures -> value]} {
        error "floorplan.env has no $name"
    }
    return $value
}

proc create_lane_region {} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set core [$block getCoreArea]
    set left [$core xMin]
    set top [$core yMax]
    set right [expr {round([floorplan_figure notch_left] * $units)}]
    set bottom [expr {round(([floorplan_figure notch_bottom] + $::env(MACRO_HALO)) * $units)}]

    set region [odb::dbRegion_create $block lanes]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right $top
    set members 0
    set outside 0
    foreach inst [$block getInsts] {
        if {![regexp {^lane\\?\[} [$inst getName]]} {
            continue
        }
        $region addInst $inst
        incr members
        lassign [$inst getLocation] x y
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
            incr outside
        }
    }
    puts [format "lane region: %.1f %.1f to %.1f %.1f um, %d lane cells, %d of them outside now" \
        [expr {$left / double($units)}] [expr {$bottom / double($units)}] [expr {$right / double($units)}] \
        [expr {$top / double($units)}] $members $outside]
}

# Lane cells that stand outside the north arm
proc lane_cells_outside {} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set left [[$block getCoreArea] xMin]
    set top [[$block getCoreArea] yMax]
    set right [expr {round([floorplan_figure notch_left] * $units)}]
    set bottom [expr {round(([floorplan_figure notch_bottom] + $::env(MACRO_HALO)) * $units)}]
    set outside 0
    foreach inst [$block getInsts] {
        if {![regexp {^lane\\?\[} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $left || [$box xMax] > $right || [$box yMin] < $bottom || [$box yMax] > $top} {
            incr outside
        }
    }
    return $outside
}

proc remove_lane_region {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        if {[$region getName] eq "lanes"} {
            odb::dbRegion_destroy $region
        }
    }
}
