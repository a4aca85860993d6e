One-lane via stacks on the met3 tracks
======================================

gansu_fec_lp2's ECO 3 layout (placer seed 4) ended its global route 87 gcell
edges over the adjusted capacity after repair, 89 by ``make
check-groute-overflow``, against the specification's bound of 58, with a
median of 121 over seeds 1 to 15. This record finds the cause in the met4
straps' via stacks, puts the stacks' vias on the met3 tracks, and judges the
change on the ECO 3 netlist and then on ECO 4's, which came in during the
work. All layouts are at four threads, from the floorplan to the global
route, with ``tools/overflow_draws.sh`` (commands at the end). "Edges" is the
router's summary after repair and "check" the larger count of the check on
the after-repair report.

Cause
-----

Each met4 strap meets every second rail with a via stack from met1 to met4.
Beside its three cuts, the stack holds two pads of its own, 1.58 by 0.33 um
on met3 and 1.54 by 0.37 um on met2, stored as separate shapes of the supply
nets. The rails lie exactly halfway between two met3 tracks (rows every
2.72 um, met3 tracks at 0.34 + 0.68k um), so a pad at a rail takes both
tracks next to it, and a horizontal wire cannot pass the strap there. The
router counts these pads: on the hand-off's placement, the gcells over
capacity in the first rounds of the route have a mean horizontal capacity
of 13.0 tracks in the two gcell columns at a strap against 15.5 beside them,
and over the fifteen ECO 3 draws 1,499 of the 1,618 horizontal entries after
repair lie in the strap's gcell or the one west of it.

Release 1.8's trials missed this because ``STRAP4_UNFED`` took out the cuts
(and in mode ``removed`` the met4 straps) but left the pads, so the router's
derated resources did not move and the straps looked innocent (run record
One-lane grid over the tile channel). The same proc now takes the pads too.
The every-eighth-column pattern of that record is the straps' pitch (54.4 um)
seen through the 55.2 um of eight gcells.

Global routes on the hand-off's own placement (6_cts.odb, no timing, first
pass), with the grid changed in place:

.. list-table::
   :header-rows: 1

   * - grid
     - met3 derated resource
     - met2 derated resource
     - edges over in the tile channel
   * - as built
     - 254,166
     - 284,642
     - 14
   * - cuts removed, pads kept (as release 1.8's trials)
     - 254,166
     - 284,642
     - 14 (the same report)
   * - stacks removed with their pads
     - 263,577
     - 291,307
     - 2
   * - vias on the met3 tracks (``-ongrid met3``)
     - 258,683
     - 284,677
     - 2
   * - vias on the met2 and met3 tracks
     - 258,647
     - 282,651
     - 1
   * - minimum-width pads (``-min_width_layers``)
     - 254,166
     - 289,950
     - 13, and single cuts

On the tracks, each pad takes one met3 track where it took two, and the
stack keeps its cuts (1x5, 1x4, 1x4) and its place on the strap. The met2
pad grows to 0.685 um to reach the track, which costs met2 nothing.

Change
------

``add_pdn_connect`` for met1 to met4 takes ``-ongrid met3`` at one lane
(``STRAP4_ONGRID_LAYERS``). The other grades keep their grids, since their
layouts are signed off and meet their bounds. The grid stage logs the same
warnings as before, and the stacks are as many (3,824). On the ECO 4
netlist the one-lane grade also takes the stacks, pads and all, out of the
gap column west of bank 1 and the channel over bank 1 (section ECO 4
netlist), and its placer seed becomes 7.

ECO 3 netlist
-------------

.. list-table::
   :header-rows: 1

   * - settings
     - edges after repair, seeds 1 to 15
     - median (range)
     - check's median (range)
   * - release 1.8's grid
     - 135, 112, 121, 87, 91, 137, 149, 100, 103, 114, 122, 101, 146, 124, 175
     - 121 (87 to 175)
     - 121 (89 to 180)
   * - vias on the met3 tracks
     - 59, 30, 48, 48, 65, 70, 79, 48, 66, 50, 58, 51, 56, 42, 52
     - 52 (30 to 79)
     - 55 (31 to 83)

The first table repeats ``runs/draws/eco3.tsv`` draw for draw. Seeds 2 and
14 were laid out to the end (``final``): both route with no marker, no
wiring fault and no antenna violation, and ``check_floorplan`` passes.

.. list-table::
   :header-rows: 1

   * - layout (ECO 3)
     - edges, check
     - setup, hold (ECO stage)
     - core_clk window at ss (ECO stage)
   * - hand-off, seed 4
     - 87, 89
     - +2.252, +0.114 ns
     - 3.796 to 4.023 ns (227 ps)
   * - seed 2, on the tracks
     - 30, 31
     - +1.040, +0.120 ns
     - 3.784 to 4.025 ns (241 ps)
   * - seed 14, on the tracks
     - 42, 43
     - +1.604, +0.126 ns
     - 3.733 to 3.982 ns (249 ps)

Both worst setup paths run from m_axi_wready into the mover's write data
registers, which stand further from the port than in the hand-off.

ECO 2 against ECO 3
-------------------

The ECO 2 netlist, synthesized again from ``build/src/eco2`` (42,564 cells,
as release 1.8), repeats release 1.8's draws exactly (median 99, 60 to
130), and with the vias on the tracks gives a median of 42 (27 to 71). ECO 3
therefore routes about a fifth worse under either grid. Its netlist differs
little:

