Floorplan run record
====================

Gansu-FEC sits in an L: a bounding box 1.2 times as wide as it is high, with
its north-east notch (35% of the width by 40% of the height) left to another
block's buffer. The long arm runs the full width along the south edge, and
the west arm rises above it as far east as the notch. The layout scripts in
``flow/`` build it from the synthesized netlist, one stage and one checkpoint
at a time (``make -f flow/layout.mk layout``).

The figures below are those of layout run 7: the frozen RTL of commit 8df9cf5
(43,737 cells, 10,942 registers, one lane) through the flow of commit 5bddfa3
on four threads. Run 7 is the trial layout ``build/layout_dev/m3g`` made again
into ``build/layout`` by the same scripts. That rebuild was still running when
this record was written, so every layout figure here was read from the
trial's logs and reports, and every sign-off figure from the whole sign-off
run on the trial (``build/m3/signoff_m3g``). Layout run 6 (route run record)
had the same netlist and outline, and gives the before column where a figure
moved.

Outline
-------

The L covers the nine macros, a 30 um halo ring around each, and the standard
cells at 45% utilization of what is left. The cell area is that of the frozen
RTL (synthesis run record, Frozen RTL), which ``SYNTH_CELL_AREA`` in
``flow/settings.mk`` holds:

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
   * - 8 banks of 479.78 x 397.5 um and the 455.3 x 446.46 um flag macro
     - 1,728,974
   * - halo rings, 30 um
     - 507,600
   * - cells at 45% (477,983 um2 of cells)
     - 1,062,184
   * - L
     - 3,298,758

The bounding box holds the L plus the notch, 1 - 0.35 x 0.40 = 0.86 of it, so
its height is sqrt(L / (1.2 x 0.86)). That gives 2,145.4 x 1,787.9 um before
the sizes are put on the grids.

The core is a whole number of 0.46 um sites wide inside a 4.14 um margin
(4,646 sites, 2,137.16 um). Rows start on a whole 2.72 um pitch from the die
corner, so the core bottom is the first row height at or above the margin
that puts the south banks' top edges 0.8 to 1.5 um above a multiple of 6.9 um
(10.88 um, tops at 408.38 um, 1.28 um above). The row count is the one nearest
the target height whose core top does the same, because bank 7 and the flag
macro sit flush with it (651 rows, top at 1,781.60 um, 1.40 um above). The
notch is snapped outwards onto the site and row grid. ``1_floorplan.log``:

.. code-block:: none

   outline: macros 1728974 um2, halos 507600 um2, cells 1062184 um2, L 3298758 um2
   outline: die 2145.44 x 1785.74 um, notch from x 1394.26 y 1068.96 (751.18 x 716.78 um), L area 3292767 um2

The grids take 2.1 um off the height, so the L comes out 0.2% under the rule.
Runs 6 and 7 have the same outline, since it follows from the frozen area
alone.

The first layout, of the two-lane netlist of the first complete RTL (692,221
um2 of cells, 15,565 registers), had a 2,294.9 x 1,916.3 um box with an
804 x 768 um notch. None of its figures stand in this record any more, except
where a line names it.

Arrangement
-----------

Port 0 of both macros (din0, dout0, wmask0, clk0 and addr0[0]) lies on the
bottom edge of the LEF, with addr0[1..] on the left edge, and the supplies are
upright met4 strips. So R0 faces port 0 south and MX north.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
     - top edge (um)
     - port 0 faces
   * - banks 0 to 3
     - MX
     - (4.14, 10.88), (556.60, 10.88), (1,109.06, 10.88), (1,661.52, 10.88)
     - 408.38
     - north, the tile channel
   * - banks 4 to 6
     - R0
     - (556.60, 666.25), (1,109.06, 666.25), (1,661.52, 666.25)
     - 1,063.75
     - south, the tile channel
   * - bank 7
     - R0
     - (4.14, 1,384.10)
     - 1,781.60
     - south
   * - flag macro
     - R0
     - (544.18, 1,335.14)
     - 1,781.60
     - south

Banks 0 and 3 are flush with the west and east core edges and the south banks
spread evenly, which leaves gaps of 72.68 um. Banks 4 to 6 stand over banks 1
to 3, so the tile channel (257.87 um between the rows) is open at its west
end, where the mover sits and the AXI pins are. Their tops sit 1.15 um above
the SRAM grid and 5.21 um under the notch. The flag macro stands 60.26 um east
of bank 7. Rows within 30 um of a macro are cut (``tapcell`` halo), row pieces
under 15 um are dropped, and 15,309 tap cells go into what is left.

