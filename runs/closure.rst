Closure run record
==================

After the first whole sign-off pass (layout run 6, frozen RTL 8df9cf5) we
went back to three figures that the receiver top will meet: the clock tree's
latency, the global router's overflow and the static IR drop at the places
where the top can really feed the grid. The RTL did not change. Trial layouts
went to ``build/layout_dev/m3*`` and were judged at the clock tree or the
global route, and the chosen flow became layout run 7 (flow of commit
5bddfa3). Layout run 6 was rebuilt from its own commit (6d6b1de) for the
before figures, and came out identical (tree latency 3,867.5 to 3,947.6 ps at
the clock tree stage, 67 tracks of overflow).

Clock trees
-----------

Run 6 built both trees from stock settings: a skew bound of 150 ps, a slew aim
of 200 ps at the slow corner and a clkbuf_16 root, with the clock gates kept
where the placer left them and never copied. The tree stage reported that
core_clk reached a clock gate 1,775.5 ps before its last register, that it had
kept back 307 ps for cells, legalizing and routing, and a latency of 3,867.5
to 3,947.6 ps with 80.1 ps of skew and at most 198.1 ps of slew at a register.
The router's own lines are in ``tools/logs/clock_tree_run6.txt``.

Tracing the deepest branch showed two causes. The gates stood by their enable
logic, up to 1.2 mm from their registers (the BM's omega gate 1,204 um, the
Chien/Forney evaluation gate 781 um), so the branches behind them were long,
and the tree wandered west and back east to reach them. And the 150 ps bound
was smaller than the reserve that the tree builder keeps for legalization and
routing (307 ps), so every branch was padded towards the slowest. With no
bound at all the same tree came to 2.72 to 2.81 ns, with 92 ps of skew.

The clock tree stage (``flow/cts.tcl``) now:

* moves each gate to the middle of its registers before the tree is built,
* lets the tree builder copy a gate for each cluster of its registers (21
  gates became 34),
* bounds the skew at 250 ps, the 2% of the period that sign-off allows between
  registers on port paths,
* places the root at the mouth of the pin's gap, and routes the wire up the
  gap and the top three levels at twice the width and spacing on met3 and
  met4.

