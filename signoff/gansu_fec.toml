include = "signoff/gansu_fec.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gansu_fec.v"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, from the build's view of the kit (typical views only)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "build/kit/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
netlist = "build/kit/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice"
model = ["build/kit/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
gds = "build/kit/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds"
netlist = "build/kit/spice/sky130_sram_1kbyte_1rw1r_8x1024_8.spice"
model = ["build/kit/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lib = { typical = "build/kit/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

# Constant AXI outputs
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "fixed by the protocol choice (INCR bursts of two 8-byte beats, all bytes written); AXI4 gives them no default, so the port keeps them"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
