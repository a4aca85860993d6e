Runs
====

Every run of the flow has a row here, with the stage it reached. Slacks are
setup at the slow corner in ns, hold at the fast corner, overflow is the global
router's, and area is the standard-cell area in um2 without the macros. Each
run's own record gives its details.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - synthesis, LANES = 1, RTL 9cf1e43
     - synthesis
     - -2.47 (estimate +0.02)
     - -412
     - not timed
     - n/a
     - n/a
     - 480,261
   * - synthesis, LANES = 2, RTL 9cf1e43
     - synthesis
     - -3.17 (estimate +0.03)
     - -2,799
     - not timed
     - n/a
     - n/a
     - 700,275
   * - synthesis, LANES = 3, RTL 9cf1e43
     - synthesis
     - -2.68 (estimate +0.03)
     - -2,462
     - not timed
     - n/a
     - n/a
     - 901,521
   * - layout run 1, RTL 87ba4b4
     - GDS, sign-off of timing and layout
     - 1.749 (shift -19.12)
     - 0 (shift -4,318)
     - 0.078
     - 127
     - not run
     - 615,908
   * - layout run 2, RTL of 74308f7 and 3243ae2
     - GDS, whole sign-off
     - -6.639
     - -6.64 (shift -4,003)
     - 0.107
     - 187
     - 4 (npc.2)
     - 619,720
   * - layout run 3, RTL 67015b0
     - GDS, whole sign-off
     - 1.988
     - 0
     - 0.088
     - 836
     - 0
     - 617,620
   * - layout run 4, RTL c86fc94
     - GDS, whole sign-off
     - 1.161 (shift 4.296)
     - 0
     - 0.095
     - 76
     - 0
     - 615,201
   * - layout run 5, RTL c86fc94 in its own outline
     - GDS, whole sign-off
     - 2.091 (shift 4.347)
     - 0
     - 0.122
     - 95
     - 0
     - 615,878
   * - layout run 6, RTL 8df9cf5
     - GDS, whole sign-off, SIGNOFF PASS
     - 2.056 (shift 4.125)
     - 0
     - 0.116
     - 67
     - 0
     - 625,430
   * - trial layouts of the closure run record (``build/layout_dev/m3*``), RTL 8df9cf5
     - clock tree or global route, one (m3g) to GDS and a whole sign-off
     - 1.39 to 3.09 at the global route
     - 0
     - 0.10 to 0.11 at the global route
     - 39 to 169
     - not run (m3g 0)
     - not judged
   * - layout run 7, RTL 8df9cf5, flow 5bddfa3
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - 2.109 (shift 3.303)
     - 0
     - 0.111
     - 66
     - 0
     - 621,574
   * - trial layouts of the clock cells run record (``build/layout_dev``), RTL 8df9cf5, cc2 by flow a1d04ac
     - GDS (cc2), sign-off of slack, clocks and electrical only
     - 1.014 (shift 3.404)
     - 0
     - 0.098
     - 66
     - not run
     - not judged
   * - trial layouts of the reset network run record (``build/layout_dev/r*``
       at one lane on run 7's floorplan, ``l2*`` at two lanes), RTL 8df9cf5
     - r18 to GDS with sign-off of slack and electrical, l2fix5 to GDS
     - 1.652 (shift 3.881), l2fix5 1.779 at the ECO stage
     - 0
     - 0.109, l2fix5 0.116 at the ECO stage
     - 50 after the first route (l2fix5 20)
     - not run
     - not judged
   * - two-lane synthesis, RTL 8df9cf5 at LANES = 2 (commit dcecf41)
     - synthesis
     - +0.22 (synthesis timer)
     - 0
     - not timed
     - n/a
     - n/a
     - 691,173
   * - two-lane trial layouts of the floorplan run record of that grade (``build/lanes2/layout_dev``)
     - global route; r3, r9, r10 and r11 to GDS; a whole sign-off on the layout of r4's flow and on r11
     - +1.12 to +1.84 at the global route (r2 -5.05); r11 sign-off passed slack
     - 0
     - +0.10 to +0.12 at the global route
     - 9 to 560 (r2: 61% of the die over)
     - r4's flow and r11: 0
     - not judged
   * - layout run 8 (one lane), RTL 8df9cf5, flow of release 1.1
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - 1.769 (shift 3.787)
     - 0
     - 0.107
     - 59
     - 0
     - 622,663
   * - two-lane layout run 1, RTL 8df9cf5 at LANES = 2, flow of release 1.1
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - 1.322 (shift 4.560)
     - 0
     - 0.097
     - 23
     - 0
     - 892,366
   * - ECO 1 on layout run 8 (one lane), ECO patches of commit 390a578
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - 1.769 (shift 3.786)
     - 0
     - 0.107
     - none (incremental)
     - 0
     - 622,703
   * - ECO 1 on two-lane layout run 1, ECO patches of commit 390a578
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - 1.322 (shift 4.560)
     - 0
     - 0.097
     - none (incremental)
     - 0
     - 892,407
   * - synthesis, low-power grade (units alone with inferred clock gates, then the top), ECO 1 sources
     - synthesis
     - -0.67 (estimate +0.14)
     - -16
     - not timed
     - n/a
     - n/a
     - 674,550
   * - low-power layout run 1 (lane region after global placement)
     - placement, stopped
     - -18.43 (stage report)
     - not recorded
     - +0.15
     - not reached
     - not reached
     - 1,162,211
   * - low-power layout run 2 (lane region kept through the tree)
     - clock tree, stopped
     - +0.98 (stage report)
     - 0
     - +0.10
     - not reached
     - not reached
     - not recorded
   * - low-power layout run 3 (lane region taken off after placement)
     - GDS, sign-off's power check alone (109.33 mW)
     - +0.83 (global route's report)
     - 0
     - +0.10
     - 10
     - 0 (router)
     - not recorded
   * - low-power layout run 4 (port registers ungated, gates kept at size)
     - GDS, whole sign-off stopped after the frozen check failed (pins moved)
     - +1.46 (global route's report)
     - 0
     - +0.10
     - not recorded
     - not reached
     - not recorded
   * - low-power layout run 6 (clock skew trim)
     - GDS, whole sign-off stopped after the clocks check failed (clock slew at tt)
     - +1.44 (global route's report)
     - 0
     - +0.11
     - 7
     - 0 (router)
     - not recorded
   * - low-power layout run 7 (run 5 again, without the trim)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS (109.63 mW)
     - 1.170 (shift 4.257)
     - 0
     - 0.120
     - 7
     - 0
     - 877,967
   * - low-power layout run 8 (irq_done through buffers only)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS (109.61 mW)
     - 1.052 (shift 4.517)
     - 0
     - 0.096
     - 10
     - 0
     - 876,912
   * - synthesis, memory clock gating revision
     - synthesis with inferred clock gates (180, and 47 in the RTL)
     - -0.33 (synthesis's own estimate)
     - not recorded
     - not timed
     - n/a
     - n/a
     - 62,525 cells
   * - memory gating layout run 1 (port 1's clock tied low, release 1.3's tree method)
     - GDS, clock tree report (393 ps at ss)
     - +2.36 (ECO stage's report)
     - 0
     - +0.10
     - 14
     - 0 (router)
     - not recorded
   * - memory gating layout run 2 (port 1's clock tied high)
     - GDS, sign-off's power and clocks checks (81.30 mW), clock tree report (370 ps)
     - +1.37 (ECO stage's report)
     - 0
     - +0.09
     - not recorded
     - 0 (router)
     - not recorded
   * - memory gating layout run 3 (slow-corner trim)
     - GDS, whole sign-off without ``--record``: clocks (slew at tt) and taps failed; 343 ps
     - +1.35 (ECO stage's report)
     - 0
     - +0.12
     - 145
     - 0 (router)
     - not recorded
   * - memory gating layout run 4 (slow tree nets split), in a trial folder
     - GDS, clock tree report (330 ps)
     - +1.37 (ECO stage's report)
     - 0
     - +0.12
     - not recorded
     - 0 (router)
     - not recorded
   * - memory gating layout run 5 (ECO window held at the latest sink)
     - GDS, whole sign-off stopped after the tap check failed; 259 ps
     - +1.30 (ECO stage's report)
     - 0
     - +0.12
     - 154
     - 0 (router)
     - not recorded
   * - memory gating layout run 6 (taps held in place)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS (81.42 mW); 264 ps
     - 1.353 (shift 4.871)
     - 0
     - 0.101
     - 154
     - 0
     - 887,923
   * - synthesis, memory clock gating revision with the reset bypasses as kit cells
     - synthesis with inferred clock gates (180, and 47 in the RTL)
     - -0.68 (synthesis's own estimate, latest path apb_rst_n to apb_pready)
     - not recorded
     - not timed
     - n/a
     - n/a
     - 62,685 cells
   * - memory gating layout run 7 (the new netlist, release 1.4's method)
     - GDS, clock tree report (246 ps), clock slew check failed (0.969 ns at a syndrome gate)
     - +2.10 (ECO stage's report)
     - 0
     - +0.12
     - 14
     - 0 (router)
     - not recorded
   * - memory gating layout run 8 (trunk at single width and double spacing to level 3)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS (82.43 mW); 231 ps
     - 1.432 (shift 4.130)
     - 0
     - 0.044
     - 24
     - 0
     - 887,115
   * - spare run 1 (48 spare groups, kept out of the halos and the gap between banks 1 and 2)
     - GDS; 261 ps by the ECO stage's trim
     - +1.86 (ECO stage's report)
     - 0
     - +0.12
     - 25
     - 0 (router)
     - not recorded
   * - spare run 2 (the tile channel from x 300 to 1,100 um kept clear of groups)
     - GDS; 257 ps by the ECO stage's trim
     - +1.99 (ECO stage's report)
     - 0
     - +0.09
     - 16
     - 0 (router)
     - not recorded
   * - spare run 3 (the tile channel from x 300 to 1,700 um kept clear)
     - GDS and the project's checks, no sign-off; 226 ps
     - +0.86 (ECO stage's report)
     - 0
     - +0.13
     - 23
     - 0 (router)
     - not recorded
   * - spare run 4 (the tile channel from x 0 to 1,700 um kept clear)
     - GDS; 239 ps by the ECO stage's trim
     - +1.14 (ECO stage's report)
     - 0
     - +0.11
     - 25
     - 0 (router)
     - not recorded
   * - spare run 5 (run 3 with the ECO stage's slew repair 15% under the limit): the spare-cell base
     - SIGNOFF PASS with --record; 226 ps
     - +0.954
     - 0
     - +0.100
     - 23
     - 0
     - 886,849
   * - ECO 2 with spare cells on spare run 5 (gansu_fec_lanes2_lp2_eco2)
     - SIGNOFF PASS with --record; 226 ps
     - +0.954
     - 0
     - +0.100
     - 48 nets routed alone
     - 0
     - not recorded
   * - ECO 2 with new cells on ECO 1's layout (gansu_fec_eco2)
     - SIGNOFF PASS with --record; 262 ps
     - +1.769
     - 0
     - +0.107
     - none (incremental)
     - 0
     - 622,884
   * - ECO 2 with spare cells rebuilt, the change's nets after the base's (gansu_fec_lanes2_lp2_eco2)
     - SIGNOFF PASS with --record; 226 ps
     - +0.954
     - 0
     - +0.100
     - 48 nets routed alone
     - 0
     - not recorded
   * - one-lane revision run 1, routability aim 90% (gansu_fec_lp2)
     - global route
     - +0.74 (global route)
     - 0
     - +0.11 (global route)
     - 421 (395 edges)
     - not reached
     - not recorded
   * - one-lane revision run 2, aim 70% with room
     - sign-off, all but the record check passed; 261 ps
     - +1.693 (ECO stage)
     - 0
     - +0.122 (ECO stage)
     - 102 (101 edges)
     - 0
     - not recorded
   * - one-lane revision run 3, trim slew tolerance
     - SIGNOFF PASS with --record; 231 ps
     - +1.681
     - 0
     - +0.115
     - 102 (101 edges)
     - 0
     - 618,374
   * - one-lane revision run 4, density limits and seed 3, one ECO round
     - SIGNOFF PASS with --record; 207 ps
     - +1.774
     - 0
     - +0.115
     - 64 (60 edges)
     - 0
     - 625,821
   * - one-lane grid trials K0 to K5, KB1, KB2, KC (seeds 1 to 15 each) and KR0 (six seeds)
     - global route
     - +0.74 to +2.12 (global route)
     - 0
     - +0.09 to +0.12 (global route)
     - medians 83 to 147 edges (55 to 928)
     - not reached
     - not recorded
   * - one-lane revision run 4 again (release 1.8), at the 0.5% IR share
     - SIGNOFF PASS with --record; 207 ps
     - +1.774
     - 0
     - +0.115
     - 64 (60 edges; 63 by the check)
     - 0
     - 625,821
   * - ECO 3, one lane, seed 4
     - SIGNOFF PASS with --record but for the bench's two reset-timing runs; 298 ps
     - +2.265
     - 0
     - +0.111
     - 90 (87 edges; 89 by the check)
     - 0
     - 622,607
   * - ECO 3, two lanes, seed 9
     - SIGNOFF FAIL: the bench's two reset-timing runs and register clock slew (159.92 ps at tt); 355 ps with the slew guard
     - +1.579
     - 0
     - +0.115
     - 13 (13 edges)
     - 0
     - about 895,000
   * - ECO 3, one lane, seed 4, with the slew guard
     - SIGNOFF PASS with --record; 226 ps
     - +2.260
     - 0
     - +0.110
     - 90 (87 edges; 89 by the check)
     - 0
     - 622,623
   * - ECO 3, two lanes, seed 8, with the slew guard
     - SIGNOFF PASS with --record; 250 ps
     - +2.151
     - 0
     - +0.076
     - 22 (22 edges)
     - 0
     - 889,700
   * - ECO 4, one lane, seed 7, via stacks on the met3 tracks and out of area K1
     - SIGNOFF PASS with --record; 223 ps
     - +2.057
     - 0
     - +0.112
     - 75 (65 edges; 72 by the check)
     - 0
     - 631,910
   * - ECO 4, two lanes, seed 7
     - SIGNOFF PASS with --record; 233 ps
     - +1.362
     - 0
     - +0.101
     - 16 (16 edges)
     - 0
     - 900,560
   * - ECO 4, one lane, seed 7, channel box from x = 530 um
     - SIGNOFF PASS with --record; 232 ps
     - +1.762
     - 0
     - +0.108
     - 56 (49 edges; 53 by the check)
     - 0
     - 634,531

Synthesis slacks are by ideal clocks and fan-out wires before repair, and the
estimate is synthesis's own estimate of the layout (see the synthesis run
record).

Layout slacks are sign-off's, on wires extracted from the routed layout, in
the functional mode unless a figure names shift. Overflow is the global
router's, in tracks over its adjusted capacity after repair, and the DRC count
is that of the kit's deck on the GDS (the router's checker found none in any
run). Area is sign-off's cell area, without fill, taps and macros. The route
run record gives the details of runs 1 to 6, the closure run record those of
its trial layouts and run 7, and the clock cells and reset network run records
those of their own trials. The two-lane grade's runs are in its floorplan and
sign-off run records, and the ECO runs in the run record ECO 1 on both
grades, where "none (incremental)" means that the ECO stage's global route
of the touched nets added no congestion marker to the frozen layout's. The
low-power grade's runs are in the run record Low-power layout, and the
memory clock gating revision's in the run records Memory clock gating layout
(runs 1 to 6) and Memory clock gating hand-off (runs 7 and 8), and its
spare runs in the run record Spare cells, the ECO 2 runs in the run
record ECO 2 on both hand-offs, and the one-lane revision's runs in the run
record One-lane memory clock gating hand-off, where the skew in a row is
core_clk's at ss by the project's clock tree report; a row that stopped
before sign-off gives its stage's own report, which a later row names. The
one-lane grid trials are in the run record One-lane grid over the tile
channel, the ECO 3 layouts in the run record ECO 3 on both hand-offs, the
ECO 4 layouts in the run record ECO 4 on both hand-offs, and the one-lane
draws with the stacks' vias on the met3 tracks, on the ECO 3
and ECO 4 netlists, in the run record One-lane via stacks on the met3
tracks, and the one-lane layout with the channel box from x = 530 um and its
trials in the run record One-lane channel box over the junction.