The derivation of the expected levels and delay is in the specification,
section Clock trees. Two ideas did not help and were dropped: sink clusters
set by hand (16, 24 or 40 sinks within 80 to 150 um gave 2.92 to 3.34 ns
against 2.72 to 2.81 with the builder's own clusters), and splitting every
gate of more than 256 registers by k-means before the tree (3.29 to 3.38 ns,
since the upper tree then had more sinks to balance). Keeping the gates at
sdlclkp_4 was also worse (3.18 to 3.24 ns).

Figures from ``scripts/clock_tree_report.tcl`` on the extracted layout, each
corner in a session of its own, for core_clk:

.. list-table::
   :header-rows: 1

   * - figure
     - run 6, ss
     - run 7, ss
     - run 6, ff
     - run 7, ff
   * - insertion delay (ns)
     - 3.945 to 4.161
     - 3.015 to 3.225
     - 1.403 to 1.535
     - 1.084 to 1.201
   * - skew (ps)
     - 216
     - 210
     - 132
     - 118
   * - levels
     - 11 to 14
     - 9 to 11
     - 11 to 14
     - 9 to 11
   * - tree cells, gates
     - 945, 21
     - 748, 34
     - 945, 21
     - 748, 34
   * - clock power (mW)
     - 10.95
     - 10.35
     - 15.12
     - 14.38

apb_clk stays at 4 levels, 1.39 to 1.41 ns at ss before and 1.43 to 1.44 ns
after. Sign-off's own figures moved the same way: core_clk arrival 3.98 to
3.04 ns at ss, 2.22 to 1.70 ns at tt and 1.48 to 1.14 ns at ff, clock skew 247
to 156 ps, port skew 155 to 81 ps, clock power at tt 11.26 to 10.47 mW, and
setup slack at ss 2.056 to 2.109 ns. The largest lead of a read register over
its macro fell from 120 ps (flag macro) to 78 ps (bank 3), against the 6.25 ns
half period.

Global route overflow
---------------------

Every run has reached detailed routing with a few tracks over the global
router's adjusted capacity. Run 6 ended the global route with 67 gcell edges
over by one track each after repair, all horizontal, on met1 and met3, in the
tile channel above banks 1 and 2 and in the north arm's lane logic. No edge
was short of real tracks, and the detailed router closed in six iterations
with no marker.

We counted the horizontal guides that cross the channel (y 408 to 666 um) at
each x. The cross-section peaks at x = 662 um with 592 tracks (301 on met1,
291 on met3) and falls to 375 at x = 1,049 um, in the gap of the bank
columns. Of the 622 nets that cross x = 665 um, 442 belong to the tile (its
own nets and the repair buffers on them), so the channel above bank 1 carries
the tile's own wiring between its shared logic (placed around x = 714 um) and
the eight banks. Rows lose met1 tracks to the rails, so a gcell edge in the
rows offers 11 to 13 tracks against 16 to 20 in the rail-free halo, and the
hottest edges sit in the rows. Pin density is high there too (246 pins in a
27.6 um bin, the top 1% of the die, mostly nand2, xor2 and xnor2).

Four remedies by placement, each from that analysis, judged at the global
route (gcell edges over after repair):

.. list-table::
   :header-rows: 1

   * - attempt
     - reason
     - edges over
   * - run 6 placement, new clock tree
     - reference
     - 45
   * - routability-driven placement
     - swell cells where the routes are crowded; the placer did not see the router's reserve and changed nothing
     - 49
   * - the same, with the router's reserve set before placement and an aim of 90% (80%)
     - the placer sees the capacity the router will have
     - 39 (41)
   * - density limit of 45% over the channel above bank 1 (and bank 2); 50% over the whole channel
     - fewer cells and pins where the edges overflow
     - 92 (44); 169
   * - one site of padding on nand2, xor2 and xnor2 (left, both sides, both at density 0.70)
     - lower pin density in the GF logic
     - 84, 90, 120
   * - each bank's port and read registers held in a region at its pins (30 or 50 um deep)
     - shorter nets from the halo rows to the bank pins
     - 78, 94
   * - global density 0.60 (0.70 with the reserve seen)
     - spread everything
     - 124 (154)

Every change that spread cells made it worse, because longer wires cross the
same cross-section. Seeing the router's reserve helped most and is kept
(``flow/place.tcl``). Run 7, with the same settings from a fresh floorplan,
ended at 55 edges after the first route and 66 after repair, so the scatter
between near-identical placements (39 to 66) is as large as any gain, and
giving the global router 100 or 200 rounds stopped at the same 46 edges
after its tenth round. The item
stays open: the channel above banks 1 and 2 is within a few percent of its
horizontal capacity at the router's reserve of 45% on met1 and 15% on met3,
and the outline, the bank rows and the RTL are fixed. At the 63 edges of run 7's congestion
report the routed layout runs 14.9 horizontal wires on average across each
edge, 24 at most (15 on met1, 9 on met3), against 30 raw tracks (20 on met1,
10 on met3) and an adjusted capacity of 13.6 on average, counted from the
final DEF. Run 7's detailed route
reached no marker in its sixth iteration (1,387, 429, 93, 19, 19, 0), as
every run has (run 6: 1,593, 519, 131, 49, 15, 0).

IR drop at the feed points
--------------------------

Run 6's 0.06% came from feeding every met5 strap over its whole length. The
straps are the block's supply pins on the top metal, so the top can join them
only where they end at the block's edges: both ends of each strap in the long
arm, and only the west end in the north arm, whose straps end at the notch.
``scripts/power_sources.py`` reads those ends from the routed DEF (51 points
for each of VDD and VSS) into ``signoff/power_sources.toml``, which the
sign-off configuration includes, and ``make check-power-sources`` fails when
the committed file no longer matches the layout (seen once with one feed
point moved by 0.7 um).

.. list-table::
   :header-rows: 1

   * - run
     - feeds
     - drop
   * - 6
     - every strap, whole length
     - 0.06% (1.07 mV)
   * - 6
     - strap ends at the block's edges
     - 0.28% (5.07 mV)
   * - 7
     - strap ends at the block's edges
     - 0.279% (5.03 mV)

The hand estimate of the floorplan run record was 0.45%, nearly all along the
north arm's straps, and the block claims 0.5% of the specification's 3%, so
the grid stays as it is. The figure rests on sign-off's power of 101.8 mW,
whose SRAM share is the limits' 4 mW a macro, and is an estimate for that
reason. Current density was not judged.

Run 7
-----

``make layout finish views`` rebuilt run 7 in ``build/layout`` from the
committed flow, and its final DEF is byte for byte that of the trial layout
m3g, so the trial figures above are run 7's. Its whole sign-off run with
``--record`` (``build/signoff/full``) ended::

   PASS  slack        45 of 45 items passed, 114 s
   PASS  drc          3 of 3 items passed, 926 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gansu_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup slack, ss, func and shift (ns)
     - 2.056, 4.125
     - 2.109, 3.303
   * - hold slack, ff (ns)
     - 0.116
     - 0.111
   * - cell area (um2)
     - 625,430
     - 621,574
   * - wire length (m)
     - 2.750
     - 2.771
   * - power (mW)
     - 102.75
     - 101.82
   * - IR drop, each rail
     - 0.06% (whole straps fed)
     - 0.279% (strap ends)

The project's own checks passed on run 7 as well: clock slew (11 s), scan
shift through the eight chains, four-state simulations, floorplan and
placed-design gates, the view checks (184 s), the feed points, the bench-side
tile checks, the long runs and the lane range.

Bench-side checks
-----------------

The checks that the tile read takes exactly four cycles and that write-back
reads are served at once, the new reset and drain cases and the long frames
are in the run record of the long bench runs and tile checks. Sign-off's bench
may not reach inside the design, so the bound checks run in ``make
bench-tile`` on the six listed runs, and not inside sign-off's bench, gate and
mutant runs.
