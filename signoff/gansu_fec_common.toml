# Gansu-FEC sign-off settings shared by both grades

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets in shift mode, as in functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "irq_done"
modes = ["shift"]
output_ns = [0.0, 22.0]

# Scan ports: the tester's side of a chain end takes 40% of its clock's period
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 40.0]

# Memories (typical views only). LEF and Liberty are the run-time copies that synthesis and
# the layout read, because the layout was made with their input antenna gate areas and without
# the release's 0.04 ns pin limit. GDS and netlist come unchanged from the memory release.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macro_views/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/kit/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
netlist = "build/kit/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lib = { typical = "build/macro_views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/macro_views/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
gds = "build/kit/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds"
netlist = "build/kit/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lib = { typical = "build/macro_views/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

# Constant AXI outputs
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "fixed by the protocol choice (INCR bursts of two 8-byte beats, all bytes written); AXI4 gives them no default, so the port keeps them"

# APB byte address bits below the word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are whole words, so the interface ignores address bits 1:0"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Timing at the SRAM pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the kit's 0.04 ns limit on the SRAM address and mask pins is met by no cell of the library at the slow corner; the run-time Liberty copy drops it and the SDC's max transition holds these pins"

# Crossings in scan shift; the functional ones are in crossings.toml (the hand-offs' RTL)
# and crossings_frozen.toml (the frozen RTL)
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the internal resets follow their ports past the synchronizers, and the tester holds them steady while the chains shift"