.. list-table::
   :header-rows: 1

   * - unit
     - ECO 2
     - ECO 3
     - ECO 4
   * - u_regs
     - 698
     - 726
     - 715
   * - u_frame_ctrl
     - 921
     - 932
     - 963
   * - u_mover
     - 3,158
     - 3,144
     - 3,175
   * - u_tile
     - 4,889
     - 4,810
     - 6,173
   * - u_flags
     - 497
     - 493
     - 496
   * - u_syndrome
     - 12,950
     - 12,988
     - 12,942
   * - lane[0].u_lane
     - 19,415
     - 19,346
     - 19,255
   * - total (registers)
     - 42,564 (10,953)
     - 42,474 (10,979)
     - 43,758 (11,233)

ECO 3 adds 26 registers (the second synchronizers) and restructures the core
reset tree: the datapath's clear now comes through the abort synchronizer,
and the top's reset nets carry 2,117 and 1,387 loads where ECO 2's carried
3,210 and 346. No new unit or cell group sits in the congested gcells; we
found no single cause of the fifth.

ECO 4 netlist
-------------

ECO 4 (commit a80e1ec) adds a two-entry correction queue for each bank,
1,363 tile cells and 254 registers, in the tile channel. Its draws:

.. list-table::
   :header-rows: 1

   * - settings
     - edges after repair, seeds 1 to 15
     - median (range)
     - check's median (range)
   * - release 1.8's grid
     - 395, 342, 412, 374, 296, 377, 325, 296, 340, 450, 349, 249, 377, 359, 493
     - 359 (249 to 493)
     - 376 (263 to 517)
   * - vias on the met3 tracks
     - 105, 152, 134, 120, 121, 116, 87, 102, 121, 134, 125, 93, 138, 133, 105
     - 121 (87 to 152)
     - 129 (91 to 169)

The vias on the tracks cut the ECO 4 median to a third, but it stays twice
the bound. 1,173 of the 1,471 horizontal entries still lie at a strap; of
all 1,650 entries 658 lie in the gap column west of bank 1 and 627 in the
channel over bank 1, and the
channel's horizontal demand there runs at 95 to 100% of its capacity over
its 28 rows of gcells (about 410 tracks against 420 at x = 480 to 740 um, 5
to 12% more than on ECO 3). In every ECO 3 draw the write-back engine's 256
word registers stand over bank 2 (x = 1,164 to 1,195 um); in every ECO 4
draw they stand at the channel's west end (x = 372 to 376 um), beside the
mover, so the banks' read data and the queues' traffic share the gap column.

Trials on the ECO 4 netlist, each on the vias on the tracks:

