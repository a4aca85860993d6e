# Gansu-FEC layout settings, by stage

# Grade: gansu_fec has one decoder lane, gansu_fec_lanes2 two, and the memory clock gating
# revisions gansu_fec_lp2 and gansu_fec_lanes2_lp2, the hand-offs, take those lane counts. Each has its own sign-off configuration, design file and build folder,
# and the one-lane block keeps the folders of release 1.0.
export GRADE             ?= gansu_fec
ifeq ($(GRADE),gansu_fec)
LANES                    := 1
GRADE_DIR                := build
DESIGN_JSON              := design.json
GRADE_NETLIST            := build/synth/gansu_fec.v
POWER_SOURCES            := signoff/power_sources.toml
else ifeq ($(GRADE),gansu_fec_lanes2)
LANES                    := 2
GRADE_DIR                := build/lanes2
DESIGN_JSON              := designs/gansu_fec_lanes2.json
GRADE_NETLIST            := build/synth/lanes2/gansu_fec.v
POWER_SOURCES            := signoff/power_sources_lanes2.toml
else ifeq ($(GRADE),gansu_fec_lanes2_lp2)
LANES                    := 2
GRADE_DIR                := build/lanes2_lp2
DESIGN_JSON              := designs/gansu_fec_lanes2_lp2.json
POWER_SOURCES            := signoff/power_sources_lanes2.toml
LOW_POWER                := lp2
MEMORY_GATING            := 1
REFERENCE_VIEWS_DIR      := build/lanes2/views
else ifeq ($(GRADE),gansu_fec_lp2)
LANES                    := 1
GRADE_DIR                := build/lp2
DESIGN_JSON              := designs/gansu_fec_lp2.json
POWER_SOURCES            := signoff/power_sources.toml
LOW_POWER                := lp2
MEMORY_GATING            := 1
REFERENCE_VIEWS_DIR      := build/views
else
$(error GRADE is gansu_fec, gansu_fec_lanes2, gansu_fec_lanes2_lp2 or gansu_fec_lp2, not $(GRADE))
endif
SIGNOFF_CONFIG           := signoff/$(GRADE).toml

# The specification's bound on gcell edges over capacity after the global route's repair
# (Floorplan and routing: release 1.1's 58 edges for the one-lane revision, and 23 for the
# two-lane one). The frozen grades have none.
GROUTE_OVERFLOW_BOUND    := $(if $(filter gansu_fec_lp2,$(GRADE)),58,$(if $(filter gansu_fec_lanes2_lp2%,$(GRADE)),23))
GROUTE_LAYOUT_DIR         = $(LAYOUT_DIR)

# The low-power grades synthesize the ECO 1 sources with inferred clock gates and take the
# whole layout flow. The memory clock gating revisions add their own patches and ECO 2's and
# ECO 3's to those sources.
ifneq ($(LOW_POWER),)
GRADE_NETLIST            := $(GRADE_DIR)/synth/lanes$(LANES)/gansu_fec.v
endif

# Design and inputs
# The grade's netlist, layout folder and cell area are set here, not taken from the
# environment, because a make that runs another grade exports its own.
export DESIGN_NAME       ?= gansu_fec
export PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/sky130hd
export SC_LIB_DIR        ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export KIT_DIR           ?= build/kit
export MACRO_VIEWS_DIR   ?= build/macro_views
export NETLIST           = $(GRADE_NETLIST)
export SDC_FILE          ?= constraints/func.sdc
export LAYOUT_DIR        = $(GRADE_DIR)/layout
export THREADS           ?= 4

