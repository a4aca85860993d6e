# Reset bypass multiplexers
# In test mode each internal reset follows its port past its synchronizer. At two lanes
# synthesis built one such multiplexer as an AND-OR-invert with a redundant third term,
# port AND synchronizer output, so the port reached the reset tree around the
# synchronizer, a path that sign-off's crossing check rejects. Such a gate is rebuilt
# here as the inverting multiplexer that it stands for (mux2i, the cell synthesis chose
# for the other bypasses), with the same nets. Any other cell that reads a reset port,
# other than a synchronizer's flip-flop, stops the flow.

set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_mode] getNet]
set mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2i_1]

proc pin_net {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

proc inverter_input {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match {sky130_fd_sc_hd__*inv_*} [[$inst getMaster] getName]]} {
                return [pin_net $inst A]
            }
        }
    }
    return ""
}

set rebuilt 0
foreach port {core_rst_n apb_rst_n} {
    set port_net [[$block findBTerm $port] getNet]
    set port_name [$port_net getName]
    set readers {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sky130_fd_sc_hd__dfrtp_*} $master] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            continue
        }
        if {$inst ni $readers} {
            lappend readers $inst
        }
    }
    foreach inst $readers {
        set master [[$inst getMaster] getName]
        if {[string match {sky130_fd_sc_hd__mux2*} $master]} {
            continue
        }
        if {![string match {sky130_fd_sc_hd__a222oi_*} $master]} {
            error "reset_bypass: $port reaches [$inst getName] ($master) outside a synchronizer and its bypass"
        }
        # The three terms: scan_mode and port, the inverted select and the synchronizer
        # output, and the redundant port and synchronizer output
        set terms [list [list [pin_net $inst A1] [pin_net $inst A2]] [list [pin_net $inst B1] [pin_net $inst B2]] \
            [list [pin_net $inst C1] [pin_net $inst C2]]]
        set select_term ""
        set redundant_term ""
        set stage_term ""
        foreach term $terms {
            if {[$scan_net getName] in $term && $port_name in $term} {
                set select_term $term
            } elseif {$port_name in $term} {
                set redundant_term $term
            } else {
                set stage_term $term
            }
        }
        if {$select_term eq "" || $redundant_term eq "" || $stage_term eq ""} {
            error "reset_bypass: [$inst getName] is not a bypass multiplexer of $port"
        }
        set stage_net [lsearch -inline -not -exact $redundant_term $port_name]
        set inverted [lsearch -inline -not -exact $stage_term $stage_net]
        if {$stage_net ni $stage_term || [inverter_input $inverted] ne [$scan_net getName]} {
            error "reset_bypass: [$inst getName] is not a bypass multiplexer of $port"
        }
        set output [pin_net $inst Y]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set mux [odb::dbInst_create $block $mux_master $name]
        foreach {pin net} [list A0 $stage_net A1 $port_name S [$scan_net getName] Y $output] {
            [$mux findITerm $pin] connect [$block findNet $net]
        }
        puts "reset_bypass: $name rebuilt as mux2i_1 (select scan_mode, $port over $stage_net)"
        incr rebuilt

        # The select's inverter goes too if nothing else reads it
        set inverted_net [$block findNet $inverted]
        if {[llength [$inverted_net getITerms]] == 1} {
            set inverter [[lindex [$inverted_net getITerms] 0] getInst]
            puts "reset_bypass: [$inverter getName] no longer read, removed"
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $inverted_net
        }
    }
}
puts "reset_bypass: $rebuilt gates rebuilt"
