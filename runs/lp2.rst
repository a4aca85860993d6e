One-lane memory clock gating hand-off
=====================================

Release 1.7 lays out the one-lane memory clock gating revision,
gansu_fec_lp2, and hands it off in place of gansu_fec_eco2 (specification,
section One-lane memory clock gating revision). The flow is the two-lane
revision's, on the one-lane grade's outline, macro places, pins and grid.
Layouts are at four threads. Setup is at ss and hold at ff in the functional
mode; skew is core_clk's at ss after routing by the project's clock tree
report; overflow is the global route's gcell edges over the adjusted
capacity, first pass and after repair (``7_groute.log``).

.. image:: ../doc/layout_lp2.png
   :width: 480
   :alt: routed layout of gansu_fec_lp2, layout run 4

Netlist
-------

The sources are the frozen RTL with ECO 1's, the memory gating, the reset
bypass and ECO 2's patches, applied exactly at one lane. Synthesis gives
42,564 cells with 155 inferred clock gates (58 in the tile, 40 in the mover,
25 in the Berlekamp-Massey unit, 17 in frame control, 15 in the flag store)
and 30 from the RTL, nine of them the memory gates. ``make equiv-gated``
proves the netlist equal to the patched RTL and fails on a copy with one
inferred gate held open.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - skew at ss, tt, ff
     - setup, hold (ECO stage)
     - what decided it
   * - 1
     - the two-lane revision's flow with the one-lane grade's placement settings (routability aim 90%)
     - 438 and 395 edges
     - not reached
     - not reached
     - The overflow, against release 1.1's 58. Stopped at the global route.
   * - 2
     - routability aim 70%, two sites of room either side of each cell in global placement
     - 125 and 101 edges
     - 261, 175, 140 ps
     - +1.693, +0.122 ns
     - Routed with no marker and every sign-off check passed, but ``make check-clock-skew`` failed at 261 ps, and the scan capture found no pattern.
   * - 3
     - the trim's slew tolerance of 1 ps; the scan capture's guard loads
     - 125 and 101 edges
     - 231, 145, 124 ps
     - +1.693, +0.122 ns
     - SIGNOFF PASS with ``--record`` (63.50 mW, setup +1.681 ns, hold +0.115 ns) and every project check passed; the overflow still missed.
   * - 4
     - global placement held to 40% density over the channel over bank 1 and the north arm's junction by the flag macro, the placer's seed 3; one repair round in the ECO stage
     - 143 and 60 edges
     - 207, 137, 114 ps
     - +1.708, +0.121 ns
     - Routed with no marker. Without a repair round (timing was clean) ``make reset_noise`` failed on two nets of scan_mode's distribution; with ECO_MIN_ROUNDS = 1 the round cured them. SIGNOFF PASS with ``--record`` and every project check passed.

Overflow
--------

Run 1 ended 395 edges over after repair. The
congestion report and a map of its edges put them in two places: the tile
channel over bank 1 (x 560 to 1,040 um) and, fewer, the north arm's channel
where it meets the pocket east of the flag macro. 83 of the 93 congested
places of run 2's first pass lie within one gcell of a met4 strap. We took
the straps' via stacks to take horizontal met3 tracks in every gcell they
cross; release 1.8's trials showed that they do not enter the router's
capacity and that the edges follow every eighth gcell column, which the
straps only nearly follow (run record One-lane grid over the tile channel).
The channel over bank 1 is where the tile's logic meets the traffic from
the west column. Across x = 850 um in the channel, run 2's routes carry 554
nets: 227 within the tile, 63 from the tile to the mover, 33 of the register
block's read data to its pins in the gap between banks 1 and 2, and the port
and read registers of banks 0, 1, 4 and 7.

The cells there are no denser than in release 1.1's layout (1,968 against
3,200 cells in the box over bank 1 at placement), and the placed density is
the same (54.1% of the rows on run 4 against 54.4%), so the difference lies in how
placement arranges the units. With release 1.1's settings (no lane region,
spares, memory gate places, trunk rule or trim) the revision's netlist gave
232 edges, its RTL synthesized without inferred gates 214, and ECO 1's RTL
synthesized today 1,142, while release 1.1's netlist, run again, gave its 58.
The outcome follows the netlist and the placer's draw more than any one
setting.

Settings were therefore judged over several draws of the placer's seed:

