# Floorplan: L-shaped outline, macro rows, notch keep-out, taps and pins

set_thread_count $::env(THREADS)

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(RESET_BYPASS_SCRIPT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

proc to_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step {origin 0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# True when an SRAM top edge sits 0.8 to 1.5 um above a multiple of 6.9 um
proc good_sram_top {top} {
    set above [expr {fmod($top, $::env(SRAM_TOP_GRID))}]
    return [expr {$above >= $::env(SRAM_TOP_LOW) && $above <= $::env(SRAM_TOP_HIGH)}]
}

# Macros by master name and instance path
set banks {}
set flag_macro ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(BANK_MASTER)} {
        if {![regexp {bank(\d+)} [$inst getName] -> index]} {
            error "bank macro [$inst getName] has no bank index in its path"
        }
        dict set banks $index $inst
    } elseif {$master eq $::env(FLAG_MASTER)} {
        if {$flag_macro ne ""} {
            error "more than one $::env(FLAG_MASTER) instance"
        }
        set flag_macro $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $flag_macro eq ""} {
    error "expected banks 0 to 7 and one flag macro, found banks [dict keys $banks] and flag '$flag_macro'"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [to_um [$bank_master getWidth]]
set bank_height [to_um [$bank_master getHeight]]
set flag_width [to_um [[$flag_macro getMaster] getWidth]]
set flag_height [to_um [[$flag_macro getMaster] getHeight]]

# Outline
# The L covers the macros, a full halo ring around each, and the cells at the target
# utilization. Its bounding box has the given aspect ratio less the north-east notch.
set macro_area 0.0
set halo_area 0.0
foreach {width height} [list {*}[lrepeat 8 $bank_width $bank_height] $flag_width $flag_height] {
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
}
set cell_room [expr {$::env(SYNTH_CELL_AREA) / ($::env(CORE_UTILIZATION) / 100.0)}]
set l_area [expr {$macro_area + $halo_area + $cell_room}]
set box_share [expr {1.0 - $::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
set target_height [expr {sqrt($l_area / ($::env(ASPECT_RATIO) * $box_share))}]
set target_width [expr {$::env(ASPECT_RATIO) * $target_height}]

set core_sites [expr {int(round(($target_width - 2 * $margin) / $site_width))}]
set die_width [expr {$core_sites * $site_width + 2 * $margin}]

# Rows start on a whole row pitch from the die corner. The south banks sit flush on the
# core bottom, so it is the first such height at or above the margin that puts their top
# edges on the SRAM grid. The core top, where bank 7 and the flag macro sit flush, is
# the row count nearest the target that does the same.
set core_bottom [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
while {![good_sram_top [expr {$core_bottom + $bank_height}]]} {
    set core_bottom [expr {$core_bottom + $row_height}]
}
set ideal_rows [expr {int(round(($target_height - $core_bottom - $margin) / $row_height))}]
set core_rows -1
for {set step 0} {$step < 20 && $core_rows < 0} {incr step} {
    foreach rows [list [expr {$ideal_rows + $step}] [expr {$ideal_rows - $step}]] {
        if {[good_sram_top [expr {$core_bottom + $rows * $row_height}]]} {
            set core_rows $rows
            break
        }
    }
}
if {$core_rows < 0} {
    error "no row count near $ideal_rows puts the core top on the SRAM grid"
}
set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_height [expr {$core_top + $margin}]

# The notch is snapped outwards to the site and row grid, so rows end on its edge.
set notch_left [snap_down [expr {$die_width * (1.0 - $::env(NOTCH_WIDTH))}] $site_width $core_left]
set notch_bottom [snap_down [expr {$die_height * (1.0 - $::env(NOTCH_HEIGHT))}] $row_height $core_bottom]

puts [format "outline: macros %.0f um2, halos %.0f um2, cells %.0f um2, L %.0f um2" \
    $macro_area $halo_area $cell_room $l_area]
puts [format "outline: die %.2f x %.2f um, notch from x %.2f y %.2f (%.2f x %.2f um), L area %.0f um2" \
    $die_width $die_height $notch_left $notch_bottom [expr {$die_width - $notch_left}] \
    [expr {$die_height - $notch_bottom}] \
    [expr {$die_width * $die_height - ($die_width - $notch_left) * ($die_height - $notch_bottom)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Macro rows
# Banks 0 to 3 span the south edge, flush at both ends, mirrored so that port 0 (the
# bottom edge in the LEF) faces north into the tile channel. Banks 4 to 6 stand over
# banks 1 to 3 under the notch, port 0 facing south. With three banks in the north row,
# bank 7 and the flag macro sit on the north edge of the west arm, port 0 facing south.
# With four, bank 7 closes the north row over bank 0, and the flag macro alone stands in
# the north-west corner, so that the north arm is left whole to the lanes.
set core_width [expr {$core_right - $core_left}]
set spread [expr {($core_width - $bank_width) / 3.0}]
if {$spread - $bank_width < $::env(BANK_CHANNEL_MIN)} {
    error [format "south bank channels of %.1f um are under %s um" [expr {$spread - $bank_width}] $::env(BANK_CHANNEL_MIN)]
}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap_down [expr {$core_left + $column * $spread}] $site_width $core_left]
}
lset column_x 3 [expr {$core_right - $bank_width}]

# Their top edge is the highest under the notch that suits the SRAM grid. It need not
# sit on a row boundary, since the halo cuts the rows around it anyway.
set grid $::env(SRAM_TOP_GRID)
set north_top [expr {floor($notch_bottom / $grid) * $grid + ($::env(SRAM_TOP_LOW) + $::env(SRAM_TOP_HIGH)) / 2}]
if {$north_top > $notch_bottom} {
    set north_top [expr {$north_top - $grid}]
}
set north_bottom [expr {round(($north_top - $bank_height) * 1000) / 1000.0}]
set channel_height [expr {$north_bottom - $core_bottom - $bank_height}]
if {$channel_height < 2 * $halo + 60} {
    error [format "tile channel of %.1f um is too low" $channel_height]
}

if {$::env(NORTH_ROW_BANKS) == 4} {
    set flag_left $core_left
    set bank7_place [list [lindex $column_x 0] $north_bottom]
} elseif {$::env(NORTH_ROW_BANKS) == 3} {
    set flag_left [snap_down [expr {$core_left + $bank_width + $::env(BANK_CHANNEL_MIN) + $site_width - 1e-3}] \
        $site_width $core_left]
    set bank7_place [list $core_left [expr {$core_top - $bank_height}]]
} else {
    error "NORTH_ROW_BANKS is 3 or 4, not $::env(NORTH_ROW_BANKS)"
}
if {$flag_left + $flag_width + $halo > $notch_left} {
    error "the flag macro reaches the notch"
}

set placements [list \
    0 [lindex $column_x 0] $core_bottom MX \
    1 [lindex $column_x 1] $core_bottom MX \
    2 [lindex $column_x 2] $core_bottom MX \
    3 [lindex $column_x 3] $core_bottom MX \
    4 [lindex $column_x 1] $north_bottom R0 \
    5 [lindex $column_x 2] $north_bottom R0 \
    6 [lindex $column_x 3] $north_bottom R0 \
    7 {*}$bank7_place R0]
foreach {index x y orient} $placements {
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
place_macro -macro_name [$flag_macro getName] -location [list $flag_left [expr {$core_top - $flag_height}]] \
    -orientation R0 -exact
$flag_macro setPlacementStatus FIRM

foreach inst [list {*}[dict values $banks] $flag_macro] {
    set box [$inst getBBox]
    puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    if {![good_sram_top [to_um [$box yMax]]]} {
        error "[$inst getName] top edge is off the SRAM grid"
    }
}

# Notch keep-out
# Rows in the notch are cut back to its west edge, and every layer gets a blockage there.
# So is the row just under the notch: its top rail lies on the notch's edge, where the
# grid does not reach, and at two lanes its cells in gap 5|6 were left without ground.
set notch_box [list [expr {round($notch_left * $dbu)}] [expr {round($notch_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set row_pitch [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] + $row_pitch < [lindex $notch_box 1]} {
        continue
    }
    set sites [expr {int(([lindex $notch_box 0] - [lindex $origin 0]) / [$row getSpacing])}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch_box
    }
}

# Taps
# Rows within a halo of a macro are cut, and slivers too narrow for a tap are dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Pins
# AXI on the west edge at the west end of the tile channel. Everything else on the south
# edge, in the channels between the south banks.
# With four banks in the north row the pins take the whole mouth of the channel, 5 um
# clear of the banks, since the 242 of them need 329 um at every second track.
if {$::env(NORTH_ROW_BANKS) == 4} {
    set axi_low [expr {$core_bottom + $bank_height + 5}]
    set axi_high [expr {$north_bottom - 5}]
} else {
    set axi_low [expr {$core_bottom + $bank_height + 10}]
    set axi_high [expr {$axi_low + 600}]
}
set_io_pin_constraint -pin_names [get_ports m_axi_*] -region left:$axi_low-$axi_high

proc gap_region {left_x right_x} {
    return [format "bottom:%.2f-%.2f" [expr {$left_x + 5}] [expr {$right_x - 5}]]
}
set bank_right [lmap x $column_x {expr {$x + $bank_width}}]
set gap_a [gap_region [lindex $bank_right 0] [lindex $column_x 1]]
set gap_b [gap_region [lindex $bank_right 1] [lindex $column_x 2]]
set gap_c [gap_region [lindex $bank_right 2] [lindex $column_x 3]]
set_io_pin_constraint -pin_names [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_clk apb_rst_n}] \
    -region $gap_a
set_io_pin_constraint -pin_names [get_ports {apb_prdata* apb_pready apb_pslverr irq_done core_clk core_rst_n}] \
    -region $gap_b
set_io_pin_constraint -pin_names [get_ports {scan_en scan_mode scan_in* scan_out*}] -region $gap_c

# A grade that stands in for another at the top takes that grade's pin shapes from its
# floorplan, since the pin placer orders pins by the netlist it sees.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set stream [open $def_file]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $def_file"
    }
    set copied 0
    foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
        if {![string match "*+ USE SIGNAL*" $entry]} {
            continue
        }
        if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
                $entry -> name layer x1 y1 x2 y2 x y]} {
            error "pin entry not understood in $def_file: [string range $entry 0 80]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$def_file has pin $name, which this netlist lacks"
        }
        foreach old_pin [$bterm getBPins] {
            odb::dbBPin_destroy $old_pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            error "pin [$bterm getName] has no shape in $def_file"
        }
    }
    puts "floorplan: $copied pin shapes copied from $def_file"
}

if {$::env(PIN_PLACEMENT_DEF) ne ""} {
    copy_pins $::env(PIN_PLACEMENT_DEF)
} else {
    place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) \
        -exclude [format "top:%.2f-%.2f" $notch_left $die_width] \
        -exclude [format "right:%.2f-%.2f" $notch_bottom $die_height]
}

# Outline figures for the run record and the floorplan check
set figures [open $::env(LAYOUT_DIR)/floorplan.env w]
foreach {key value} [list \
    die_width $die_width die_height $die_height notch_left $notch_left notch_bottom $notch_bottom \
    macro_area $macro_area halo_area $halo_area cell_room $cell_room l_area $l_area \
    channel_height $channel_height] {
    puts $figures [format "%s %.3f" $key $value]
}
close $figures

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