The 346 signal pins are placed in four regions:

.. list-table::
   :header-rows: 1

   * - edge, layer
     - region (um)
     - pins
   * - west, met3
     - 418.38 to 1,018.38
     - m_axi_*
   * - south, met2
     - 488.92 to 551.60 (gap of banks 0 and 1)
     - APB requests, apb_clk, apb_rst_n
   * - south, met2
     - 1,041.38 to 1,104.06 (gap of banks 1 and 2)
     - APB responses, irq_done, core_clk, core_rst_n
   * - south, met2
     - 1,593.84 to 1,656.52 (gap of banks 2 and 3)
     - scan_en, scan_mode, scan_in, scan_out

In the layout database the notch has no rows, a placement blockage and an
obstruction on every routing layer. pdngen keeps its straps out of it, and
``place_pins`` has its two edges excluded. The die stays the bounding box, so
the DEF is a rectangle and the L exists there only through these keep-outs.
The LEF abstract is the bounding box too, but it obstructs the L and leaves
the notch open, so that the top can place and reach its buffer there
(integration notes, section LEF abstract).

Power grid
----------

The grid has met1 rails (0.48 um) on every row, met4 straps of 1.6 um at a
108.8 um pitch over the logic, and met5 straps of 3.2 um at a 55.2 um pitch
over the whole L, which are the block's supply pins. There are 32 met5 straps
of each net: 19 cross the long arm from edge to edge and 13 cross the west arm
from the west edge to the notch. Each met5 strap that crosses a macro's vccd1
or vssd1 met4 strip is joined to it by a via (a macro grid of met4 to met5
connections only), so every bank meets about seven straps of each net on each
of its two strips.

The grid generator left out ten of those vias on VDD, where a met5 strap only
grazes the top end of a strip (banks 4 to 6 at 1,058.1 um, bank 7 and the flag
macro at 1,775.7 um):

.. code-block:: none

   [WARNING PDN-0110] No via inserted between met4 and met5 at (561.3600, 1058.0800) - (563.1000, 1058.9900) on VDD

Each of those strips still meets its other straps, and sign-off's grid check
found no supply pin or shape cut off.

We sized the grid for 3% per rail with all current drawn evenly and the straps
fed only where the top can reach them: at both ends in the long arm and at
the west end in the west arm, whose straps end at the notch. The figure is
100 mW (9 x 4 mW of macros and a generous 64 mW of logic), 55.6 mA over the
3.29 mm2 of the L, or J = 1.69e-8 A/um2. With sheet resistances of 0.125
(met1), 0.047 (met4) and 0.0285 ohm/sq (met5):

.. list-table::
   :header-rows: 1

   * - layer
     - current per um of wire
     - span
     - drop
   * - met5, west arm fed from the west edge only
     - J x 55.2 = 9.3e-7 A/um
     - 1,394 um, one end: i R L^2 / 2
     - 8.1 mV (0.45%)
   * - met5, long arm fed from both edges
     - 9.3e-7 A/um
     - 2,145 um: i R L^2 / 8
     - 4.8 mV (0.27%)
   * - met4 between met5 straps of its net
     - J x 108.8 = 1.8e-6 A/um
     - 55.2 um
     - 0.02 mV
   * - met1 rail between met4 straps
     - J x 2.72 = 4.6e-8 A/um
     - 108.8 um
     - 0.02 mV

The worst rail drops about 0.5% on this model, so a local current ten times
the mean still stays under 3%. met5 carries no signals, so its width costs
nothing. The met4 straps take about five 0.92 um tracks in every 108.8 um (4%
of met4).

Sign-off's static IR check feeds the grid at the 51 strap ends of each net
that the top can join (``signoff/power_sources.toml``, written from the routed
DEF by ``scripts/power_sources.py``). On run 7 it reported:

.. code-block:: none

   drop/VDD pass 0.27939 % (at most 3), 5.03 mV at u_tile.u_bank4.u_macro (796.49, 865)
   drop/VSS pass 0.24089 % (at most 3), 4.34 mV at clkbuf_3_2_0_core_clk (949.9, 1098.88)

.. list-table::
   :header-rows: 1

   * - run
     - feeds
     - worst drop
   * - 6
     - every strap over its whole length (the former setting)
     - 0.06% (1.07 mV)
   * - 6
     - strap ends at the block's edges
     - 0.28% (5.07 mV)
   * - 7
     - strap ends at the block's edges
     - 0.279% (5.03 mV)

