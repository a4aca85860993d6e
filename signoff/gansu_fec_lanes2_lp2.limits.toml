# Gansu-FEC, two-lane memory clock gating revision: limits from the specification
kind = "block"
kit = "sky130hd"

# Planned size at two lanes is about 38,000 cells; this is a ceiling of twice that.
cells = 76000

# The specification's 3% static drop is shared with the receiver top's grid, and the block
# keeps 0.5% of it (specification, Power grid).
[limits]
ir_drop_pct = 0.5

# Signals on met1 to met4; the grid on met4 and met5.
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 4 mW for each SRAM macro at 80 MHz.
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# AXI4 to the frame memory controller, west edge
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# APB bus, south edge of the long arm (apb_clk and apb_rst_n are not bus ports)
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Done interrupt, south edge, crossing to the CPU subsystem
[[timing.port]]
name = "irq_done"
modes = ["func"]
output_ns = [0.0, 22.0]

# Sustained throughput over eight stripes: 512/LANES cycles per row, rounded up to a
# whole cycle (512, 256, 171). The last term is 0 at one or two lanes and 1 at three.
[[goal]]
figure = "row_cycles_times_lanes"
value = "bench_row_cycles * bench_lanes - (bench_lanes - 1) * (bench_lanes - 2) / 2"
max = 512

# A 1024-row frame in under 3.5 ms at two lanes, projected from the 256-row workload
# frame. The factor (lanes - 1) * (3 - lanes) is 1 at two lanes and 0 otherwise.
[[goal]]
figure = "frame_1024_ms_at_two_lanes"
value = "(bench_frame_cycles + 768 * bench_row_cycles) * 12.5e-6 * (bench_lanes - 1) * (3 - bench_lanes)"
max = 3.5

# This grade has two decoder lanes, and the bench's workload run says so.
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# Outline fixed at the two-lane grade's synthesis: the bounding box of the L that 45%
# utilization of the area left after macros and halos gives for the two-lane netlist
# (4,386,644 um2 by the rule; 2,294.48 x 1,916.30 um on the placement grids).
[[goal]]
figure = "die_area_um2"
min = 4382000
max = 4401300

# Power on the workload run at the signed-off period, with the SRAMs' 4 mW each: at most
# 90 mW, against 109.6 mW for the low-power layout, whose breakdown puts 27.6 mW in the
# memory clock pins, charged on every edge, and 2.3 mW in bank registers loaded every cycle.
[[goal]]
figure = "power_mw"
max = 90.0
