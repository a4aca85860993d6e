# Placement: timing-driven global placement, design repair, legalization

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/4_scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# conb_1 next to some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routability
# The router keeps back part of each layer's tracks for itself. The placer sees the same
# reserve, and swells cells where the routes it foresees pass 90% of what is left, since
# the tile channel above banks 1 and 2 carries nearly all it can.
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}
# One-lane memory clock gating revision: room counted on either side of each cell, density
# limits over the tile channel's crossroads and the placer's seed, all for global placement
# alone. PLACE_KEEP_RESIZE_BELOW_OVERFLOW is a trial setting, empty for every grade.
set options {}
if {$::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) ne ""} {
    lappend options -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}
if {$::env(PLACE_SEED) ne ""} {
    lappend options -random_seed $::env(PLACE_SEED)
}
if {$::env(PLACE_KEEP_RESIZE_BELOW_OVERFLOW) ne ""} {
    lappend options -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE_BELOW_OVERFLOW)
}
set limits {}
foreach {x0 y0 x1 y1 percent} $::env(PLACE_DENSITY_LIMITS) {
    lappend limits [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $percent]
}
# Cell regions for global placement and the first legalization: a name, a list of
# instance name patterns and a box in um each, taken off with the lane region. A cell joins
# when its name matches a pattern of the list and none of those that start with '!'; macros
# never join.
proc region_member {patterns name} {
    set member 0
    foreach pattern $patterns {
        if {[string index $pattern 0] eq "!"} {
            if {[string match [string range $pattern 1 end] $name]} {
                return 0
            }
        } elseif {[string match $pattern $name]} {
            set member 1
        }
    }
    return $member
}
set cell_regions {}
foreach {name pattern x0 y0 x1 y1} $::env(PLACE_CELL_REGIONS) {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set members 0
    foreach inst [$block getInsts] {
        if {[region_member $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "place: region $name holds no cell"
    }
    puts "place: region $name holds $members cells"
    lappend cell_regions $region
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$options \
    -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTE_TARGET)
foreach limit $limits {
    odb::dbBlockage_destroy $limit
}

# Spare-cell groups, fixed before the first legalization
if {$::env(SPARE_GROUPS) ne ""} {
    source flow/spares.tcl
    puts "place: [place_spare_groups] spare groups fixed"
}

source flow/reset_ports.tcl

# The lane region, made with the chains, holds the lanes through global placement and a
# first legalization, and then goes before repair adds its buffers.
if {$::env(LANE_REGION) ne ""} {
    source flow/lane_region.tcl
    detailed_placement
    puts "place: [lane_cells_outside] lane cells outside the north arm"
    remove_lane_region
}
if {$cell_regions ne ""} {
    if {$::env(LANE_REGION) eq ""} {
        detailed_placement
    }
    foreach region $cell_regions {
        odb::dbRegion_destroy $region
    }
}

# Memory clock gates fixed at their macros' clock pins (memory clock gating revision)
if {$::env(MEMORY_GATES_AT_PINS) ne ""} {
    source flow/memory_gates.tcl
    puts "place: [place_memory_gates] memory gates fixed at their macros"
}

# Repair
# scan_en is held at 0 by case analysis in the functional SDC, which would leave its
# thousands of loads unbuffered: -case_ports has it buffered like any other net.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Legalization moves some cells far in the narrow rows between banks, so repair again
# on the legal places.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# irq_done through buffers only (low-power grade; the ECO stage does it again after its repair)
if {$::env(IRQ_BUFFERS_ONLY) ne ""} {
    source flow/irq_path.tcl
    if {[irq_buffers_only]} {
        detailed_placement
    }
}
check_placement -verbose

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "place: scan_en drives [llength [$scan_enable getITerms]] pins directly"

global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max > $::env(LAYOUT_DIR)/5_place_timing.rpt
report_worst_slack -min >> $::env(LAYOUT_DIR)/5_place_timing.rpt
report_tns >> $::env(LAYOUT_DIR)/5_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $::env(LAYOUT_DIR)/5_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(LAYOUT_DIR)/5_place_paths.rpt

write_db $::env(LAYOUT_DIR)/5_place.odb
write_def $::env(LAYOUT_DIR)/5_place.def
