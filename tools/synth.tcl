# Synthesis of gansu_fec at the slow corner, driven by the Makefile's environment

source [file join [file dirname [info script]] synth_setup.tcl]
set out $::env(SYNTH_DIR)

# Units stay apart so the cells can be counted by unit; the netlist is written flat
# with their paths in the names.
set_keep_hierarchy {fec_apb_regs* fec_frame_ctrl* fec_mover* fec_tile* fec_flags* fec_syndrome* fec_lane*}

# Design
set rtl_options [list -top gansu_fec -parameter LANES=$::env(LANES)]
foreach module $::env(BLACKBOXES) { lappend rtl_options -blackbox $module }
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_netlist -flat -paths $out/gansu_fec.v

# Reports
report_results
report_estimate -path_count 4
stat
report_wns
report_tns
report_checks -path_count 20 -group_path_count 5
