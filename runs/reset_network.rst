Reset network run record
========================

Gansu-FEC has two asynchronous reset ports, core_rst_n and apb_rst_n. Each goes
to a synchronizer in each clock domain (four in all), and in front of every
internal reset a mux selects the port itself when scan_mode is high, so that
scan controls the registers' resets directly. Behind the synchronizers and
muxes, four gates drive 4,540 reset pins through repeaters that placement and
repair put in (3,545 pins on the core crossing reset, 779 on the core reset,
132 on the APB reset, 84 on the register block's crossing reset). Every cell
between a reset port and a reset pin is therefore on a path that can reset
registers mid-frame if its wire moves far enough.

Release 1.0 (layout run 7) was signed off with the router reporting, at
placement, clock tree and global route, that switching neighbours could move
two nets ahead of set or reset pins by 0.64 to 0.67 of the supply. This record
finds those nets, fixes the flow at their cause and shows the report gone at
every stage and on the routed layout, at one lane and at two. The router's
messages as printed are in ``tools/logs/reset_noise.txt``.

Which nets, and why
-------------------

The message names only the worst net, so we repeated the router's repair on
each saved stage of run 7 with the other reset ports given a strong driving
cell, one port at a time. The flagged nets are the port wires themselves:

* at placement and clock tree, core_rst_n and apb_rst_n (0.67 of the supply
  each),
* at global route, core_rst_n (0.64) and scan_mode (0.65),
* on the routed layout, core_rst_n (0.65) and scan_mode (0.63).

With all three ports strongly driven nothing is flagged on the routed layout,
so no net behind the first cell of a port is exposed at one lane.

All three ports sit at the south edge in the 73 um channels between the south
banks, and the channels hold no rows. A port wire therefore runs about 440 um
up the channel before its first cell, held only by the driver outside (a buf_4
by the SDC), beside 17 to 49 other port wires and, for core_rst_n, the clock.
In run 7 the first cell was whatever repair chose (buf_4, clkbuf_1 and buf_2),
and the router took the wires across met2, met3 and met4 next to the APB read
data (core_rst_n) and to scan_en and scan_in[0] (scan_mode).

.. list-table:: Port wires of run 7, routed and extracted at the slow corner
   :header-rows: 1

   * - port
     - wire
     - first cell
     - coupling of total
     - largest neighbours
   * - core_rst_n
     - 469 um
     - buf_4
     - 23.2 of 61.1 fF
     - apb_prdata[21] 9.8 fF, apb_prdata[19] 8.2 fF
   * - apb_rst_n
     - 451 um
     - clkbuf_1
     - 0.6 of 43.5 fF
     - apb_paddr[8] 0.4 fF
   * - scan_mode
     - 460 um
     - buf_2
     - 27.5 of 59.8 fF
     - an internal net 10.7 fF, scan_in[0] 9.0 fF, scan_en 4.9 fF

The router judges the extracted coupling, and with core_rst_n's coupling taken
out of the SPEF it no longer flags the wire. Scaling that coupling shows how
slowly the figure moves: at 0.6 times (13.9 fF) it was still flagged at 0.62,
the lowest figure we saw flagged, and at 0.5 times (11.6 fF) it was not.
Halving the coupling is barely enough, and the router prints no figure below
its threshold.

At two lanes the floorplan gives the channels rows down to the die edge, so
the port wires are short (14 to 44 um). There the global route flagged two
other nets of the same inputs: the wires behind core_rst_n and scan_mode that
cross over bank 1 along the south edge to the synchronizers beside the APB
ports (601 and 597 um routed, each driven by a buf_16, 0.63 and 0.66). Their
routed coupling was 72 and 57 fF, and the routed layout was not flagged.

Fix
---

``flow/reset_ports.tcl`` runs in the placement stage after global placement,
with its settings in the Reset distribution block of ``flow/settings.mk``. For
each of core_rst_n, apb_rst_n and scan_mode it

* takes out the buffers that global placement grew behind the port,
* puts a buf_16 on the row nearest to the pin, whose larger input load the
  neighbours must also move,
* finds the shortest way over the rows from there to the middle of the port's
  loads (the synchronizers and muxes), on a 10 um map of the rows, and puts a
  buf_8 every 200 um along it, so that no wire ahead of the synchronizers
  crosses a bank or runs far from a cell,
* gives these wires twice the spacing on met1 to met4,
* routes the port wire on met4 alone with 5 um kept free on either side,
* marks the receiver and repeaters so that later repair keeps them.

Trials found each of the last three necessary. Three and five times the
spacing on every layer (trials r1 and r2) left neighbours 0.8 to 1.2 um off,
because the pins stand 0.92 um apart, and scan_mode kept 16 and 26 fF. On met4
with 1.8 um of room (trial r4) its neighbours 2.5 um off still added 22 fF, and
with 5 um it fell under 1 fF. Without the mark, repair sized the scan_mode
receiver down and the antenna repair then put a buf_6 between pin and receiver
(trial r5), and later repairs took repeaters out again and joined their wires
into a 563 um net that the router flagged (trial l2fix3). The buf_16 gate keeps
the 450 um met4 run close enough to the antenna ratio that one diode, which the
antenna repair adds at detailed route, is enough.

In run 7 repair left 250 to 375 um between its own strong repeaters on these
paths and flagged none of those wires, so a step of 200 um keeps each routed
wire behind a receiver at 271 um or less (251 um at two lanes). The receivers
and repeaters add 14 cells at one lane and 18 at two, and take out 5 and 4
buffers of placement.

The check
---------

``make -f flow/layout.mk reset_noise LAYOUT_DIR=...`` runs the router's own
repair on the extracted wires of ``9_eco`` in a trial that is taken back, and
fails if the router flags a net ahead of a set or reset pin or if the repair
changed any cell. On run 7 it fails (2 nets, core_rst_n at 0.65), on a layout
without ``9_eco`` it fails, and on trials r18 and l2fix5 it passes with no
such net even looked at. On a finished layout, give make ``-o
LAYOUT_DIR/9_eco.odb``, or it rebuilds every stage older than the flow
scripts.

Results
-------

Trial r18 (``build/layout_dev/r18``) is layout run 7's floorplan, grid and scan
(its stages 1 to 4, copied) taken through this flow to GDS. Its slacks are the
stage reports' at the slow and fast corners, and sign-off's slack and
electrical checks on the finished layout.

.. list-table:: One lane, run 7 against trial r18
   :header-rows: 1

   * - stage
     - flagged nets, run 7
     - flagged nets, r18
     - setup / hold, run 7 (ns)
     - setup / hold, r18 (ns)
   * - placement
     - 2 (core_rst_n, apb_rst_n), worst 0.67
     - none
     - 2.07 / 0.41
     - 2.07 / 0.41
   * - clock tree
     - 2 (core_rst_n, apb_rst_n), worst 0.67
     - none
     - 2.07 / 0.10
     - 1.64 / 0.10
   * - global route
     - 2, then 1 (core_rst_n, scan_mode), worst 0.64
     - none
     - 2.11 / 0.11
     - 1.59 / 0.11
   * - routed, extracted (check)
     - 2 (core_rst_n 0.65, scan_mode 0.63)
     - none
     - 2.118 / 0.118
     - 1.593 / 0.102
   * - sign-off
     - not applicable
     - not applicable
     - 2.109 / 0.111 (shift 3.303)
     - 1.652 / 0.109 (shift 3.881)

.. list-table:: Reset inputs, routed: nets from the pin to the synchronizers and muxes
   :header-rows: 1

   * - port
     - run 7
     - r18
   * - core_rst_n
     - 8 nets, 1,403 um, longest 469 um (the port wire), repeaters from buf_2
       to buf_16 chosen by repair, port wire coupling 23.2 fF
     - 6 nets, 1,512 um, port wire 454 um on met4 with 0.0 fF coupling, then
       buf_16 and four buf_8 with wires of 73 to 271 um
   * - apb_rst_n
     - 7 nets, 799 um, longest 451 um, 0.6 fF
     - 3 nets, 836 um, port wire 455 um with 0.1 fF, then buf_16 and one buf_8
       with wires of 243 and 138 um
   * - scan_mode
     - 13 nets, 2,038 um, longest 460 um, 27.5 fF
     - 10 nets, 2,211 um, port wire 493 um with 0.2 fF, then buf_16 and six
       buf_8 with wires of 151 to 260 um, and two buf_6 of repair by the muxes

At the four stages the router still looked at 27, 4, 5 and 32 nets ahead of set
or reset pins or into blocks, against 29, 4, 5 and 42 in run 7, and flagged
none. The first global route ended with 50 tracks of overflow against 55, and
the recovery slack of the reset trees went from 3.816 to 3.651 ns. The trees behind
the synchronizers are unchanged in kind (507 nets against 514, longest 536 um
against 538).

The checks that CI makes on the placement pass on r18: the floorplan and placed
checks, the equivalence of the placed netlist with the RTL (the new cells are
buffers) and sign-off's early checks on the placed DEF (lock, placement,
exceptions, constrained, sdc). The finished layout has no router marker, wiring
fault or antenna violation.

