# Liberty view of the block at one corner, alone in its session: with several corners
# loaded, every view would get the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/10_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# The router's own timer settings, so that every arc is timed as the flat netlist is at sign-off
source $::env(VIEW_TIMER_SETTINGS)

set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Slews behind case analysis
# The loads of a gate whose arcs case analysis disables keep the slews that they have without
# the case settings. OpenSTA's flat timing still lets such arcs (A1 and S of a scan bypass
# multiplexer) set the slew at the gate's output, while the router's timer leaves them out.
proc load_slews {loads} {
    lmap pin [dict values $loads] {
        lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            get_property $pin $property
        }
    }
}

with_output_to_variable disabled report_disabled_edges
set loads {}
foreach line [split $disabled \n] {
    lassign [regexp -all -inline {\S+} $line] instance from to reason
    if {$reason ne "constant" || [string first / $instance] >= 0} continue
    set output [sta::find_pin $instance/$to]
    if {$output eq "" || [sta::pin_sim_logic_value $output] ne "X" || [sta::is_clock $output]} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        dict set loads [get_full_name $load] $load
    }
}
set case_slews [load_slews $loads]

set case_ports {}
foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value ne "X"} {
        dict set case_ports $port $value
        unset_case_analysis $port
    }
}
set open_slews [load_slews $loads]
dict for {port value} $case_ports {
    set_case_analysis $value $port
}

set held 0
foreach pin [dict values $loads] before $case_slews after $open_slews {
    if {$before eq $after} continue
    foreach slew $after edge {{-rise -max} {-fall -max} {-rise -min} {-fall -min}} {
        set_assigned_transition {*}$edge $slew $pin
    }
    incr held
}
puts "timing_view: $held of [dict size $loads] loads behind constant arcs keep their slews without case analysis"

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
    $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
