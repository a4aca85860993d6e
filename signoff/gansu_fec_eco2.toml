include = ["signoff/gansu_fec.limits.toml", "signoff/power_sources.toml", "signoff/gansu_fec_common.toml"]
design = "designs/gansu_fec_eco2.json"

[files]
synth = "build/eco2/synth/lanes1/gansu_fec.v"
def = "build/eco2/layout/10_final.def"
gds = "build/eco2/layout/10_final.gds"

# ECO 2 on ECO 1's routed layout, the one-lane hand-off of release 1.5 (specification,
# section ECO 2)
[frozen]
start = "build/eco1/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 2 adds the refusal logic beside its loads in the one-lane hand-off and moves no cell"

# The ECO's own targets: no start cell moves or goes, and the cells added are what the change
# needs: the mapping's 18 gates and 2 flip-flops, and a buffer on each of the 6 start nets that
# it loads far from their drivers (specification, section ECO 2)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 26
