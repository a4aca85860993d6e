# Copy of the placed design with faults for the placed-design check's failing run

read_db $::env(LAYOUT_DIR)/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reconnect {iterm net} {
    foreach held [list [$iterm getInst] [$iterm getNet] $net] {
        if {$held ne "NULL"} {
            $held setDoNotTouch 0
        }
    }
    $iterm disconnect
    $iterm connect $net
}

# Every macro takes the tree's clock on both ports, as before the memory gates.
set clock [[$block findBTerm core_clk] getNet]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        reconnect [$inst findITerm clk0] $clock
        reconnect [$inst findITerm clk1] $clock
        incr macros
    }
}
puts "break_placed: $macros macros on [$clock getName] at clk0 and clk1"

# One fault in each of six spare groups
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}
# Moves a group's cells by whole sites and pairs of rows, so that each keeps its row's
# orientation, until its south-west corner is near x y.
proc move_group {group x y} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [expr {2 * [$site getHeight]}]
    set cells [lmap inst [$block getInsts] {
        if {![string match ${group}_* [$inst getName]]} {
            continue
        }
        spare [$inst getName]
    }]
    set x0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
    set dx [expr {round(double($x - $x0) / $step_x) * $step_x}]
    set dy [expr {round(double($y - $y0) / $step_y) * $step_y}]
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]
        $inst setPlacementStatus FIRM
    }
}

if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    set banks {}
    foreach inst [$block getInsts] {
        if {[regexp {bank(\d+)} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
            dict set banks $index [$inst getBBox]
        }
    }

    # spare_g01 into the gap between banks 1 and 2, halfway up the banks
    move_group spare_g01 [expr {([[dict get $banks 1] xMax] + [[dict get $banks 2] xMin]) / 2 - 10 * $dbu}] \
        [expr {[[dict get $banks 1] yMax] / 2}]
    # spare_g02's xor0 left to the legalizer
    [spare spare_g02_xor0] setPlacementStatus PLACED
    # spare_g03 without its delay cell
    odb::dbInst_destroy [spare spare_g03_dly0]
    # spare_g04's first inverter driving its first NAND gate
    set used [odb::dbNet_create $block spare_g04_used]
    reconnect [[spare spare_g04_inv0] findITerm Y] $used
    reconnect [[spare spare_g04_nand0] findITerm A] $used
    # spare_g05 into the halo of bank 0, 10 um above the bank
    move_group spare_g05 [expr {[[dict get $banks 0] xMin] + 100 * $dbu}] [expr {[[dict get $banks 0] yMax] + 10 * $dbu}]
    # spare_g06's tie cell with a free site on its east side
    set pad [spare spare_g06_pad1]
    lassign [$pad getLocation] pad_x pad_y
    $pad setPlacementStatus PLACED
    $pad setLocation [expr {$pad_x + 460}] $pad_y
    $pad setPlacementStatus FIRM
    puts "break_placed: spare groups 01 to 06 broken"
}

file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/5_place.odb
