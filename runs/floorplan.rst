Floorplan run record
====================

Gansu-FEC sits in an L: a bounding box of about 1.2:1 with its north-east notch
(35% of the width by 40% of the height) left to another block's buffer. The
layout scripts in ``flow/`` build it from the synthesized netlist, one stage
and one checkpoint at a time (``make -f flow/layout.mk layout``). The figures
below come from the run of the synthesized netlist of the first complete RTL
(62,963 cells, 15,565 registers, two lanes) into ``build/layout``, unless a
line names another run.

Outline
-------

The L covers the nine macros, a 30 um halo ring around each, and the standard
cells at 45% utilization of what is left. With the plan's 470,000 um2 of cells:

.. list-table::
   :header-rows: 1

   * - part
     - plan (um2)
     - first netlist (um2)
   * - 8 banks of 479.78 x 397.5 um and the 455.3 x 446.46 um flag macro
     - 1,728,974
     - 1,728,974
   * - halo rings, 30 um
     - 507,600
     - 507,600
   * - cells at 45%
     - 1,044,444 (470,000 of cells)
     - 1,538,269 (692,221 of cells)
   * - L
     - 3,281,018
     - 3,774,843

The bounding box holds the L plus the notch, 1 - 0.35 x 0.40 = 0.86 of it, so
its height is sqrt(L / (1.2 x 0.86)). For the plan that gives 2,139.5 x
1,785.7 um with a 749 x 717 um notch (dev run ``build/layout_dev/run``). The
first netlist has 47% more cell area than the plan, so its outline is 2,294.9
x 1,916.3 um with an 804 x 768 um notch. ``SYNTH_CELL_AREA`` in
``flow/settings.mk`` holds the synthesized area (the netlist's area less the
macros), and the outline follows it at RTL freeze by the same rule.

Sizes are then put on the grids. The core is a whole number of 0.46 um sites
wide. Rows start on a whole 2.72 um pitch from the die corner, so the core
bottom is the first row height at or above the 4.14 um margin that puts the
south banks' top edges 0.8 to 1.5 um above a multiple of 6.9 um (10.88 um,
tops at 408.38 um, 1.28 um above). The row count is the one nearest the target
height whose core top does the same, because bank 7 and the flag macro sit
flush with it (top at 1,912.16 um, 0.86 um above). The notch is snapped
outwards onto the site and row grid.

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
     - port 0 faces
   * - banks 0 to 3
     - MX
     - (4.14, 10.88), (606.28, 10.88), (1208.42, 10.88), (1810.56, 10.88)
     - north, the tile channel
   * - banks 4 to 6
     - R0
     - (606.28, 749.05), (1208.42, 749.05), (1810.56, 749.05)
     - south, the tile channel
   * - bank 7
     - R0
     - (4.14, 1514.66)
     - south
   * - flag macro
     - R0
     - (544.18, 1465.70)
     - south

Banks 0 and 3 are flush with the west and east core edges and the south banks
spread evenly, which leaves 122 um channels (60 um at the plan's size). Banks 4
to 6 stand over banks 1 to 3, so the tile channel (341 um between the rows) is
open at its west end, where the mover sits and the AXI pins are (west edge,
from 418 um up). Their tops sit 1.3 um above the grid, 1.3 um under the notch.
APB, irq_done, the clocks, resets and scan pins are on the south edge in the
three channels between the south banks. Rows within 30 um of a macro are cut
(``tapcell`` halo), and row pieces under 15 um are dropped.

The notch has no rows, a placement blockage and a routing blockage on every
routing layer. pdngen keeps its straps out of it, and ``place_pins`` has its
two edges excluded. The die stays the bounding box, so the DEF and the LEF
written from it are rectangles; the L exists only through these keep-outs.

Power grid
----------

The grid has met1 rails (0.48 um) on every row, met4 straps of 1.6 um at a
108.8 um pitch over the logic, and met5 straps of 3.2 um at a 55.2 um pitch
over everything, which are the block's supply pins. Each met5 strap that
crosses a macro's vccd1 or vssd1 met4 strip is joined to it by a via (a macro
grid of met4 to met5 connections only). Every bank then meets about seven
straps of each net on each of its two strips.

