# Spare-cell groups for metal-only fixes, fixed on free sites after global placement

source scripts/notch.tcl

# Group rows, west to east
# The tie cell stands between two fixed fill cells, in the sites that the flow's padding of
# tie cells keeps clear (npc.2), because the legalizer keeps no padding round a fixed cell.
# A tap there would fail the placement check's padding test. Each later legalization warns
# of fill in the rows, which these cells alone are until the final stage.
set spare_rows {
    {ff0 sdfrtp_1 mux0 mux2_1 nand0 nand2_1 nand1 nand2_1}
    {ff1 sdfrtp_1 xor0 xor2_1 dly0 dlygate4sd3_1}
    {nor0 nor2_1 nor1 nor2_1 aoi0 a21oi_1 aoi1 a21oi_1 oai0 o21ai_1 inv0 inv_1 inv1 inv_1 inv2 inv_1
        buf0 buf_2 pad0 fill_1 tie conb_1 pad1 fill_1}
}

proc spare_master {name} {
    return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc spare_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

# Keep-out boxes: macros with their halos, the gap between banks 1 and 2 up to the top of
# their halos, and SPARE_KEEP_OUT
proc spare_keep_out {block} {
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set boxes {}
    set banks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[[$inst getMaster] getName] eq $::env(BANK_MASTER) && [regexp {bank(\d+)} [$inst getName] -> index]} {
            dict set banks $index $box
        }
    }
    if {![dict exists $banks 1] || ![dict exists $banks 2]} {
        error "spares: banks 1 and 2 are not both in the database"
    }
    set west [dict get $banks 1]
    set east [dict get $banks 2]
    lappend boxes [list [$west xMax] [[$block getDieArea] yMin] [$east xMin] \
        [expr {max([$west yMax], [$east yMax]) + $halo}]]
    foreach {x0 y0 x1 y1} $::env(SPARE_KEEP_OUT) {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    return $boxes
}

proc spare_in_keep_out {box} {
    foreach keep_out $::spare_keep_out {
        if {[spare_overlaps $box $keep_out]} {
            return 1
        }
    }
    return 0
}