.. list-table::
   :header-rows: 1

   * - global placement
     - overflow after repair, by draw
     - median
   * - routability aim 90% (the one-lane grade's)
     - 395, 658, 510, 723, 443
     - 510
   * - 80%
     - 229, 268, 268, 322, 266
     - 268
   * - 70%, two sites of room either side of each cell (run 2)
     - 101, 141, 173, 166, 185
     - 166
   * - the same, 40% density over the channel over bank 1 and the north arm's junction (run 4)
     - 68, 100, 60, 62, 93, 112, 99, 130, 115, 90, 86, 126, 84, 112, 112
     - 99

Run 4 takes the third draw, the fewest edges of the fifteen. At 45%
density the three draws gave 98, 74 and 133 edges, at 50% 105 to 109, at 35%
77 to 136 and at 30% 95 to 101; a third box over the west column's east edge
gave 154 to 198, and one over the gap between bank 7 and the flag macro 75
to 111.

What else was tried, each on one draw unless a range is given, and missed:

- Unit regions: the syndrome unit held in the channel east of bank 1 (263
  edges at 90%, 271 at 80%; at 70% with room the region was over full), or
  in the west column (the spare groups found no register block cell outside
  their keep-out); the tile's logic held over banks 1 and 2 (1,691 to 2,065)
  or east of bank 1 (2,154 and 6,337); the lane region without the north
  arm's east pocket (340 to 3,128), or with the west column's top added (104
  at 70%, 164 at 80%); no lane region (198 to 317).
- Placement: density 0.55, 0.6 and 0.75 (185 to 272), one or three sites of
  room (140 to 274), stronger swelling of crowded cells (105 to 233), the
  clock routed from met2 or met1 (155 to 273), the trunk rule off (151), and
  placement without timing (502 to 801).
- Routing effort: 50 or 100 rounds for the first route (no change: the
  router stops once every edge over its adjusted capacity still has free
  tracks), a full route again after repair (134 to 140), and two or five
  more incremental rounds (no change).

The second lever of the specification, the tile's shared logic out of
dead-end gaps, has nothing to act on at one lane: the gaps between the banks
are 72 um wide and hold no rows. Bank places were not moved: the only free
place that would open the channel over bank 1, bank 4 over bank 0, would put
a macro and its halo beside 146 of the 242 AXI pins on the west edge, which
the LEF must keep. The miss, 60 edges against 58, is listed in
``tb/pending``. Detailed routing ends with no marker, and DRC is clean.

Clock tree
----------

Run 2's tree measured 261 ps at ss. The clock tree report's earliest sinks
were eight Berlekamp-Massey registers (beta_q) at 3.926 ns behind one
clkbuf_1, 30 ps under the ECO stage's window of 3.947 to 4.177 ns. The trim
tried a clock buffer of each size in front of that leaf and took none back
in, although each landed the eight sinks between 4.07 and 4.14 ns: the
leaf's own output slew read 0.200913 ns against 0.200912 before, and the
trim keeps a step only within the slew its sinks had. A step may now exceed
it by CLOCK_TRIM_SLEW_TOLERANCE, 1 ps on the one-lane revision and none on
the other layouts. gansu_fec_lanes2_lp2 and gansu_fec, rebuilt with the
release's scripts, give final DEFs equal to release 1.6's but for the header.
The ECO stage then ended with core_clk from 3.956 to 4.186 ns, and the report
gave 231 ps (run 3). Run 4's tree is a different one, on a different
placement: 207 ps.

Scan capture
------------

Run 2's scan capture stopped before it simulated: "no data word keeps shift
edge 19 of round 2 off address 68 of u_tile.u_bank0.u_macro". At one lane
the chains run through bank 1's port registers beside bank 0's, so twelve or
more shift edges after a capture, the registers that shift into bank 0's
select, write enable and address hold values captured behind bank 1's gate,
which no load of the plan set. Where no captured value and no data bit of
bank 0 blocks an edge, the plan now sets the source of a guard by the load
itself: on a free clock through its data input, behind a scan clock gate by
closing that gate and loading the source. The two-lane plans do not reach
that step and are unchanged. ``make scan-capture`` passes at seeds 1 to 5,
and ``make scan-capture-bad`` sees every broken copy of gansu_fec_lp2's
placed netlist fail with its message.

Reset noise
-----------

Run 4's ECO stage found timing clean after the trim and ran no repair round,
and ``make reset_noise`` then failed::

   [INFO RSZ-9970] Found 2 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   reset noise: added load_slew21733 (sky130_fd_sc_hd__clkbuf_1), from scan_mode_repeated12809 to net19684
   reset noise: added load_slew21734 (sky130_fd_sc_hd__buf_8), from net19684 to net19685

The check runs inside the slew repair, as the ECO stage's rounds do, so run
3, whose stage needed a round, passed it. The stage now runs ECO_MIN_ROUNDS
rounds whatever the timing (one on this revision, none elsewhere): 108 cells
changed, setup +1.708 ns, hold +0.121 ns, and the check passes.

Results against the one-lane hand-off of release 1.6
----------------------------------------------------

Sign-off of run 4 with ``--record`` gave SIGNOFF PASS, 30 checks passed::

   figures: bench_lanes=1 bench_row_cycles=512 synth_cells=42564 power_mw=63.712 setup_slack_ns=1.7738 hold_slack_ns=0.11508
   SIGNOFF PASS gansu_fec_lp2: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff-own`` passed every project check, none listed. gansu_fec_eco2's
figures are its release 1.6 sign-off run's.

.. list-table::
   :header-rows: 1

   * - figure
     - gansu_fec_eco2
     - gansu_fec_lp2, run 4
   * - power on the workload run (goal 75 mW)
     - 102.19 mW
     - 63.71 mW
   * - internal, switching, leakage (beside 36 mW for the macros)
     - 52.70, 13.40, 0.09 mW
     - 16.07, 11.56, 0.09 mW
   * - sign-off's classes: clock, sequential, combinational, macro
     - 10.88, 20.64, 7.02, 63.65 mW
     - 8.81, 10.68, 7.32, 36.90 mW
   * - banks and flag macro
     - 56.64 and 7.02 mW
     - 32.70 and 4.20 mW
   * - bank port and read registers, tile, flag store
     - 2.23, 3.38, 1.08 mW
     - 0.22, 1.25, 0.13 mW
   * - mover, syndrome, frame control, APB registers
     - 4.28, 2.93, 1.27, 0.29 mW
     - 1.33, 2.93, 0.42, 0.29 mW
   * - lane 0: Berlekamp-Massey, Chien-Forney, buffers and control
     - 2.61, 3.31, 3.03 mW
     - 3.32, 3.35, 1.41 mW
   * - clock tree; port, repair and hold buffers
     - 11.29; 2.82 mW
     - 8.71; 3.44 mW
   * - setup at ss, func and shift
     - +1.769, +3.659 ns
     - +1.774, +3.830 ns
   * - hold at ff
     - +0.107 ns
     - +0.115 ns
   * - core_clk skew at ss, tt, ff (clock tree report)
     - 262, 145, 107 ps
     - 207, 137, 114 ps
   * - core_clk insertion at ss, tt, ff (clock tree report)
     - 3.61-3.88, 1.99-2.14, 1.32-1.43 ns
     - 4.18-4.39, 2.29-2.42, 1.51-1.62 ns
   * - clock slew at registers, tt
     - 128 ps
     - 126 ps
   * - global route overflow after repair
     - 58 edges (release 1.1's route)
     - 60 edges, 64 tracks
   * - placed density (cells, taps and buffers on the rows)
     - 54.4% (release 1.1)
     - 54.1%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - static IR drop
     - 0.280%
     - 0.270%

The SRAMs' clock pins fall from 27.55 to 0.80 mW, since a bank's clk0 now
toggles in about 5% of the workload's cycles and the flag macro's in 12%,
and port 1's not at all. The Berlekamp-Massey unit draws more (3.32 against
2.61 mW), which was not traced further. The power
and IR figures rest on the SRAMs' typical-only views and the limits' 4 mW a
macro, and are estimates.

What failed or was not checked:

- The overflow misses its bound by two edges (listed).
- Bank places were not tried, for the reason above.
- The noise check follows the nets' numbering (run record ECO 2 on both
  hand-offs); it passes on run 4 as built.
- The settings of run 4 were judged on fifteen draws; a later netlist may
  land elsewhere in that spread.
- The trials' own script changes (unit regions, more
  routing rounds, placement without timing) were made for the trials and
  are not in the project; the settings that the table's rows name
  (routability aim, room, density limits, seed) are, so those draws can be
  made again with ``PLACE_SEED``.