We sized it for 3% per rail with all current drawn evenly and the straps fed at
the die edge only, so the grid does not rely on where the top feeds it. The
figure is 100 mW (9 x 4 mW of macros and a generous 64 mW of logic), 55.6 mA
over 3.78 mm2, or J = 1.47e-8 A/um2. With sheet resistances of 0.125 (met1),
0.047 (met4) and 0.0285 ohm/sq (met5):

.. list-table::
   :header-rows: 1

   * - layer
     - current per um of wire
     - span
     - drop
   * - met5, north arm fed from the west edge only
     - J x 55.2 = 8.1e-7 A/um
     - 1,491 um, one end: i R L^2 / 2
     - 8.0 mV (0.44%)
   * - met5, long arm fed from both edges
     - 8.1e-7 A/um
     - 2,295 um: i R L^2 / 8
     - 4.7 mV (0.26%)
   * - met4 between met5 straps of its net
     - J x 108.8 = 1.6e-6 A/um
     - 55.2 um
     - 0.02 mV
   * - met1 rail between met4 straps
     - J x 2.72 = 4.0e-8 A/um
     - 108.8 um
     - 0.02 mV

The worst rail drops about 0.5% on this model, so a local current ten times the
mean still stays under 3%. met5 carries no signals here, so its width costs
nothing. The met4 straps take about five 0.92 um tracks in every 108.8 um (4%
of met4). The signoff ir check has not been run on this grid yet.

Scan
----

After the floorplan, every flop becomes its sky130_fd_sc_hd scan twin (15,565:
8,654 sdfxtp_1, 6,817 sdfrtp_1 and a few others) with SCE on scan_en. After a
first global placement the chains are stitched by location along a serpentine
of 40 um bands: 15,312 flops on core_clk in seven chains of 2,187 or 2,188, and
253 on apb_clk in chain 7. Domains are traced from each flop's clock pin
through buffers and clock gates. The six synchronizer pairs found by name
(``stage1`` followed by ``stage2`` on its Q) stay together, so a first stage is
never last. scan_out leaves its tie-low buffer for a buf_2 from the chain's
last Q, and the old tie and buffers are removed. ``repair_design -case_ports``
builds the scan_en tree despite the case analysis in the functional SDC
(scan_en drives one buffer after placement).

Crossings of the bank rows (review finding R9)
----------------------------------------------

``flow/crossings.tcl`` counts, on the placed design, the nets with pins on both
sides of each bank row, against the vertical tracks of the openings they can
use (met2 at 0.46 um and met4 at 0.92 um, less the global router's adjustments
of 0.35 and 0.10). Cells in a row's gaps count on neither side.

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - opening
     - width (um)
     - derated tracks
   * - north row (banks 4 to 6), all
     - 62
     - gap 4|5 and the open west end
     - 728.6
     - 1,742
   * - north row, every pin east of bank 4
     - 27
     - gap 4|5
     - 122.4
     - 292
   * - inside corner
     - 4
     - gap 4|5 (gap 5|6 ends 3.2 um under the notch)
     - 122.4
     - 292
   * - south row (banks 0 to 3)
     - 868
     - three gaps between the banks
     - 367.5
     - 878

The north row and the corner are far from full. The south row is the tight
one: 868 nets against 878 tracks, because the placer fills the 62 um of rows
left in each south gap with tile and APB logic that talks to the channel. The
global router still finds room, but 12 of its 86 overflowing gcells lie below
the south banks' top edge, in those gaps. Soft blockages over the south gaps,
so that this logic moves up into the channel, are the first fix to try if
detailed routing struggles there.