Sign-off's setup slack fell from 2.109 to 1.652 ns. Its worst path is not a
reset path. It runs from the AXI ready inputs into the mover as in run 7, and
in r18 the m_axi_awready port buffer became a dlygate4sd1_1 for hold. Earlier trials of nearly the same flow scattered from 1.59 to 2.33 ns
on this path at the ECO stage.

Two lanes
~~~~~~~~~

Both trials start from the floorplan, grid and scan stages (1 to 4) of the main
line's two-lane layout, built from ``build/synth/lanes2/gansu_fec.v`` before the
main line rebuilt the apb_rst_n bypass (it is still the AND-OR-invert of
synthesis here). From placement on they run this branch's stage scripts with
``PLACE_ROUTE_TARGET=0.8``, the main line's setting for that grade. Trial l2base (``build/layout_dev/l2base``) is the release flow, and
l2fix5 (``build/layout_dev/l2fix5``) this one, taken to GDS.

.. list-table:: Two lanes, l2base against l2fix5
   :header-rows: 1

   * - figure
     - l2base
     - l2fix5
   * - flagged at placement and clock tree
     - none
     - none
   * - flagged at global route
     - 2, then 1 (behind scan_mode and core_rst_n), worst 0.66
     - none
   * - routed, extracted (check)
     - passes, 1 net looked at and not flagged
     - passes, none looked at
   * - setup / hold after ECO (ns)
     - 1.694 / 0.127
     - 1.779 / 0.116
   * - recovery slack (ns)
     - 3.568
     - 3.804
   * - longest wire ahead of the synchronizers
     - 613 um (behind scan_mode)
     - 251 um
   * - overflow after the first global route (tracks)
     - 15
     - 20
   * - router markers, wiring faults, antenna violations at the end
     - not run past ECO
     - 0, 0, 0

