Sign-off run record, two-lane grade
===================================

The first whole sign-off run of the two-lane grade (``signoff run
signoff/gansu_fec_lanes2.toml``) judged the layout of the floorplan run
record's flow at trial r4, before the clock cells and reset network work. It
failed three checks, each of which we traced to one cause and fixed in the
flow. The third run, on two-lane layout run 1 with ``--record``, gave SIGNOFF
PASS.

Grid and IR drop
----------------

The grid check found the ground cut off from 30 pins::

   FAIL  grid         6 of 7 items passed
         fail connected/VSS: 30 pins and shapes are cut off: FILLER_417_3727/VGND, FILLER_417_3731/VGND, ...
   ERROR ir           1 of 2 items passed
         error drop/VSS: VSS is not in one piece; see the check grid

All 30 stood in gap 5|6 in row 417, the row just under the notch, whose top
rail lies on the notch's edge. The VSS strap in the gap ends at 1,144.08 um,
below that row, and the grid keeps out of the notch, so nothing reached the
rail. The floorplan now cuts that row back to the notch's west edge like the
rows in the notch (floorplan run record of the two-lane grade, section The
row under the notch). The IR error followed from the same cut rail and went
with it.

Reset crossing
--------------

The crossing check rejected every path from apb_rst_n to the lanes, the tile
and the mover, 15,071 of them::

   FAIL  crossings    9 of 10 items passed
         fail reset/core_rst_n: apb_rst_n to lane[0].u_lane.synd_count[0]: stage 1 of 2 (lane[0].u_lane.synd_count[0]) must feed one flip-flop of its own clock and nothing else, ...

In the functional mode scan_mode is 0, and every such path should pass the
APB reset's synchronizer in the core domain. At two lanes synthesis built that
synchronizer's test-mode bypass, scan_mode ? apb_rst_n : stage2, as one
AND-OR-invert gate with three terms, the third being apb_rst_n AND stage2.
That term is redundant (the consensus of the other two), so it changes no
value, but it is a path from the port into the reset tree that scan_mode
does not block, and the check follows it. At one lane synthesis chose a
mux2i for every bypass. Keeping the synchronizer apart in synthesis, or
barring the AND-OR-invert cell, left the term in another form or cost slack
across the design, so the floorplan stage now rebuilds such a gate as the
mux2i it stands for (``flow/reset_bypass.tcl``). It checks the gate's terms
first and stops the flow on any other gate that reads a reset port, which
``make reset_bypass_bad`` shows. The one-lane netlist has no such gate.

Record
------

The run on trial r11, with both fixes, passed every check but the record,
since ``runs/signoff.csv`` had no figures of the grade yet. Two-lane layout
run 1, made by the released flow with the clock cells and reset network work,
was signed off with ``--record``.

.. list-table::
   :header-rows: 1

   * - check or figure
     - first run (trial r4's flow)
     - trial r11
     - layout run 1, ``--record``
   * - grid, ir
     - FAIL, ERROR
     - PASS
     - PASS
   * - crossings
     - FAIL
     - PASS
     - PASS
   * - record
     - not reached
     - FAIL, no figures
     - figures written
   * - setup slack, ss (ns)
     - not recorded
     - passed
     - +1.322
   * - hold slack, ff (ns)
     - not recorded
     - passed
     - +0.097
   * - shift setup, ss (ns)
     - not recorded
     - passed
     - +4.560
   * - IR drop, each rail
     - not judged
     - 0.35%
     - 0.35% (6.31 and 6.32 mV)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL (record)
     - SIGNOFF PASS, 29 checks

The mutant check passed its bars on every run, with two survivors that the
one-lane draw did not have. They are listed in the bench's pending list,
not analysed, because the two-lane grade is judged by release 1.0's bench
unchanged.