The figures above are from the two-lane netlist. The frozen one-lane RTL has
a smaller outline (synthesis run record, Frozen RTL), so its gaps are
narrower. ``make crossings`` on layout run 6 (``runs/route.rst``) gave:

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - opening
     - width (um)
     - derated tracks
   * - north row (banks 4 to 6), all
     - 127
     - gap 4|5 and the open west end
     - 629.3
     - 1,504
   * - north row, every pin east of bank 4
     - 120
     - gap 4|5
     - 72.7
     - 173
   * - inside corner
     - 43
     - gap 4|5 (gap 5|6 ends under the notch)
     - 72.7
     - 173
   * - south row (banks 0 to 3)
     - 450
     - three gaps between the banks
     - 218.0
     - 521

Every cut has room at one lane. The global router of that run ended with 59
tracks over its derated capacity on 58 gcell edges and no edge short of real
tracks, and detailed routing finished with no marker.

Global route
------------

Final congestion of ``6_groute`` (layer adjustments 0.45, 0.35, 0.15 and 0.10
on met1 to met4):

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            323632        120224           37.15%             2 /  0 / 50
   met2            372908        168903           45.29%             0 /  2 /  9
   met3            333821        132943           39.82%             1 /  0 / 31
   met4            262011         57723           22.03%             0 /  0 /  0
   Total          1292372        479793           37.12%             3 /  2 / 90
   Tightest area (1159.2, 469.2) (1186.8, 496.8) um: 103% of what detailed routing can fill

That is 90 tracks over on 88 gcell edges, every one of them with free tracks
left. An earlier run of the same inputs, whose scripts differed only in how
they wrote the timing report, ended with 265 over on 253 edges, with its
tightest gcells in the west arm where the lanes meet bank 4's west end. The
tightest area of this run is in the tile channel just above bank 2.
``6_groute_congestion.rpt`` lists every overflowing gcell and ``layout.png``
shows the routed design.

Timing
------

At ss_100C_1v60 with the functional SDC (scan flops, clock gates, 5% derates,
10% on the SRAMs, 0.4 ns setup uncertainty), ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - place density
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placed, one repair
     - 0.55
     - -7.107
     - -59.524
     - 0.169
   * - placed, repair again after legalization
     - 0.65
     - 0.52
     - 0.00
     - 0.18
   * - global route, same run
     - 0.65
     - -0.14
     - -0.22
     - 0.19

The first placement packed to a target density of 0.55 against a minimum of
0.53, and legalization then moved cells up to 265 um (lane 1's Chien search
flop drove 0.27 pF with a 3.9 ns slew). A target of 0.65 and a second repair
on the legal places fixed that. After global route the worst paths run from
the tile's sweep address register ``u_tile.engine_col[10]`` and
``u_tile.slot_col[9]`` to the addr0 pins of banks 0 and 2, across the tile
channel. Each stage ran in under 15 s on four threads (floorplan 1 s, scan swap
and grid under 1 s, stitch 1 s, placement 14 s, global route 2 to 4 s).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (``make -f flow/layout.mk check_floorplan``)
holds the placed DEF and the settings to the plan: the outline rule and aspect
ratio, the utilization after macros and halos (44.8% synthesized, 57.0% placed
with scan flops, taps and buffers), the notch and halos empty, pin sides,
macro orientations and SRAM top edges, eight chains of the right clocks ending
on their scan_out, and met1 to met4 for signals. On this run it passes. A copy
of the placed DEF with bank 4 turned to FS and m_axi_araddr[0] moved to the
south edge failed it as it should:

.. code-block:: none

   check_floorplan: fail: u_tile.u_bank4.u_macro has port 0 facing north, not south
   check_floorplan: fail: pin m_axi_araddr[0] is not on the west edge above the south banks
   check_floorplan: FAIL (2 findings)

Not checked yet
---------------

The clock tree, detailed routing, antennas and the signoff checks (early, ir
and timing) have not been run on this layout. The chains were traced by the
check but not flushed in simulation. Synchronizers are found by the register
names ``stage1`` and ``stage2``, so a renamed one would be missed.