Tried and not kept
------------------

* A buffer tree per reset by region of the L (trial r10): all repeaters behind
  the gates that make the resets taken out, the reset pins halved across their
  box into groups of at most 24 within 200 um, and branch buffers grouped the
  same way level by level. Repair then chained the long upper branches with
  its own repeaters, and against run 7 the tree had 77.2 mm of wire instead of
  62.4, 29 nets over 300 um instead of 16, and 3.117 ns of recovery slack
  instead of 3.816. No net behind a synchronizer was flagged in run 7, so those
  trees stay with repair.
* A large inverter as receiver (inv_16, trial r8), for its gate area against
  the antenna rule: its input load broke the port's slew limit and repair put a
  buf_2 in front of it.
* A diode beside the receiver at placement (trial r7): the clock tree stage's
  port buffering then no longer saw a lone repeater behind the port and put a
  buf_1 in front of the receiver.
* Spacing alone on the wires behind the two-lane receivers, without
  repeaters. Three times the spacing (trial l2fix) cleared every stage but
  raised the first global route's overflow from 15 to 25 tracks, and twice the
  spacing (trial l2fix2) let the router detour the 600 um wire over bank 1 to
  165 fF, flagged at 0.70 on the routed layout.
* Repeaters on a straight line from the receiver rather than over the rows
  (trials l2fixA and l2fixB). Those that fell on banks were legalized into
  clumps at the channel edges, which left 560 um wires across bank 1 that
  the router flagged at 0.65 to 0.67.

Not checked
-----------

* The whole sign-off was not run on r18, only its slack and electrical checks
  and the early checks on its placement. The kit's DRC and LVS, the
  equivalence of the routed netlist and IR drop are not checked on it.
* The two-lane trials have no sign-off, since this branch has no two-lane
  sign-off configuration. Their timing is the stage reports' and the ECO
  stage's, and their floorplan comes from the main line while the later stages
  are this branch's.
* The router prints no figure below its threshold, so the margin is given as
  coupling: 0.0 to 0.2 fF on the port wires against 13.9 fF, the least at
  which core_rst_n was still flagged in run 7. No circuit simulation of a
  glitch was made.
* The router's analysis runs on the functional constraints with scan_mode
  freed. Shift mode, where scan_en and scan_in toggle beside scan_mode, was not
  analysed on its own.
