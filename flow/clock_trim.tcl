# Skew trim passes on a built clock tree at the slow corner

# The clock's tree for a trim pass: each tree cell's clock input, the tree cells it drives
# and the sinks it drives itself, by instance name, from the port down, with each sink's
# arrival. Antenna diodes are left out. Arrivals and slews here are the latest over the
# loaded corners, which are those of the slow one.
proc trim_tree {clock} {
    global trim_input trim_children trim_sinks trim_arrival
    array unset trim_input
    array unset trim_children
    array unset trim_sinks
    array unset trim_arrival
    set roots {}
    set pending [list [list [[[ord::get_db_block] findBTerm $clock] getNet] ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parent
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match *__diode_* $master]} {
                continue
            }
            set name [$inst getName]
            set pin_name "$name/[[$pin getMTerm] getName]"
            if {[regexp {__(clkbuf|clkinv)_[0-9]+$} $master]
                    || ([regexp {__sdlclkp_[0-9]+$} $master] && [[$pin getMTerm] getName] eq "CLK")} {
                set trim_input($name) $pin_name
                set trim_children($name) {}
                set trim_sinks($name) {}
                if {$parent eq ""} {
                    lappend roots $name
                } else {
                    lappend trim_children($parent) $name
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $name]
                    }
                }
                continue
            }
            if {$parent eq ""} {
                continue
            }
            lappend trim_sinks($parent) $pin_name
            set trim_arrival($pin_name) [get_property [get_pins $pin_name] arrival_max_rise]
        }
    }
    return $roots
}

# Sink pins below a tree cell
proc subtree_sinks {name} {
    global trim_children trim_sinks
    set pins $trim_sinks($name)
    foreach child $trim_children($name) {
        lappend pins {*}[subtree_sinks $child]
    }
    return $pins
}

# The window of the given width that holds the most sinks
proc clock_window {arrivals width} {
    set sorted [lsort -real $arrivals]
    set count [llength $sorted]
    set best 0
    set low [lindex $sorted 0]
    set last 0
    for {set first 0} {$first < $count} {incr first} {
        while {$last < $count - 1 && [lindex $sorted [expr {$last + 1}]] <= [lindex $sorted $first] + $width} {
            incr last
        }
        if {$last - $first + 1 > $best} {
            set best [expr {$last - $first + 1}]
            set low [lindex $sorted $first]
        }
    }
    return [list $low [expr {$low + $width}]]
}