.. list-table::
   :header-rows: 1

   * - trial
     - reason
     - edges after repair
     - median
   * - no density box over the channel
     - with the pads fixed, the box might only push cells west
     - 137, 165, 367, 334, 378, 202 (stopped after six draws)
     - worse
   * - the channel box extended west over the gap column (x 484 um)
     - the gap column, outside the box, held 45% of the entries
     - 83, 110, 197, 143, 103, 139, 71, 96, 166, 157, 144, 143, 128, 131, 119
     - 131 (check 149)
   * - the engine's word registers held over bank 2 (a region, x 1,110 to 1,300 um), seed 7
     - ECO 3's place for them
     - 1,610, most of it in the channel east of bank 1
     - stopped after one draw, as release 1.7's unit regions
   * - no slack weights in the router, seed 7's placement
     - KC of release 1.8
     - 105 against 87
     - stopped
   * - 50 or 100 rounds for the first route, seed 7's placement
     - the route stops after six rounds
     - 87 (the same route)
     - no change
   * - stacks with their pads out of the gap column and the channel over bank 1 (x 484 to 1,036 um, y 408 to 666 um; release 1.8's K1 area)
     - the overflow stays at the strap columns there, where each on-grid pad still takes a met3 track
     - 81, 118, 69, 70, 75, 64, 65, 106, 86, 85, 70, 74, 78, 81, 83
     - 78 (check 89, 68 to 129)

The last trial is better than the vias on the tracks alone on 14 of the 15
seeds, and no longer gathers its edges at the straps (322 of 940 horizontal
entries in a strap's gcell), but still misses the bound: of its 1,176
entries 523 lie in the gap column, 310 in the channel over bank 1 and 167
in the west arm. The one-lane grade now takes it (``STRAP4_UNFED``) with the
vias on the tracks elsewhere, and seed 7.

Its rails over the channel are fed only from the straps at x = 439 and
1,092 um. The router's own analysis (``analyze_power_grid`` at tt with the
top's feed points of ``signoff/power_sources.toml`` and no activity file,
so every figure is several times sign-off's) compares the layouts:

.. list-table::
   :header-rows: 1

   * - final layout
     - worst VDD drop, block
     - worst VDD drop, x 484 to 1,036 um, y 408 to 666 um
     - worst VSS rise, block, and there
   * - ECO 3 hand-off, seed 4 (sign-off: 0.231%)
     - 18.0 mV, north arm (1,041, 1,281)
     - 4.1 mV
     - 19.1 mV, 4.3 mV
   * - ECO 3, vias on the tracks, seed 14
     - 18.1 mV, north arm
     - 3.8 mV
     - 19.4 mV, 4.0 mV
   * - ECO 4, K1 area and vias on the tracks, seed 7
     - 23.2 mV, north arm (1,008, 1,297)
     - 5.0 mV
     - 23.9 mV, 5.2 mV

The vias on the tracks leave the drop as it was, and the stacks taken out of
the channel add about 1 mV there, well below the block's worst, which stays
in the north arm and grows with the ECO 4 netlist.

Seeds 6 and 7 of the ECO 4 setting were laid out to the end: both route
with no marker, no wiring fault and no antenna violation, and
``check_floorplan`` passes.

.. list-table::
   :header-rows: 1

   * - layout (ECO 4, K1 area, vias on the tracks)
     - edges, check
     - setup, hold (ECO stage)
     - core_clk window at ss (ECO stage)
   * - seed 6
     - 64, 68
     - +1.579, +0.115 ns
     - 3.910 to 4.155 ns (245 ps)
   * - seed 7
     - 65, 72
     - +1.978, +0.122 ns
     - 3.933 to 4.155 ns (222 ps)

What failed or went unchecked
-----------------------------

- The ECO 4 netlist misses the bound on every setting tried: seed 7 ends
  65 edges over after repair, 72 by the check, against 58 (63 by the
  check).
- The full flow ran on two ECO 3 and two ECO 4 layouts, without the
  project's clock tree report, the views or sign-off, so sign-off's IR
  drop, register clock slew, skew and the timing views are not checked on a
  layout of this grid. The drop above is the router's vectorless analysis.
- Seed 2's setup slack at the ECO stage (+1.040 ns) is below the hand-off's
  (+2.252 ns); seed 14's core_clk window ends 1 ps inside the 250 ps bound.

Commands
--------

From the project's root, on the branch's settings (each a folder of layouts
under ``build/lp2/layout_dev/draws``; ECO3 and ECO2 stand for copies of
those netlists, since the grade's own is now ECO 4's):

.. code-block:: none

   JOBS=2 tools/overflow_draws.sh base "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 NETLIST=ECO3 STRAP4_ONGRID_LAYERS= STRAP4_UNFED=
   JOBS=2 tools/overflow_draws.sh G3 "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 NETLIST=ECO3 STRAP4_UNFED=
   JOBS=2 tools/overflow_draws.sh E2base "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 NETLIST=ECO2 STRAP4_ONGRID_LAYERS= STRAP4_UNFED=
   JOBS=2 tools/overflow_draws.sh E2G3 "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 NETLIST=ECO2 STRAP4_UNFED=
   JOBS=2 tools/overflow_draws.sh E4base "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 STRAP4_ONGRID_LAYERS= STRAP4_UNFED=
   JOBS=2 tools/overflow_draws.sh E4G3 "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED=
   JOBS=1 tools/overflow_draws.sh E4G3gapbox "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4 STRAP4_UNFED= PLACE_DENSITY_LIMITS="484 438.4 1040 636.2 40 880 1099 1120 1350 40"
   JOBS=2 tools/overflow_draws.sh E4G3k1 "1 2 ... 15" GRADE=gansu_fec_lp2 THREADS=4
