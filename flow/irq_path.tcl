# irq_done from its flip-flop through buffers only (specification, section ECO 1)
#
# Placement's repair may drive the port's route with inverter pairs. Each inverter on the
# way back from the port to u_regs.irq_q gives way to a buffer of the same drive where it
# stands, and the nets before the last cell keep their cells from here on.

proc irq_buffers_only {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set net [[$block findBTerm irq_done] getNet]
    set replaced 0
    set path {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "irq_done's route has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?df} $master]} {
            break
        }
        set input [$inst findITerm A]
        if {![regexp {__(buf|inv|clkbuf|clkinv)_(\d+)$} $master -> kind size] || $input eq "NULL"} {
            error "irq_done passes through [$inst getName] ($master)"
        }
        set from [$input getNet]
        if {[string match *inv $kind]} {
            set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_$size] "[$inst getName]_buffer"]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            $input disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            [$buffer findITerm A] connect $from
            [$buffer findITerm X] connect $net
            incr replaced
        }
        lappend path $from
        set net $from
    }
    foreach net $path {
        $net setDoNotTouch 1
    }
    puts "irq path: $replaced inverters replaced by buffers, [llength $path] nets kept"
    return $replaced
}
