# Scan chain description of the routed block, traced from each scan_in port to its scan_out port

read_db $::env(LAYOUT_DIR)/10_final.odb
set block [ord::get_db_block]

# Verilog names: the database escapes brackets, the netlist's escaped identifiers do not.
proc plain {name} {
    string map {\\[ [ \\] ]} $name
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Loads of a net, seen through the buffers, inverters and delay cells that repair put in,
# each with the number of inversions on the way
proc loads_through_buffers {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(bufbuf|bufinv|buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} \
                [[$inst getMaster] getName] -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet] \
                        [expr {$inversions + [string match *inv* $kind]}]]
                }
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list $bterm $inversions]
        }
    }
    return $found
}

# Source port of a net through buffers, inverters and clock gates, with the inversions on the way
proc source_port {net} {
    set inversions 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_\d+$} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(bufbuf|bufinv|buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master -> kind]} {
            if {[string match *inv* $kind]} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        } else {
            error "net [$net getName] is driven by [$driver getName] ($master), not traced further"
        }
    }
}

set chains {}
set total 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"
    if {[$block findBTerm $scan_out] eq "NULL"} {
        error "no port $scan_out for $scan_in"
    }
    set net [[$block findBTerm $scan_in] getNet]
    set cells {}
    set clock ""
    set enable ""
    while 1 {
        set next [lsearch -all -inline -regexp [lmap load [loads_through_buffers $net] {
            lassign $load object inversions
            expr {[string match *dbBTerm* $object] ? "port [$object getName] $inversions"
                : "pin [[$object getMTerm] getName] $inversions $object"}
        }] {^(port scan_out|pin SCD )}]
        if {[llength $next] != 1} {
            error "chain $index: net [$net getName] after [llength $cells] cells reaches [llength $next] scan inputs"
        }
        set next [lindex $next 0]
        if {[lindex $next 2] % 2} {
            error "chain $index: the scan path after [llength $cells] cells is inverted"
        }
        if {[lindex $next 0] eq "port"} {
            if {[lindex $next 1] ne $scan_out} {
                error "chain $index ends on [lindex $next 1], not $scan_out"
            }
            break
        }
        set inst [[lindex $next 3] getInst]
        lassign [source_port [[$inst findITerm CLK] getNet]] cell_clock inversions
        if {$inversions % 2} {
            error "chain $index: [$inst getName] is clocked on the falling edge of $cell_clock"
        }
        lassign [source_port [[$inst findITerm SCE] getNet]] cell_enable inversions
        if {$inversions % 2} {
            error "chain $index: scan enable of [$inst getName] is inverted"
        }
        if {$clock eq ""} {
            set clock $cell_clock
            set enable $cell_enable
        } elseif {$cell_clock ne $clock || $cell_enable ne $enable} {
            error "chain $index: [$inst getName] on $cell_clock and $cell_enable, the chain on $clock and $enable"
        }
        lappend cells [plain [$inst getName]]
        set net [[$inst findITerm Q] getNet]
    }
    lappend chains [list $index $clock $scan_in $scan_out $enable $cells]
    incr total [llength $cells]
    puts "scan_description: chain $index on $clock, [llength $cells] cells, $scan_in to $scan_out"
}

# Description
set stream [open $::env(SCAN_DESCRIPTION) w]
puts $stream "{"
puts $stream "  \"comment\": [json_string "Scan chains of $::env(DESIGN_NAME), traced on the routed database by scripts/scan_description.tcl"],"
puts $stream "  \"design\": [json_string $::env(DESIGN_NAME)],"
puts $stream "  \"scan_enable\": {\"port\": \"scan_en\", \"shift\": 1, \"capture\": 0},"
puts $stream "  \"constants\": {\"scan_mode\": 1, \"core_rst_n\": 1, \"apb_rst_n\": 1},"
puts $stream "  \"cell_pins\": {\"scan_in\": \"SCD\", \"scan_enable\": \"SCE\", \"scan_out\": \"Q\", \"clock\": \"CLK\"},"
puts $stream "  \"chains\": \["
set separator ","
foreach chain $chains {
    lassign $chain index clock scan_in scan_out enable cells
    if {$chain eq [lindex $chains end]} {
        set separator ""
    }
    puts $stream "    {"
    puts $stream "      \"name\": \"chain$index\","
    puts $stream "      \"clock\": [json_string $clock],"
    puts $stream "      \"edge\": \"rise\","
    puts $stream "      \"scan_in\": [json_string $scan_in],"
    puts $stream "      \"scan_out\": [json_string $scan_out],"
    puts $stream "      \"scan_enable\": [json_string $enable],"
    puts $stream "      \"length\": [llength $cells],"
    puts $stream "      \"cells\": \["
    puts $stream "        [join [lmap cell $cells {json_string $cell}] ",\n        "]"
    puts $stream "      \]"
    puts $stream "    }$separator"
}
puts $stream "  \]"
puts $stream "}"
close $stream
puts "scan_description: [llength $chains] chains, $total cells"