The worst point is in the long arm, on bank 4, and is close to the long arm's
4.8 mV of the hand model. The west arm stays below it (VSS 4.34 mV just above
bank 4) and well below the model's 8.1 mV, probably because the met4 straps
west of bank 4 tie its met5 straps to those of the long arm, which are fed at
both ends. The figure is within the 0.5% that the integration notes claim for
the block out of the specification's 3%, so the grid was not changed. It rests
on sign-off's 101.8 mW, whose SRAM share comes from their typical Liberty and
the 4 mW a macro of the specification's limits, so it is an estimate like the
hand model.

Scan
----

After the floorplan every flop becomes its sky130_fd_sc_hd scan twin, with SCE
on scan_en: 10,942 in all, of which 6,386 sdfxtp_1, 4,402 sdfrtp_1 and 154 of
other drives and set types. After a first global placement the chains are
stitched by location along a serpentine of 40 um bands. Domains are traced
from each flop's clock pin through buffers and clock gates.
``scan_chains.txt`` of run 7:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
   * - 0 to 6
     - core_clk
     - 1,527 each (10,689)
   * - 7
     - apb_clk
     - 253

The six synchronizer pairs found by name (``stage1`` followed by ``stage2`` on
its Q) stay together, so a first stage is never last. scan_out leaves its
tie-low buffer for a buf_2 from the chain's last Q, and the old tie and
buffers are removed. ``repair_design -case_ports`` builds the scan_en tree
despite the case analysis in the functional SDC, and after placement scan_en
drives one buffer. The two-lane layout had 15,565 flops, in seven chains of
2,187 or 2,188 and the same 253 on chain 7.

Crossings of the bank rows (design review, R9)
----------------------------------------------

``flow/crossings.tcl`` counts, on the placed design, the nets with pins on both
sides of each bank row, against the vertical tracks of the openings they can
use (met2 at 0.46 um and met4 at 0.92 um, less the global router's adjustments
of 0.35 and 0.10). Cells in a row's gaps count on neither side. From
``crossings.rpt`` of run 7, with run 6's counts:

.. list-table::
   :header-rows: 1

   * - cut
     - nets, run 7
     - nets, run 6
     - opening
     - width (um)
     - derated tracks
   * - north row (banks 4 to 6), all
     - 124
     - 127
     - gap 4|5 and the open west end
     - 629.3
     - 1,504
   * - north row, every pin east of bank 4
     - 119
     - 120
     - gap 4|5
     - 72.7
     - 173
   * - inside corner
     - 36
     - 43
     - gap 4|5 (gap 5|6 ends under the notch)
     - 72.7
     - 173
   * - south row (banks 0 to 3)
     - 450
     - 450
     - three gaps between the banks
     - 218.0
     - 521

Every cut has room. The south row is still the tightest, at 86% of its
derated tracks, because the placer fills the rows left in each south gap with
tile and APB logic that talks to the channel. Gap 5|6 lies wholly under the
notch, and bank 5's top edge is 5.21 um below it. The report's last line gives
that slot as 7.7 um, because the script measures it to the notch edge before
the floorplan snaps it onto the row grid.

At two lanes, with 122 um gaps, the south row had 868 nets against 878 derated
tracks. Soft blockages over the south gaps, to move that logic up into the
channel, were kept as the first remedy and have not been needed at one lane.

Global route
------------

The global router keeps back 45%, 35%, 15% and 10% of met1 to met4. Its final
congestion on run 7, before repair (``7_groute.log``):

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            255999        104737           40.91%             1 /  0 / 29
   met2            284642        135124           47.47%             0 /  0 /  0
   met3            254166        112482           44.26%             1 /  0 / 26
   met4            200450         45847           22.87%             0 /  0 /  0
   Total           995257        398190           40.01%             2 /  0 / 55

The router named the area from (1,214.4, 593.4) to (1,242.0, 621.0) um as the
tightest, at 99% of what detailed routing can fill, with none of the die above
100%.

That is 55 tracks over on 55 gcell edges, all of them with free tracks left,
and 66 over on 66 edges after repair (run 6: 67). The tightest area is in the
tile channel above bank 2. Detailed routing ended with no marker, as on every
earlier run (route run record). The two-lane layout ended its global route
with 90 tracks over on 88 edges.

Timing
------