export TECH_LEF          = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF            = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
# SRAM LEF and Liberty are the run-time copies (input antenna gate areas, no 0.04 ns pin
# limit); their GDS comes unchanged from the memory release.
export MACRO_LEFS        = $(MACRO_VIEWS_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                           $(MACRO_VIEWS_DIR)/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
# Setup is judged at the slow corner. The SRAMs ship a typical view only, derated in the SDC.
export LIB_FILES         = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                           $(MACRO_VIEWS_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                           $(MACRO_VIEWS_DIR)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
export DONT_USE_CELLS    = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                           sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s* \
                           sky130_fd_sc_hd__and2_0
export BANK_MASTER       = sky130_sram_1kbyte_1rw1r_32x256_8
export FLAG_MASTER       = sky130_sram_1kbyte_1rw1r_8x1024_8

# Inferred clock gates (low-power grade)
# Each unit is synthesized alone with the kit's scan clock gate, whose test enable the scan
# step puts on scan_en. A gate costs about what one idle flop does (3.3 against 3.1 to
# 3.6 uW on the two-lane workload run), and the registers it can reach keep their value in
# 98% of their clocked cycles, so four is the smallest group; 32 keeps a group near its gate
# (specification, Low-power revision).
export CLOCK_GATE_UNITS  = fec_mover fec_tile fec_frame_ctrl fec_flags fec_bm
export CLOCK_GATE_CELL   = sky130_fd_sc_hd__sdlclkp_2
export CLOCK_GATE_MIN_BITS = 4
export CLOCK_GATE_MAX_BITS = 32
# The mover's AXI port registers stay on free branches, beside the other registers on port
# paths, whose skew sign-off holds within 2% of the period.
export CLOCK_GATE_EXCEPT = m_axi_* rfifo_*
export UNIT_SDC_FILE     = constraints/unit.sdc

# Floorplan
# The floorplan stage rebuilds a reset bypass gate of synthesis's as the multiplexer that
# it stands for (flow/reset_bypass.tcl). The memory clock gating revision's RTL holds each
# bypass as a kit cell, so its stage only checks the reset ports' loads.
export RESET_BYPASS_SCRIPT = $(if $(MEMORY_GATING),flow/reset_bypass_check.tcl,flow/reset_bypass.tcl)
# Synthesized standard-cell area in um2 of each grade's frozen RTL (synthesis run record)
ifeq ($(LANES),1)
export SYNTH_CELL_AREA   = 477983
else
export SYNTH_CELL_AREA   = 691173
endif
export CORE_UTILIZATION  = 45
export MACRO_HALO        = 30
export ASPECT_RATIO      = 1.2
export NOTCH_WIDTH       = 0.35
export NOTCH_HEIGHT      = 0.40
export CORE_MARGIN       = 4.14
export BANK_CHANNEL_MIN  = 60
# Banks in the north row: three with bank 7 in the west arm at one lane, four at two
# lanes, which leaves the north arm to the lanes (floorplan run record)
export NORTH_ROW_BANKS   = $(if $(filter 1,$(LANES)),3,4)
export SRAM_TOP_GRID     = 6.9
export SRAM_TOP_LOW      = 0.8
export SRAM_TOP_HIGH     = 1.5
export ROW_MIN_WIDTH     = 15
export TAP_CELL          = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE      = 14
export PIN_LAYER_HOR     = met3
export PIN_LAYER_VER     = met2
# A low-power grade takes the pin shapes of the frozen grade with its lane count, so that its
# LEF can replace that grade's.
export PIN_PLACEMENT_DEF = $(if $(LOW_POWER),$(if $(filter 1,$(LANES)),build,build/lanes2)/layout/1_floorplan.def)

# Power grid (derivation in the floorplan run record)
export RAIL_WIDTH        = 0.48
export STRAP4_WIDTH      = 1.6
export STRAP4_PITCH      = 108.8
export STRAP5_WIDTH      = 3.2
export STRAP5_PITCH      = 55.2
# Layers of the met1-to-met4 via stacks whose vias stand on routing tracks; empty for the
# stacks at the rails' centre line. Each stack's met3 pad lies halfway between two met3
# tracks and shuts both where a strap crosses a rail, and the one-lane revision's overflow
# gathers in those gcell columns. On the track a pad shuts one: over placer seeds 1 to 15
# of the ECO 3 netlist the median after repair fell from 121 to 52 edges (run record
# One-lane via stacks on the met3 tracks).
export STRAP4_ONGRID_LAYERS = $(if $(ONE_LANE_GATED),met3)
# Areas in which the met4 straps feed no rails or are taken out (flow/pdn.tcl); empty for
# every grade but the one-lane revision, whose stacks leave the gap column west of bank 1 and
# the channel over bank 1 (release 1.8's area K1). With its vias on the tracks, its overflow
# on the ECO 4 netlist still gathered at the straps there; without these stacks the median over
# placer seeds 1 to 15 fell from 121 to 78 edges after repair, and the rails there, fed from the
# straps at x = 439 and 1,092 um, drop about 1 mV more (run record One-lane via stacks on the
# met3 tracks).
export STRAP4_UNFED      = $(if $(ONE_LANE_GATED),{all u_tile.u_bank0.u_macro:right u_tile.u_bank1.u_macro:top \
                           u_tile.u_bank1.u_macro:right u_tile.u_bank4.u_macro:bottom})

# Scan
export SCAN_CORE_CHAINS  = 7
export SCAN_APB_CHAIN    = 7

# Placement
export PLACE_DENSITY     = 0.65
# The one-lane memory clock gating revision, whose tile channel overflows most where the
# met4 straps' via stacks cross it (layout run record One-lane memory clock gating hand-off)
ONE_LANE_GATED           := $(and $(MEMORY_GATING),$(filter 1,$(LANES)))
# The placer swells cells where the routes it foresees pass this share of the tracks
# left after the router's reserve: 90% at one lane; at two lanes 80% took the global
# route's overflow from 22 to 9 gcell edges (floorplan run record of that grade), and the
# one-lane revision takes 70% with two sites of room either side of each cell in global
# placement (median of five draws 166 edges, against 443 to 723 at 90% without room).
export PLACE_ROUTE_TARGET = $(if $(ONE_LANE_GATED),0.7,$(if $(filter 1,$(LANES)),0.9,0.8))
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = $(if $(ONE_LANE_GATED),2)
# The one-lane revision also keeps global placement at 40% density (x0 y0 x1 y1 in um, and the
# percentage) in the tile channel over bank 1 and where the north arm's channel meets its east
# pocket by the flag macro, which took the median of the draws from 166 (five) to 99 (fifteen).
# The channel box starts at x = 530 um, two gcells west of bank 1's edge: on the ECO 4 netlist
# the edges after repair gathered in the two gcell columns at that edge, where as many routes
# cross as over bank 1 but the cells stood at full density, and the box from there took the
# median over seeds 1 to 15 from 78 to 73 edges (89 to 78 by the check; run record One-lane
# channel box over the junction). Empty for none.
export PLACE_DENSITY_LIMITS = $(if $(ONE_LANE_GATED),530 438.4 1040 636.2 40 880 1099 1120 1350 40)
# Each memory clock gating revision takes a placer seed among seeds 1 to 15 by the gcell edges
# over capacity after the global route's repair. At one lane, on the ECO 4 netlist with the grid
# of the run record One-lane via stacks on the met3 tracks and the channel box above, seed 7
# (49 edges, 53 by the check, median 73; runs/draws/junction.tsv).
# At two lanes, on its ECO 4 netlist, seed 7 (16 edges, median 29), whose tree meets the skew
# bound (233 ps) where seed 14's, with 11 edges, ended 301 ps (runs/draws/eco4.tsv). Empty for
# the placer's own seed.
export PLACE_SEED        = $(if $(MEMORY_GATING),7)
# Trial setting: the overflow at or under which global placement keeps its repair, empty
# for every grade
export PLACE_KEEP_RESIZE_BELOW_OVERFLOW =
# Trial setting: cell regions for global placement (NAME PATTERN X0 Y0 X1 Y1, um), empty for
# every grade
export PLACE_CELL_REGIONS =
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
# The low-power grade keeps irq_done's route to buffers, as ECO 1 made it.
export IRQ_BUFFERS_ONLY  = $(if $(LOW_POWER),1)
# The low-power grade holds every lane cell in the north arm after global placement.
export LANE_REGION       = $(if $(LOW_POWER),north_arm)
# The memory clock gating revision fixes each memory gate at its macro's clk0 pin, and the
# placed-design check fails a gate further than this many microns from its pin. The flag
# macro's pin faces the die edge, so its gate stands past the halo below it (about 80 um).
export MEMORY_GATES_AT_PINS = $(MEMORY_GATING)
export MEMORY_GATE_MAX_DISTANCE = $(if $(MEMORY_GATING),90)
# Spare-cell groups of 16 spare cells and a tie cell each, about 1% of the cells, fixed after
# global placement (memory clock gating revisions alone): 48 for about 80,000 cells at two
# lanes, 32 for about 54,000 at one. The register block's groups stand among the cells named
# here, and the rest are shared out over square bins of this many um by the cells that global
# placement put in each.
export SPARE_GROUPS      = $(if $(MEMORY_GATING),$(if $(filter 1,$(LANES)),32,48))
export SPARE_REGISTER_GROUPS = 4
export SPARE_REGISTER_CELLS = u_regs.*
export SPARE_BIN_SIZE    = 150
# A group's three rows stand in a window this many um wide, at most this many um from its
# target.
export SPARE_GROUP_WIDTH = 30
export SPARE_SEARCH      = 200
# Boxes that no group may touch (x0 y0 x1 y1 in um), beside the macro halos and the gap
# between banks 1 and 2: the tile channel over banks 0 to 2, where the global route runs
# over capacity at either lane count (run record Spare cells)
export SPARE_KEEP_OUT    = 300 400 1700 750

# Reset distribution
# A strong receiver at each reset port and a repeater every 200 um over the rows up to the
# synchronizers. At one lane the port wires cross their channels on met4 with 5 um free
# on either side (reset network run record).
export RESET_PORTS       = core_rst_n apb_rst_n scan_mode
export RESET_PORT_BUFFER = sky130_fd_sc_hd__buf_16
export RESET_PORT_LAYER  = met4
export RESET_PORT_SPACING = 5.0
export RESET_INPUT_BUFFER = sky130_fd_sc_hd__buf_8
export RESET_INPUT_STEP  = 200
export RESET_INPUT_SPACING = met1:met4 *2

# Global routing
export GRT_ADJUST_MET1   = 0.45
export GRT_ADJUST_MET2   = 0.35
export GRT_ADJUST_MET3   = 0.15
export GRT_ADJUST_MET4   = 0.10
# Trial setting: the share of nets that the global route weights by slack, empty for every
# grade (the router's default)
export GROUTE_CRITICAL_NETS_PERCENTAGE =

# The notch obstruction on met1 starts one site east of the rail ends (wide-metal spacing)
export NOTCH_MET1_SETBACK = 0.46

# Antennas, repaired after global routing
export ANTENNA_DIODE     = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN    = 30

# Corners from the clock tree on: slow with max RC for setup, fast with min RC for hold
export SLOW_LIB_FILES    = $(LIB_FILES)
export FAST_LIB_FILES    = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                           $(MACRO_VIEWS_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                           $(MACRO_VIEWS_DIR)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# Clock tree and repair (times in ns)
export NPC_SWAPS         = sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1
# Skew bound of 2% of the core_clk period, which sign-off allows between port registers;
# the tree builder keeps part of it back for routing (specification, Clock trees).
export CTS_MAX_SKEW      = 0.25
export CTS_MAX_SLEW      = 0.2
export CTS_ROOT_BUFFER   = sky130_fd_sc_hd__clkbuf_16
export CTS_GATE_MASTER   = sky130_fd_sc_hd__sdlclkp_*
export CTS_TRUNK_LEVELS  = 2
# Memory clock gating revision: the trunk runs down to this level, found by a walk from the
# port, and its rule keeps this width on met3 and met4 at double spacing (twice the width
# when empty), because the wide trunk routed slower than the tree stage's estimate
# (layout run record Memory clock gating hand-off)
export CLOCK_TRUNK_DEPTH = $(if $(MEMORY_GATING),3)
export CLOCK_TRUNK_WIDTH = $(if $(MEMORY_GATING),1)
# Low-power grade: the gates keep the sizes that the tree was balanced with, and the
# leaf clusters span at most this many microns
export CTS_GATES_FIXED   = $(if $(LOW_POWER),1)
export CTS_CLUSTER_DIAMETER =
# Skew trim of core_clk at the slow corner (memory clock gating revision): the width in ns
# of the window that the sink arrivals are brought into, after the tree on placement
# estimates and in the ECO stage on the extracted wires, and the most passes of each. An
# empty window leaves that stage's tree as built.
export CTS_TRIM_WINDOW   = $(if $(MEMORY_GATING),0.23)
export ECO_TRIM_WINDOW   = $(if $(MEMORY_GATING),0.23)
export CLOCK_TRIM_PASSES = $(if $(MEMORY_GATING),8)
# The ECO stage's window holds the most sinks, or it ends at this percentile of the
# routed tree's arrivals at ss (100 for the latest sink).
export ECO_TRIM_ANCHOR   = $(if $(MEMORY_GATING),100)
# The most in ns that a tree cell made stronger in the ECO stage for its own slew may
# delay the net above it, which delays every sibling too; empty for no bound
export ECO_TRIM_SLEW_SLIP = $(if $(MEMORY_GATING),0.005)
# ns at ss past which a tree cell's own sinks make it stronger after the ECO stage's trim,
# whatever the slip: about 0.14 ns at tt, where sign-off bounds register clock pins to 0.15 ns
# on an extraction that read up to 8% above this flow's (gansu_fec_lanes2_lp2's first ECO 3
# layout: 0.160 ns against 0.148 at a tile leaf that the trim had kept at 0.260 ns at ss)
export ECO_CLOCK_SINK_SLEW = $(if $(MEMORY_GATING),0.22)
# The least that a clock buffer in front of a tree cell adds at ss: a branch that would
# land past the window with it is not given one.
export CLOCK_TRIM_BUFFER_DELAY = $(if $(MEMORY_GATING),0.18)
# A tree net whose driver is already the largest clock cell and which slews past this at
# its loads (ns at ss, 1.5 times the tree's aim) is split between the cell and a copy
# before each trim pass of the tree stage.
export CLOCK_SPLIT_SLEW  = $(if $(MEMORY_GATING),0.3)
# ns by which a trim step may leave its sinks' slew over what it was, since a buffer in front
# of a leaf cell leaves that cell's output slew as it was but for rounding (the one-lane
# revision's early leaf at 3.926 ns was refused every buffer by 1 fs); empty for none
export CLOCK_TRIM_SLEW_TOLERANCE = $(if $(ONE_LANE_GATED),0.001)
# Microns round each changed tree cell in which other cells may move aside in the ECO stage
export CLOCK_TRIM_ROOM   = $(if $(MEMORY_GATING),5)
export SETUP_MARGIN      = 0.1
export HOLD_MARGIN       = 0.1
# The low-power grade downsizes after the global route wherever setup at ss keeps 0.5 ns,
# with 0.1 ns more for the detailed routes (specification, Low-power revision).
export POWER_RECOVERY_MARGIN = $(if $(LOW_POWER),0.6)

# Detailed routing stops with its markers left after this many seconds
export ROUTE_TIME_LIMIT  = 2700

# ECO on extracted wires
export ECO_ROUNDS        = 2
# Rounds run even on a clean layout (one-lane revision: layout run 4 needed none for timing,
# and the reset noise check then cured two scan_mode nets; run record One-lane memory clock
# gating hand-off); empty for none
export ECO_MIN_ROUNDS    = $(if $(ONE_LANE_GATED),1)
export ECO_SETUP_MARGIN  = 0.0
export ECO_HOLD_MARGIN   = 0.05
# Slew repair in the ECO stage down to this share under the limit (percent), on the spare-cell
# base: sign-off's extraction read 0.839 ns on a data pin where the stage's read under 0.75
# (run record ECO 2 on both hand-offs); empty for the limit itself
export ECO_SLEW_MARGIN   = $(if $(SPARE_GROUPS),15)
export RCX_RULES_MAX     = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_MIN     = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# Ohms a cut, which the rules leave out
export VIA_RESISTANCE    = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# Fill and GDS
export FILL_CELLS        = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export SC_GDS            = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export MACRO_GDS         = $(KIT_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds \
                           $(KIT_DIR)/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds
