Floorplan run record, two-lane grade
====================================

The two-lane grade starts from its own outline, derived by the specification's
45% rule from its synthesized area (specification, section Two-lane grade).
We judged each arrangement at placement and global route, on trial layouts in
``build/lanes2/layout_dev``, before any detailed routing. Every trial ran the
committed flow of its time at four threads unless it says otherwise.

The one-lane arrangement at the larger outline
----------------------------------------------

The first trial kept the one-lane floorplan as it was: three banks in the
north row, bank 7 and the flag macro in the west arm. Placement met timing,
but the global route ended with 560 tracks over on 529 gcell edges, nearly
all horizontal, in the middle of the tile channel (x = 1,000 to 1,300 um,
y = 400 to 800 um). The congestion report names nets of lane 0 and long
buffered read-data nets of banks 2, 3, 5 and 6.

The centroid of each unit on the placed design showed the cause. Lane 1 sat
in the west arm, but lane 0 had no room there and was spread along the
channel from x = 1,000 to 2,290 um (centroid at 1,557, 615 um), between the
syndrome unit in the west and the banks in the east. Its own wiring then
crossed the tile's read and write paths in the channel.

Lane region
-----------

We first held both lanes to the north arm with a placement region. The
placer treats a region as a fence: it kept every other cell out of it, and
the first trial stopped in legalization, 193,455 sites short, because the
buffers that repair adds for the lanes may not stand beside them. Releasing
the region after global placement (trial r2) placed, but the global placer's
wirelength with the region grew from 2.5 to 44 m, and the global route
overflowed on 61% of the die with setup at -5 ns. We dropped regions.

Four banks in the north row
---------------------------

The north arm needs to be whole and large enough for both lanes without a
fence. Bank 7 therefore moved into the north row over bank 0, which the
outline's width allows (four banks and three 122 um gaps in 2,286 um), and
the flag macro stands alone in the north-west corner. The tile channel is
then closed at its west end, and the AXI pins take its whole mouth. With
nothing else changed (trial r3) the lanes went to the north arm, and the
overflow fell to 23 tracks on 22 edges, with setup at +1.84 ns and hold at
+0.10 ns after repair at the global route. Trial r3 was taken to GDS and
detailed routing ended with no marker.

The remaining edges were single tracks in the channel, where the via stacks
of the met4 straps leave 11 to 14 horizontal tracks in a gcell against about
20 elsewhere. Placement's routability aim at 80% of the tracks left after the
router's reserve, in place of 90% (trial r4), took them to 9 edges. Four of
these were vertical, along the west edge beside bank 7, whose address pins on
the LEF's left edge face the 4 um strip at the die's edge. Mirroring bank 7
to MY turns them east, but the placement that followed split lane 0 across
the north row, and the overflow rose to 1,149 tracks with the flag macro
mirrored too (r5) and to 25 with bank 7 alone (r8), so we kept R0.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow after repair (edges, tracks)
     - setup, hold after repair (ns)
   * - first
     - one-lane arrangement
     - 529, 560
     - +1.12, not recorded
   * - r2
     - lane region released after global placement
     - 61% of the die over
     - -5.05, +0.01
   * - r3
     - four banks in the north row
     - 22, 23
     - +1.84, +0.10
   * - r4
     - routability aim 80%
     - 9, 9
     - +1.74, +0.11
   * - r5
     - bank 7 and the flag macro mirrored
     - 753, 1,149
     - +1.13, +0.11
   * - r8
     - bank 7 mirrored
     - 25, 25
     - +1.75, +0.11
   * - r9
     - r4 with clock trees from clock cells only (clock cells run record)
     - 19, 19
     - +1.23, +0.12
   * - r10
     - r9 with the row under the notch cut
     - 15, 15
     - +1.31, +0.10

Trial r10 routed with no marker, no wiring fault and no antenna violation,
with setup +1.20 ns and hold +0.115 ns at the router's last timing.

The row under the notch
-----------------------

A whole sign-off run on the layout of trial r4's flow failed one check, the
grid: 30 cells in gap 5|6 had no ground. They stood in the row whose top
edge is the notch's south edge. Its top rail lies on that edge, where the
grid keeps out. At two lanes that rail is VGND, and the VSS met4 strap in the
gap ends at 1,144.08 um, below the row. The floorplan now cuts that row back to the notch's west edge
like the rows in the notch, and the grid check passes on trial r10.

Placed figures
--------------

On trial r10's placed design 90% of the lanes' 475,059 um2 of cells stand in
the north arm and 10% in the channel, and the arm's 862,758 um2 of rows are
56% full. The crossing count (``make crossings``), with cells in the north
row's gaps counted on their side of the row's middle line:

.. code-block:: none

   north row, all                  196 nets  the open west end and gap 7|4 and gap 4|5    248.9 um     592 tracks
   south row                       509 nets  three gaps between banks 0 to 3              367.1 um     875 tracks
   gap 5|6 122.4 um, slot between bank 5 and the notch 1.29 um (3 tracks)
   crossings: PASS

What is open
------------

The global route does not reach zero overflow. The best trial left 9 gcell
edges one track over the router's adjusted capacity, and two-lane layout
run 1, made by the released flow, leaves 23, each with free tracks, where the met4 straps' via stacks thin the
channel's horizontal tracks and beside bank 7's address pins. Detailed routing
ended without a marker on every trial that reached it. The lanes are not
fenced, so a later netlist can move part of a lane into the channel again.
