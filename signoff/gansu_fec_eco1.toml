include = ["signoff/gansu_fec.limits.toml", "signoff/power_sources.toml", "signoff/gansu_fec_common.toml"]
design = "designs/gansu_fec_eco1.json"

[files]
synth = "build/eco1/synth/lanes1/gansu_fec.v"
def = "build/eco1/layout/10_final.def"
gds = "build/eco1/layout/10_final.gds"

# ECO 1 on the grade's release 1.1 routed layout (specification, section ECO 1)
[frozen]
start = "build/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["remap14894", "rebuffer6719", "rebuffer6720"]
reason = "release 1.1's irq_done gate (remap14894) and the two inverters of its route to the port (rebuffer6719, rebuffer6720) are taken out, because the new flip-flop must reach the port through buffers only; each inverter gives way to a buffer of the same drive"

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
