# Extraction with the kit's calibre-based rules: max RC for the slow corner, min RC for the fast one.
# The rules hold no via resistance, so each cut layer gets sky130's own figure first.

foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_corners {stem} {
    foreach {corner rules} [list slow $::env(RCX_RULES_MAX) fast $::env(RCX_RULES_MIN)] {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef ${stem}_$corner.spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

proc timing_figures {} {
    return [format "setup %.3f ns, TNS %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
        [slew_violations] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc timing_clean {} {
    return [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
        && [slew_violations] == 0 && [sta::max_capacitance_violation_count] == 0}]
}
