# Reset port loads
# Each reset port may reach only the flip-flops of its synchronizers and their bypass
# multiplexers, which the RTL holds as kit cells (select scan_mode, the port on A1, the
# synchronizer's second flip-flop on A0). Anything else stops the flow.

set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_mode] getNet]

proc pin_net_name {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

set bypasses 0
foreach port {core_rst_n apb_rst_n} {
    set port_net [[$block findBTerm $port] getNet]
    set port_name [$port_net getName]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match {sky130_fd_sc_hd__dfrtp_*} $master] && $pin eq "RESET_B"} {
            continue
        }
        if {![string match {sky130_fd_sc_hd__mux2_[0-9]*} $master] || $pin ne "A1"} {
            error "reset_bypass_check: $port reaches [$inst getName] ($master, pin $pin) outside a synchronizer and its bypass"
        }
        if {[pin_net_name $inst S] ne [$scan_net getName]} {
            error "reset_bypass_check: [$inst getName] is not selected by scan_mode"
        }

        # A0 comes from a flip-flop that the same port resets
        set stage_net [[$inst findITerm A0] getNet]
        set stage_ok 0
        if {$stage_net ne "NULL"} {
            foreach driver [$stage_net getITerms] {
                set stage [$driver getInst]
                if {[$driver isOutputSignal] && [string match {sky130_fd_sc_hd__dfrtp_*} [[$stage getMaster] getName]]
                        && [pin_net_name $stage RESET_B] eq $port_name} {
                    set stage_ok 1
                }
            }
        }
        if {!$stage_ok} {
            error "reset_bypass_check: [$inst getName] does not pass a flip-flop reset by $port"
        }
        puts "reset_bypass_check: $port bypass [$inst getName] ($master)"
        incr bypasses
    }
}
puts "reset_bypass_check: $bypasses bypass cells, no other reset port load"