With the functional SDC (scan flops, clock gates, 5% derates, 10% on the
SRAMs, 0.4 ns setup uncertainty on core_clk), setup at ss_100C_1v60 and hold
at the worst corner timed by the stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placed, ideal clocks (``5_place_timing.rpt``)
     - 2.07
     - 0.00
     - 0.41
   * - global route after repair, both corners (``7_groute_timing.rpt``)
     - 2.11
     - 0.00
     - 0.11
   * - sign-off on the extracted layout (run 6 in brackets)
     - 2.109 (2.056)
     - 0
     - 0.111 (0.116)

Placement runs at a target density of 0.65 (minimum feasible 0.53) with a
second repair on the legal places. Those two settings date from the two-lane
layout, where a target of 0.55 and one repair left -7.1 ns after legalization
moved cells up to 265 um. Run 7's stages took 1 s (floorplan), under 1 s each
(scan swap, grid, stitch), 11 s (placement) and 10 s (global route).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (``make -f flow/layout.mk check_floorplan``)
holds the placed DEF and the settings to the plan: the outline rule and aspect
ratio, the utilization after macros and halos, the notch and halos empty, pin
sides, macro orientations and SRAM top edges, eight chains of the right clocks
ending on their scan_out, and met1 to met4 for signals. On run 7:

.. code-block:: none

   check_floorplan: die 2145.44 x 1785.74 um, aspect 1.201
   check_floorplan: L area 3294830 um2 against 3298758 um2 by the outline rule
   check_floorplan: utilization after macros and halos: 45.2% synthesized, 58.6% placed (620235 um2 of cells, taps and buffers)
   check_floorplan: PASS

The check measures the L with the notch at its nominal size, before it is
snapped onto the grids, so its area differs slightly from the floorplan
log's. A copy of the two-lane
placed DEF with bank 4 turned to FS and m_axi_araddr[0] moved to the south
edge failed it as it should:

.. code-block:: none

   check_floorplan: fail: u_tile.u_bank4.u_macro has port 0 facing north, not south
   check_floorplan: fail: pin m_axi_araddr[0] is not on the west edge above the south banks
   check_floorplan: FAIL (2 findings)

Not checked
-----------

The rebuild of run 7 into ``build/layout`` has the trial's final DEF byte for
byte (closure run record). The failing copy of the floorplan check was made on
the two-lane layout and not repeated at one lane. The scan shift through run
7's eight chains passed with the project's own checks after its sign-off run.
Synchronizers are found by the register names ``stage1`` and ``stage2``, so a
renamed one would be missed. The IR figure is static, on estimated SRAM power,
and current density in the grid was not judged. The whole sign-off run on run
7 with ``--record`` gave SIGNOFF PASS and wrote its figures to
``runs/signoff.csv``.

Checks that read the built layout
---------------------------------

Release 1.1 corrected both checks of this record. The crossing check and the
floorplan check now take the notch from its placement blockage in the
database, each pin at its own shapes and the tracks from the track grids,
where they used the nominal notch and the centre of each instance. On layout
run 8 (one lane, release 1.1) the crossing check gives:

.. code-block:: none

   north row, all                  126 nets  the open west end and gap 4|5                629.3 um    1503 tracks
   north row, east of bank 4       121 nets  gap 4|5 (gap 5|6 under the notch)             72.7 um     172 tracks
   inside corner                    38 nets  gap 4|5 (gap 5|6 under the notch)             72.7 um     172 tracks
   south row                       158 nets  three gaps between banks 0 to 3              218.0 um     518 tracks
   gap 5|6 72.7 um, slot between bank 5 and the notch 5.21 um (15 tracks)
   crossings: PASS

The slot between bank 5 and the notch now reads 5.21 um, as built, where it
read 7.7 um. The south row carries 158 nets and not 450, because the south
banks' port 0 pins on the channel edge no longer count as crossing it, and
no cell stands in the south gaps, whose rows (12.7 um between the halos) are
under the 15 um minimum. The floorplan check gives placed utilization on the
rows as cut, 54.4%, where it gave 58.6% against the nominal area after full
halos.

Each check is run once on a broken copy of the placed design in the layout
goal (``make -f flow/layout.mk check_floorplan_bad crossings_bad``). On
layout run 8 they reported:

.. code-block:: none

   check_floorplan: fail: u_tile.u_bank5.u_macro lies in the notch
   check_floorplan: fail: notch_bottom is 1071.68 um in the database and 1068.960 um in floorplan.env
   crossings: fail: bank 5 reaches 1.69 um into the notch
   crossings: fail: north row, east of bank 4: 121 nets on 4 derated tracks

The same faults failed both checks on the two-lane layout too (floorplan run
record of the two-lane grade).

