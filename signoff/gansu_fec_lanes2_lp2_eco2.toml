include = ["signoff/gansu_fec_lanes2_lp2.limits.toml", "signoff/power_sources_lanes2.toml", "signoff/gansu_fec_common.toml"]
design = "designs/gansu_fec_lanes2_lp2_eco2.json"

[files]
synth = "build/lanes2_lp2_eco2/synth/lanes2/gansu_fec.v"
def = "build/lanes2_lp2_eco2/layout/10_final.def"
gds = "build/lanes2_lp2_eco2/layout/10_final.gds"

# ECO 2 on the spare-cell base, metal and vias only (specification, section ECO 2)
[frozen]
start = "build/lanes2_lp2/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "ECO 2 joins spare cells of the memory clock gating revision's layout by metal and vias alone, so the base layers stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
