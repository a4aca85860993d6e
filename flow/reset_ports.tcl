# Reset inputs: a strong receiver at each port and repeaters over the rows to its synchronizers

# core_rst_n, apb_rst_n and scan_mode are held only by the driver outside until their
# first cell, and the reset synchronizers and bypass muxes that they feed stand up to
# 1.3 mm from the ports. Left to repair, the way there is a few long wires, and where it
# crosses a bank (at two lanes) or a channel between banks (at one lane) no cell can
# stand. Each port gets a strong buffer on the row nearest to its pin and repeaters every
# RESET_INPUT_STEP along the shortest way over the rows to its loads. At one lane the
# port wires still cross the 440 um channels beside other port wires and the clock, so
# they run on met4 alone with 5 um kept free on either side. Neighbours 2.5 um off on
# met4 still put 22 fF onto scan_mode.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
create_ndr -name reset_port -spacing "$::env(RESET_PORT_LAYER) $::env(RESET_PORT_SPACING)"
create_ndr -name reset_input -spacing $::env(RESET_INPUT_SPACING)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Rows on a 10 um grid
set row_grid [expr {10 * $units}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set j [expr {[$row_box yMin] / $row_grid}]
    for {set i [expr {[$row_box xMin] / $row_grid}]} {$i <= [$row_box xMax] / $row_grid} {incr i} {
        set on_rows($i,$j) 1
    }
}

proc nearest_on_rows {i j} {
    for {set radius 0} {$radius < 100} {incr radius} {
        for {set di -$radius} {$di <= $radius} {incr di} {
            foreach dj [list [expr {$radius - abs($di)}] [expr {abs($di) - $radius}]] {
                if {[info exists ::on_rows([expr {$i + $di}],[expr {$j + $dj}])]} {
                    return [list [expr {$i + $di}] [expr {$j + $dj}]]
                }
            }
        }
    }
    error "no row within 1 mm of grid cell $i $j"
}

# Shortest way over the rows between two points, as grid cell centres in database units
proc row_path {from to} {
    lassign [nearest_on_rows {*}[lmap value $from {expr {int($value) / $::row_grid}}]] start_i start_j
    lassign [nearest_on_rows {*}[lmap value $to {expr {int($value) / $::row_grid}}]] end_i end_j
    set came($start_i,$start_j) ""
    set queue [list [list $start_i $start_j]]
    for {set head 0} {$head < [llength $queue] && ![info exists came($end_i,$end_j)]} {incr head} {
        lassign [lindex $queue $head] i j
        foreach {di dj} {1 0 -1 0 0 1 0 -1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {[info exists ::on_rows($key)] && ![info exists came($key)]} {
                set came($key) $i,$j
                lappend queue [split $key ,]
            }
        }
    }
    if {![info exists came($end_i,$end_j)]} {
        error "no way over the rows from $from to $to"
    }
    set path {}
    for {set key $end_i,$end_j} {$key ne ""} {set key $came($key)} {
        lassign [split $key ,] i j
        set centre [list [expr {($i + 0.5) * $::row_grid}] [expr {($j + 0.5) * $::row_grid}]]
        set path [linsert $path 0 $centre]
    }
    return $path
}

foreach port $::env(RESET_PORTS) {
    set port_net [$block findNet $port]

    # Buffers that placement grew behind the port go, so that the port reaches its loads.
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$port_net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} $master]} {
                remove_buffers [get_cells -of_objects [sta::find_pin [[$iterm getInst] getName]/A]]
                incr removed
                set found 1
                break
            }
        }
    }

    # Receiver
    set box [[$block findBTerm $port] getBBox]
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set x [expr {min(max([$box xCenter], [$row_box xMin]), [$row_box xMax])}]
        set y [$row_box yMin]
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set receiver_at [list $x $y]
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    set receiver [insert_buffer -net $port -buffer_cell $::env(RESET_PORT_BUFFER) \
        -location [lmap value $receiver_at {expr {double($value) / $units}}] \
        -buffer_name ${port}_receiver -net_name ${port}_received]

    # Repeaters
    set path [row_path $receiver_at [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]]
    set step [expr {round($::env(RESET_INPUT_STEP) * $units / $row_grid)}]
    set net [output_net $receiver]
    set kept [list $receiver]
    for {set along $step} {$along < [llength $path] - 1} {incr along $step} {
        assign_ndr -ndr reset_input -net [$net getName]
        set repeater [insert_buffer -net [$net getName] -buffer_cell $::env(RESET_INPUT_BUFFER) \
            -location [lmap value [lindex $path $along] {expr {double($value) / $units}}] \
            -buffer_name ${port}_repeater -net_name ${port}_repeated]
        set net [output_net $repeater]
        lappend kept $repeater
    }
    assign_ndr -ndr reset_input -net [$net getName]

    # Later repairs would take the repeaters out again and join their wires. A smaller
    # receiver gate also puts the long met4 run so far over the antenna ratio that the
    # antenna repair would put a weak repeater in front of it.
    foreach inst $kept {
        set_dont_touch [get_cells -of_objects [sta::find_pin [$inst getName]/A]]
    }
    assign_ndr -ndr reset_port -net $port
    set_net_routing -layers $::env(RESET_PORT_LAYER) [get_nets $port]
    set way [expr {([llength $path] - 1) * double($row_grid) / $units}]
    puts [format "reset ports: %s received %.0f um from its pin, %d loads %.0f um on over the rows\
        through %d repeaters, %d buffers of placement taken out" $port [expr {double($nearest) / $units}] \
        $loads $way [expr {[llength $kept] - 1}] $removed]
}