# Rows and fixed cells by row level
proc spare_rows_by_level {block} {
    global spare_level_rows spare_level_obstacles spare_row_bottom spare_row_height spare_site_width
    array unset spare_level_rows
    array unset spare_level_obstacles
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set spare_row_height [$site getHeight]
    set spare_site_width [$site getWidth]
    set spare_row_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    foreach row $rows {
        set box [$row getBBox]
        lassign [$row getOrigin] origin_x
        set level [expr {([$box yMin] - $spare_row_bottom) / $spare_row_height}]
        lappend spare_level_rows($level) [list [$box xMin] [$box xMax] $origin_x [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
            continue
        }
        spare_add_obstacle [$inst getBBox]
    }
}

proc spare_add_obstacle {box} {
    global spare_level_obstacles spare_row_bottom spare_row_height
    set first [expr {([$box yMin] - $spare_row_bottom) / $spare_row_height}]
    set last [expr {([$box yMax] - $spare_row_bottom - 1) / $spare_row_height}]
    for {set level $first} {$level <= $last} {incr level} {
        lappend spare_level_obstacles($level) [list [$box xMin] [$box xMax]]
    }
}

# Free pieces of a row level, west to east
proc spare_free {level x0 x1} {
    global spare_level_rows spare_level_obstacles
    if {![info exists spare_level_rows($level)]} {
        return {}
    }
    set obstacles {}
    if {[info exists spare_level_obstacles($level)]} {
        foreach obstacle $spare_level_obstacles($level) {
            if {[lindex $obstacle 0] < $x1 && [lindex $obstacle 1] > $x0} {
                lappend obstacles $obstacle
            }
        }
    }
    set free {}
    foreach row $spare_level_rows($level) {
        lassign $row low high origin orient
        set low [expr {max($low, $x0)}]
        set high [expr {min($high, $x1)}]
        if {$high <= $low} {
            continue
        }
        set pieces [list [list $low $high]]
        foreach obstacle $obstacles {
            lassign $obstacle cut_low cut_high
            set kept {}
            foreach piece $pieces {
                lassign $piece piece_low piece_high
                if {$cut_high <= $piece_low || $cut_low >= $piece_high} {
                    lappend kept $piece
                    continue
                }
                if {$cut_low > $piece_low} {
                    lappend kept [list $piece_low $cut_low]
                }
                if {$cut_high < $piece_high} {
                    lappend kept [list $cut_high $piece_high]
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lappend free [list {*}$piece $origin $orient]
        }
    }
    return [lsort -integer -index 0 $free]
}

# Sites for one row's cells, or none where they do not fit. A tie cell keeps its fill cells
# beside it.
proc spare_pack {free cells} {
    global spare_site_width
    set blocks {}
    set pending {}
    foreach {role master} $cells {
        set width [[spare_master $master] getWidth]
        if {$role eq "pad0" || $role eq "tie"} {
            lappend pending $role $width
            continue
        }
        lappend pending $role $width
        set size 0
        foreach {name part} $pending {
            incr size $part
        }
        lappend blocks [list $pending $size]
        set pending {}
    }
    set places {}
    set index 0
    set cursor ""
    foreach block $blocks {
        lassign $block parts size
        while 1 {
            if {$index >= [llength $free]} {
                return ""
            }
            lassign [lindex $free $index] low high origin orient
            set start [expr {$cursor eq "" || $cursor < $low ? $low : $cursor}]
            set start [expr {$origin + (($start - $origin + $spare_site_width - 1) / $spare_site_width) * $spare_site_width}]
            if {$start + $size <= $high} {
                break
            }
            incr index
            set cursor ""
        }
        foreach {role width} $parts {
            lappend places $role $start $orient
            incr start $width
        }
        set cursor $start
    }
    return $places
}

# Offsets in sites and row levels, nearest first
proc spare_offsets {} {
    global spare_site_width spare_row_height
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {$::env(SPARE_SEARCH) * $dbu}]
    set sites [expr {int($reach / $spare_site_width)}]
    set levels [expr {int($reach / $spare_row_height)}]
    set offsets {}
    for {set dl -$levels} {$dl <= $levels} {incr dl} {
        for {set ds -$sites} {$ds <= $sites} {incr ds} {
            set distance [expr {abs($ds) * $spare_site_width + abs($dl) * $spare_row_height}]
            if {$distance <= $reach} {
                lappend offsets [list $distance $ds $dl]
            }
        }
    }
    return [lsort -integer -index 0 $offsets]
}

# Nearest window clear of keep-out boxes in which every row's cells fit
proc spare_find_place {x y} {
    global spare_rows spare_offsets spare_site_width spare_row_height spare_row_bottom
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {round($::env(SPARE_GROUP_WIDTH) * $dbu)}]
    set row_count [llength $spare_rows]
    set centre_level [expr {int(($y - $spare_row_bottom) / $spare_row_height - $row_count / 2.0)}]
    foreach offset $spare_offsets {
        lassign $offset distance ds dl
        set x0 [expr {round($x - $width / 2.0) + $ds * $spare_site_width}]
        set x1 [expr {$x0 + $width}]
        set level [expr {$centre_level + $dl}]
        if {$level < 0} {
            continue
        }
        set window [list $x0 [expr {$spare_row_bottom + $level * $spare_row_height}] \
            $x1 [expr {$spare_row_bottom + ($level + $row_count) * $spare_row_height}]]
        if {[spare_in_keep_out $window]} {
            continue
        }
        set places {}
        for {set row 0} {$row < $row_count} {incr row} {
            set packed [spare_pack [spare_free [expr {$level + $row}] $x0 $x1] [lindex $spare_rows $row]]
            if {$packed eq ""} {
                break
            }
            foreach {role place_x orient} $packed {
                lappend places $role $place_x [expr {$level + $row}] $orient
            }
        }
        if {$row == $row_count} {
            return $places
        }
    }
    error [format "spares: no place for a group within %s um of %.1f %.1f um" $::env(SPARE_SEARCH) \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# One group's cells and tie nets
proc spare_make_group {block index places} {
    global spare_rows spare_row_bottom spare_row_height
    set name [format spare_g%02d $index]
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set masters [dict create]
    foreach row $spare_rows {
        foreach {role master} $row {
            dict set masters $role $master
        }
    }
    set cells {}
    foreach {role x level orient} $places {
        set inst [odb::dbInst_create $block [spare_master [dict get $masters $role]] ${name}_$role]
        $inst setOrient $orient
        $inst setLocation $x [expr {$spare_row_bottom + $level * $spare_row_height}]
        $inst setPlacementStatus FIRM
        spare_add_obstacle [$inst getBBox]
        lappend cells $inst
    }

    # Every input on the low net, but the flip-flops' resets on the high one
    set tie [$block findInst ${name}_tie]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach inst $cells {
        if {$inst eq $tie} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
            }
        }
    }

    # Repair may neither use nor remove the cells. The flip-flops are marked in the clock
    # tree stage once the tree is built, since a dont_touch register can stop the builder.
    foreach inst $cells {
        if {![string match *sdfrtp* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $cells
}

# Standard cells outside the keep-out boxes, at their centres
proc spare_counted_cells {block} {
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![spare_in_keep_out [list $x $y [expr {$x + 1}] [expr {$y + 1}]]]} {
            lappend points [list [$inst getName] $x $y]
        }
    }
    return $points
}

# Centres of equal runs of cells along the wider side of their spread, one a group
proc spare_targets {points count} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $index $points]
    set targets {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $points] / $count}]
        set last [expr {($part + 1) * [llength $points] / $count - 1}]
        set run [lrange $points $first $last]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $run {
            set sum_x [expr {$sum_x + [lindex $point 1]}]
            set sum_y [expr {$sum_y + [lindex $point 2]}]
        }
        lappend targets [list [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]]
    }
    return $targets
}

