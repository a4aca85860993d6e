# Copy of the placed design with one floorplan fault, for the checks' failing runs

source scripts/notch.tcl
read_db $::env(LAYOUT_DIR)/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch [notch_box $block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER) && [regexp {bank(\d+)} [$inst getName] -> index]} {
        dict set banks $index $inst
    }
}

# The westmost bank of the north row that lies under the notch
set corner_index ""
foreach index {4 5 6} {
    set box [[dict get $banks $index] getBBox]
    if {[$box xMax] > [$notch xMin] && [$box xMin] < [$notch xMax]} {
        set corner_index $index
        break
    }
}
if {$corner_index eq ""} {
    error "no bank of the north row lies under the notch"
}
set corner_bank [dict get $banks $corner_index]
set box [$corner_bank getBBox]
lassign [$corner_bank getLocation] x y
$corner_bank setPlacementStatus PLACED

switch $::env(FAULT) {
    bank_in_notch {
        # Whole SRAM grid steps, so that the top edge stays on the grid and only the notch
        # check can see the fault
        set grid [expr {round($::env(SRAM_TOP_GRID) * $dbu)}]
        set steps [expr {([$notch yMin] - [$box yMax]) / $grid + 1}]
        $corner_bank setLocation $x [expr {$y + $steps * $grid}]
    }
    narrow_gap {
        # The north row packed west with 2 um gaps: its westmost bank stays and each bank
        # east of it moves to 2 um from its neighbour, so the east end falls under the notch
        set row {}
        foreach index {4 5 6 7} {
            set bank_box [[dict get $banks $index] getBBox]
            if {[$bank_box yMin] < [$notch yMin]} {
                lappend row [list $index [$bank_box xMin]]
            }
        }
        set row [lmap entry [lsort -integer -index 1 $row] {lindex $entry 0}]
        set edge [[[dict get $banks [lindex $row 0]] getBBox] xMax]
        foreach index [lrange $row 1 end] {
            set bank [dict get $banks $index]
            lassign [$bank getLocation] bank_x bank_y
            $bank setPlacementStatus PLACED
            $bank setLocation [expr {$bank_x - ([[$bank getBBox] xMin] - $edge) + 2 * $dbu}] $bank_y
            $bank setPlacementStatus FIRM
            set edge [[$bank getBBox] xMax]
        }
    }
    notch_raised {
        # Blockage and obstructions move up a row, the floorplan's figures stay
        set raise [[[lindex [$block getRows] 0] getSite] getHeight]
        set bounds [list [$notch xMin] [expr {[$notch yMin] + $raise}] [$notch xMax] [$notch yMax]]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMax] == [lindex $bounds 2] && [$box yMax] == [lindex $bounds 3]} {
                odb::dbBlockage_destroy $blockage
                odb::dbBlockage_create $block {*}$bounds
            }
        }
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMax] == [lindex $bounds 2] && [$box yMax] == [lindex $bounds 3]} {
                set layer [$box getTechLayer]
                odb::dbObstruction_destroy $obstruction
                odb::dbObstruction_create $block $layer {*}$bounds
            }
        }
    }
    flops_off_chains {
        # Three flops off the chains: an unused spare flop clocked by core_clk, another that
        # has lost its spare name, and a flop of a chain that the next one's scan input passes by
        proc reconnect {iterm net} {
            foreach held [list [$iterm getNet] $net] {
                $held setDoNotTouch 0
            }
            $iterm disconnect
            $iterm connect $net
        }
        reconnect [[$block findInst spare_g00_ff0] findITerm CLK] [[$block findBTerm core_clk] getNet]
        [$block findInst spare_g01_ff1] rename kept_g01_ff1
        set passed ""
        foreach inst [$block getInsts] {
            set scan_in [$inst findITerm SCD]
            if {$scan_in eq "NULL" || [string match spare_* [$inst getName]]} {
                continue
            }
            set from [[$scan_in getNet] getFirstOutput]
            if {$from eq "NULL" || [[$from getMTerm] getName] ne "Q"} {
                continue
            }
            set output [[$inst findITerm Q] getNet]
            set next [lmap iterm [$output getITerms] {
                expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
            }]
            if {[llength $next] == 1} {
                set passed $inst
                break
            }
        }
        if {$passed eq ""} {
            error "no flop between two flops of a chain"
        }
        reconnect [lindex $next 0] [$scan_in getNet]
        reconnect $scan_in $output
        puts "break_floorplan: [$passed getName] taken off its chain"
    }
    default {
        error "FAULT is bank_in_notch, narrow_gap, notch_raised or flops_off_chains, not $::env(FAULT)"
    }
}

$corner_bank setPlacementStatus FIRM

file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/5_place.odb
write_def $::env(BAD_DIR)/5_place.def
