# The reset bypass step on the netlist with one more gate reading apb_rst_n, which it
# must refuse

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] reset_bypass_fault]
[$gate findITerm A] connect [[$block findBTerm apb_rst_n] getNet]
[$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]

source $::env(RESET_BYPASS_SCRIPT)
