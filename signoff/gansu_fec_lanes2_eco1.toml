include = ["signoff/gansu_fec_lanes2.limits.toml", "signoff/power_sources_lanes2.toml", "signoff/gansu_fec_common.toml"]
design = "designs/gansu_fec_lanes2_eco1.json"

[files]
synth = "build/lanes2/eco1/synth/lanes2/gansu_fec.v"
def = "build/lanes2/eco1/layout/10_final.def"
gds = "build/lanes2/eco1/layout/10_final.gds"

# ECO 1 on the grade's release 1.1 routed layout (specification, section ECO 1)
[frozen]
start = "build/lanes2/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_regs._0455_", "rebuffer7713", "rebuffer7714"]
reason = "release 1.1's irq_done gate (u_regs._0455_) and the two inverters of its route to the port (rebuffer7713, rebuffer7714) are taken out, because the new flip-flop must reach the port through buffers only; each inverter gives way to a buffer of the same drive"

# The ECO's own targets: no start cell moves, and the cells added are the flip-flop, its
# input gate and a buffer for each inverter taken out of the route
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 3
