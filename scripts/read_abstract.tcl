# Read the LEF abstract back with the router's own reader and compare its pins with the routed database

proc fail_now {message} {
    puts "read_abstract: FAIL $message"
    exit 1
}

read_db $::env(LAYOUT_DIR)/10_final.odb
set block [ord::get_db_block]
if {[catch {read_lef $::env(ABSTRACT_LEF)} error]} {
    fail_now "read_lef stopped: $error"
}
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    fail_now "no macro $::env(DESIGN_NAME) in $::env(ABSTRACT_LEF)"
}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail_now "SIZE [$master getWidth] x [$master getHeight] is not the die [$die dx] x [$die dy] (database units)"
}

proc shapes {boxes} {
    lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

set faults 0
foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
        puts "read_abstract: pin [$bterm getName] is missing"
        incr faults
        continue
    }
    set built [shapes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
    set read [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
    if {$built ne $read} {
        puts "read_abstract: pin [$bterm getName] has shapes $read, the layout $built"
        incr faults
    }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    puts "read_abstract: [llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
    incr faults
}
set obstructions [llength [$master getObstructions]]
if {$faults} {
    fail_now "$faults pin faults"
}
puts "read_abstract: [llength [$master getMTerms]] pins as in the layout, $obstructions obstruction shapes"
puts "read_abstract: PASS"