proc clock_spread {clock} {
    global trim_arrival
    trim_tree $clock
    set arrivals [lmap {pin arrival} [array get trim_arrival] {set arrival}]
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# One size up or down within a clock cell's family, or none
proc clock_cell_step {master step} {
    if {![regexp {^(.*__(clkbuf|clkinv|sdlclkp))_([0-9]+)$} $master -> stem family size]} {
        return ""
    }
    set sizes [expr {$family eq "sdlclkp" ? {1 2 4} : {1 2 4 8 16}}]
    set index [expr {[lsearch $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return ""
    }
    return ${stem}_[lindex $sizes $index]
}

# A tree cell keeps its dont_touch mark through a change of size.
proc resize_clock_cell {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $held
}

# Earliest and latest arrival and the worst slew over some sink pins, as the timer has
# them now
proc sink_figures {pins} {
    set arrivals {}
    set slews {}
    foreach name $pins {
        set pin [get_pins $name]
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}

proc pin_arrival {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc pin_slew {name} {
    return [get_property [get_pins $name] slew_max]
}

# A clock buffer in front of a tree cell's clock input, and its removal
proc buffer_clock_input {inst input_name master stage} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set input [$inst findITerm [file tail $input_name]]
    set net [$input getNet]
    set held [$net isDoNotTouch]
    set inst_held [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $input_name] \
        -location [lmap value [$inst getLocation] {expr {$value / double($units)}}] \
        -buffer_name clktrim_$stage -net_name clktrim_$stage]
    set buffer [$block findInst [get_full_name $buffer]]
    $net setDoNotTouch $held
    $inst setDoNotTouch $inst_held
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    return $buffer
}

proc unbuffer_clock_input {buffer inst input_name} {
    set old [[$buffer findITerm A] getNet]
    set new [[$buffer findITerm X] getNet]
    set input [$inst findITerm [file tail $input_name]]
    set held [$inst isDoNotTouch]
    set old_held [$old isDoNotTouch]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $new setDoNotTouch 0
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new
    $inst setDoNotTouch $held
    $old setDoNotTouch $old_held
}

# Trim pass
# The tree is walked from the port down. A cell whose sinks all lie in the window, within
# the slew limit, is left alone, and so is what lies below it. A cell with late sinks and
# none early gets one size stronger. A cell with early sinks and none late gets one size
# weaker, or a clock buffer in front of its input. Each step is timed at once and taken
# back unless its sinks gain at least 3 ps, land inside the window and keep the slew limit
# (or their own slew, where that was over it). A stronger cell also loads the net above it
# more, which makes every sibling later, so its input may lose at most half of what its
# sinks gain (5 ps at least), and a weaker one must keep its own output slew within twice
# the limit. Where no step is taken, the cells below are tried. A cell whose own sinks are
# over the slew limit is made stronger in any case, and never weaker again, unless its
# input then comes later than a given slip allows. The window holds the most sinks, or it
# ends at a given top. Returns the cells it added or changed.
proc trim_clock_pass {clock width max_slew stage {top ""} {slew_slip ""}} {
    global trim_input trim_children trim_sinks trim_arrival clock_trim_held
    if {![info exists clock_trim_held]} {
        set clock_trim_held [dict create]
    }
    set block [ord::get_db_block]
    set queue [trim_tree $clock]
    set arrivals [lmap {pin arrival} [array get trim_arrival] {set arrival}]
    lassign [clock_window $arrivals $width] low high
    if {$top ne ""} {
        set high $top
        set low [expr {$top - $width}]
    }
    set buffer_delay $::env(CLOCK_TRIM_BUFFER_DELAY)
    set slew_tolerance [expr {$::env(CLOCK_TRIM_SLEW_TOLERANCE) ne "" ? $::env(CLOCK_TRIM_SLEW_TOLERANCE) : 0.0}]
    set changed {}
    set counts [dict create faster 0 buffered 0 slower 0 undone 0]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set pins [subtree_sinks $name]
        if {![llength $pins]} {
            continue
        }
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        lassign [sink_figures $pins] earliest latest slew
        set own_slew 0.0
        if {[llength $trim_sinks($name)]} {
            set own_slew [lindex [sink_figures $trim_sinks($name)] 2]
        }
        set slew_limit [expr {max($max_slew, $slew) + $slew_tolerance}]
        set taken 0

        if {($latest > $high && $earliest > $low) || $own_slew > $max_slew} {
            set stronger [clock_cell_step $master 1]
            if {$stronger ne ""} {
                set input [pin_arrival $trim_input($name)]
                resize_clock_cell $inst $stronger
                lassign [sink_figures $pins] now_earliest now_latest now_slew
                set gain [expr {$latest - $now_latest}]
                set slip [expr {[pin_arrival $trim_input($name)] - $input}]
                if {$own_slew > $max_slew && $now_slew < $slew
                        && ($slew_slip eq "" || $slip <= $slew_slip)} {
                    dict set clock_trim_held $name 1
                    set taken 1
                } elseif {$gain >= 0.003 && $now_earliest >= $low - 0.005 && $slip <= max(0.005, $gain / 2)} {
                    set taken 1
                }
                if {$taken} {
                    lappend changed $inst
                    dict incr counts faster
                } else {
                    resize_clock_cell $inst $master
                    dict incr counts undone
                }
            }
        } elseif {$earliest < $low && $latest <= $high} {
            set weaker [clock_cell_step $master -1]
            if {$weaker ne "" && ![dict exists $clock_trim_held $name]} {
                resize_clock_cell $inst $weaker
                lassign [sink_figures $pins] now_earliest now_latest now_slew
                set output [expr {[regexp {sdlclkp} $weaker] ? "GCLK" : ([regexp {clkinv} $weaker] ? "Y" : "X")}]
                if {$now_earliest >= $earliest + 0.003 && $now_latest <= $high && $now_slew <= $slew_limit
                        && [pin_slew $name/$output] <= 2 * $max_slew} {
                    set taken 1
                    lappend changed $inst
                    dict incr counts slower
                } else {
                    resize_clock_cell $inst $master
                    dict incr counts undone
                }
            }
            if {!$taken && $latest + $buffer_delay <= $high} {
                # The smallest buffer that lands every sink inside the window
                foreach size {1 2 4 8} {
                    set buffer [buffer_clock_input $inst $trim_input($name) sky130_fd_sc_hd__clkbuf_$size $stage]
                    lassign [sink_figures $pins] now_earliest now_latest now_slew
                    if {$now_earliest >= $earliest + 0.003 && $now_latest <= $high - 0.02 && $now_slew <= $slew_limit
                            && [pin_slew $trim_input($name)] <= 2 * $max_slew} {
                        set taken 1
                        lappend changed $buffer
                        dict incr counts buffered
                        break
                    }
                    unbuffer_clock_input $buffer $inst $trim_input($name)
                }
                if {!$taken} {
                    dict incr counts undone
                }
            }
        }
        if {!$taken} {
            lappend queue {*}$trim_children($name)
        }
    }
    puts [format "%s: %s window %.3f to %.3f ns, spread %.3f to %.3f ns: %d cells stronger, %d cells behind a new buffer, %d cells weaker, %d more tried and taken back" \
        $stage $clock $low $high [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [dict get $counts faster] [dict get $counts buffered] [dict get $counts slower] [dict get $counts undone]]
    return [lsort -unique $changed]
}

# Slew guard
# A tree cell whose own sinks slew past sink_limit, or whose tree cells below slew past
# tree_limit at their clock inputs, is made stronger, step by step, up to the largest
# size, whatever it delays the net above it. Returns the cells changed.
proc strengthen_slow_leaves {clock sink_limit tree_limit} {
    global trim_input trim_children trim_sinks
    set block [ord::get_db_block]
    set changed {}
    trim_tree $clock
    foreach name [lsort [array names trim_input]] {
        set inst [$block findInst $name]
        set inputs [lmap child $trim_children($name) {set trim_input($child)}]
        while {([llength $trim_sinks($name)] && [lindex [sink_figures $trim_sinks($name)] 2] > $sink_limit)
                || ([llength $inputs] && [lindex [sink_figures $inputs] 2] > $tree_limit)} {
            set stronger [clock_cell_step [[$inst getMaster] getName] 1]
            if {$stronger eq ""} {
                break
            }
            resize_clock_cell $inst $stronger
            if {[lsearch -exact $changed $inst] < 0} {
                lappend changed $inst
            }
        }
    }
    return $changed
}

# Slow nets split in two
# A tree cell of the largest size cannot be made stronger, so where it drives leaf cells
# alone and its net still slews past the limit at them, it gets a copy beside it and the
# leaves are shared between the two by location (halves along the longer side of their
# box). Both stay where the cell was, so the net above gains one input and no wire. An
# inverter's copy keeps the branch's polarity. Returns the copies.
proc split_clock_nets {clock max_slew} {
    global trim_input trim_children trim_sinks
    set block [ord::get_db_block]
    set copies {}
    trim_tree $clock
    foreach name [lsort [array names trim_input]] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {__(clkbuf|clkinv)_[0-9]+$} $master] || [clock_cell_step $master 1] ne ""} {
            continue
        }
        set output [$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]]
        set net [$output getNet]
        set loads {}
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal] && ![string match *__diode_* [[[$pin getInst] getMaster] getName]]} {
                lappend loads $pin
            }
        }
        if {[llength $loads] < 4 || [llength $trim_sinks($name)]} {
            continue
        }
        set leaves 1
        foreach child $trim_children($name) {
            if {[llength $trim_children($child)] || ![llength $trim_sinks($child)]} {
                set leaves 0
            }
        }
        if {!$leaves} {
            continue
        }

        # A clock gate keeps its one load. The gate is far weaker than the clkinv_16 after
        # it: on the revision's netlist the inverter behind row 3's syndrome gate was
        # copied four times over three passes, and the gate's output then slewed 0.97 ns
        # at ss, which made its 512 registers the latest.
        set above ""
        foreach pin [[[$inst findITerm A] getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set above [[[$pin getInst] getMaster] getName]
            }
        }
        if {![regexp {__(clkbuf|clkinv)_[0-9]+$} $above]} {
            continue
        }
        set names [lmap pin $loads {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]
        set slew [lindex [sink_figures $names] 2]
        if {$slew <= $max_slew} {
            continue
        }

        set points [lmap pin $loads {concat $pin {*}[[$pin getInst] getLocation]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $index $points]
        set half [expr {[llength $points] / 2}]
        set second [lrange $points $half end]

        # a net split in an earlier pass may be split again
        set suffix _split
        for {set count 2} {[$block findInst $name$suffix] ne "NULL" || [$block findNet [$net getName]$suffix] ne "NULL"} {incr count} {
            set suffix _split$count
        }
        set copy [odb::dbInst_create $block [$inst getMaster] $name$suffix]
        set copy_net [odb::dbNet_create $block [$net getName]$suffix]
        $copy_net setSigType [$net getSigType]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        foreach point $second {
            set pin [lindex $point 0]
            $pin disconnect
            $pin connect $copy_net
        }
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend copies $copy
        puts [format "split: %s (%s) with %d loads at %.3f ns slew, half to %s" $name \
            [string map {sky130_fd_sc_hd__ {}} $master] [llength $loads] $slew [$copy getName]]
    }
    return $copies
}
