# Power grid: met1 rails, met4 straps over the logic, met5 straps over everything

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DIR)/2_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met5 straps become the block's supply pins. Pitches and widths are sized in the
# floorplan run record for 3% drop with the straps fed at the die edge only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::env(STRAP4_WIDTH) \
    -pitch $::env(STRAP4_PITCH) -offset [expr {$::env(STRAP4_PITCH) / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $::env(STRAP5_WIDTH) \
    -pitch $::env(STRAP5_PITCH) -offset [expr {$::env(STRAP5_PITCH) / 2}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grids
# The macros' vccd1 and vssd1 are upright met4 strips, joined by the met5 straps that cross them.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells [list $::env(BANK_MASTER) $::env(FLAG_MASTER)] \
    -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

write_db $::env(LAYOUT_DIR)/3_pdn.odb
write_def $::env(LAYOUT_DIR)/3_pdn.def