proc place_spare_groups {} {
    global spare_keep_out spare_offsets
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spare_keep_out [spare_keep_out $block]
    spare_rows_by_level $block
    set spare_offsets [spare_offsets]

    # Cells per bin
    set bin [expr {round($::env(SPARE_BIN_SIZE) * $dbu)}]
    set bins [dict create]
    set register_cells {}
    foreach point [spare_counted_cells $block] {
        lassign $point name x y
        dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $point
        if {[string match $::env(SPARE_REGISTER_CELLS) $name]} {
            lappend register_cells $point
        }
    }
    if {![llength $register_cells]} {
        error "spares: no cell matches $::env(SPARE_REGISTER_CELLS)"
    }

    # Groups per bin: each in turn to the bin with the most cells per group it would hold
    set weighted [expr {$::env(SPARE_GROUPS) - $::env(SPARE_REGISTER_GROUPS)}]
    set shares [dict create]
    for {set group 0} {$group < $weighted} {incr group} {
        set best ""
        dict for {key points} $bins {
            set held [expr {[dict exists $shares $key] ? [dict get $shares $key] : 0}]
            set quotient [expr {[llength $points] / double($held + 1)}]
            if {$best eq "" || $quotient > $best_quotient} {
                set best $key
                set best_quotient $quotient
            }
        }
        dict incr shares $best
    }

    # The register block's groups first, then the bins' from south-west to north-east
    set targets {}
    foreach target [spare_targets $register_cells $::env(SPARE_REGISTER_GROUPS)] {
        lappend targets [list {*}$target "register block"]
    }
    foreach key [lsort -command {apply {{a b} {
            lassign [split $a ,] ax ay
            lassign [split $b ,] bx by
            expr {$ay != $by ? $ay - $by : $ax - $bx}}}} [dict keys $shares]] {
        foreach target [spare_targets [dict get $bins $key] [dict get $shares $key]] {
            lappend targets [list {*}$target "bin share"]
        }
    }

    set report [open $::env(LAYOUT_DIR)/spares.rpt w]
    puts $report [format "%-10s %9s %9s  %-6s %9s  %-14s %11s %10s" group "x (um)" "y (um)" bin "bin cells" \
        target "size (um)" "moved (um)"]
    set index 0
    set north_arm [[notch_box $block] yMin]
    set north 0
    foreach target $targets {
        lassign $target x y reason
        set cells [spare_make_group $block $index [spare_find_place $x $y]]
        set boxes [lmap inst $cells {$inst getBBox}]
        set box_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set box_y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set box_x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set box_y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set centre_x [expr {($box_x0 + $box_x1) / 2}]
        set centre_y [expr {($box_y0 + $box_y1) / 2}]
        set key [expr {$centre_x / $bin}],[expr {$centre_y / $bin}]
        set weight [expr {[dict exists $bins $key] ? [llength [dict get $bins $key]] : 0}]
        puts $report [format "%-10s %9.2f %9.2f  %-6s %9d  %-14s %11s %10.1f" [format spare_g%02d $index] \
            [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $key $weight $reason \
            [format "%.1f x %.1f" [expr {($box_x1 - $box_x0) / double($dbu)}] [expr {($box_y1 - $box_y0) / double($dbu)}]] \
            [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]]
        foreach inst $cells {
            lassign [$inst getLocation] cell_x cell_y
            puts $report [format "    %-18s %-30s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
                [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] [$inst getOrient]]
        }
        if {$centre_y > $north_arm} {
            incr north
        }
        incr index
    }
    close $report
    puts "spares: $index groups, $north in the north arm and [expr {$index - $north}] south of it"
    return $index
}
