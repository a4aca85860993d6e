# Parasitics of the final layout, one file for each corner's RC rules

read_db $::env(LAYOUT_DIR)/10_final.odb
foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner rules} [list $::env(SLOW_CORNER) $::env(RCX_RULES_MAX) $::env(TYPICAL_CORNER) $::env(RCX_RULES_NOM) \
        $::env(FAST_CORNER) $::env(RCX_RULES_MIN)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
