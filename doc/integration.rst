Gansu-FEC integration notes
===========================

Gansu-FEC is a hard partition of the receiver top: an L-shaped block with an
AXI4 master to frame memory on its west edge and an APB slave, the done
interrupt, the clocks, the resets and the scan ports on its south edge. It
runs on two asynchronous clocks and needs one supply. The ports, registers
and reset rules are the contract of the interface document. These notes say
what the top has to provide and what it gets, and which figures are
estimates.

The block comes in two grades, with one decoder lane (gansu_fec) and with
two (gansu_fec_lanes2), from the same frozen RTL of commit 8df9cf5. These
notes describe the one-lane grade, and the section Two-lane grade gives what
differs at two lanes. The released one-lane layout is layout run 8, made by
the flow of release 1.1. Every figure here comes from that layout and its
whole sign-off run unless it names another run. That run, with
``--record``, gave SIGNOFF PASS (29 checks passed, five not applicable).

Clocks
------

core_clk runs the decoder at 80 MHz and apb_clk the registers at 25 MHz. The
two are asynchronous, and the block needs no frequency or phase relation
between them, because every crossing inside is a toggle with held data. The
top should treat them as unrelated clocks and time no path between them
through the block. apb_clk may stop between APB transfers, and core_clk while
no frame runs or drains. A crossing completes once its clock runs again, and
the cycle counts run from then. In scan shift both run at 20 MHz (50 ns).

Both clock pins are on the south edge, apb_clk in the gap between banks 0
and 1 and core_clk in the gap between banks 1 and 2. Each drives a root
buffer at the mouth of its gap, about 446 um above the pin, and its tree
spans the whole L from there. core_clk has 10,707 sinks, the nine SRAM clock
pins among them, and apb_clk has 253.

The Liberty views give the load of each clock pin and its insertion delay to
every sink as the top sees them, with nothing driving the pin and no derate.
For the rising edge at zero transition on the pin they are:

.. list-table::
   :header-rows: 1

   * - clock pin
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk, insertion delay
     - 3.09 to 3.34 ns
     - 1.71 to 1.85 ns
     - 1.14 to 1.24 ns
   * - core_clk, load
     - 66.8 fF
     - 61.4 fF
     - 58.6 fF
   * - apb_clk, insertion delay
     - 1.13 to 1.14 ns
     - 0.64 to 0.65 ns
     - 0.43 to 0.44 ns
   * - apb_clk, load
     - 70.3 fF
     - 64.7 fF
     - 61.6 fF

The delays grow with the transition that the top delivers to the pin, for
core_clk by 0.10 ns at ss and 0.03 ns at ff for a 0.22 ns transition. The
models give them against the transition, for the falling edge too.

Sign-off times the block with a buf_4 driving each clock pin and with the
block's 5% derates, which adds about 0.5 ns at ss and 0.2 ns at ff. Timed
that way, the trees give:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - ss_100C_1v60
     - ff_n40C_1v95
   * - core_clk, all 10,707 sinks
     - 3.61 to 3.88 ns (mean 3.70)
     - 1.32 to 1.43 ns (mean 1.37)
   * - apb_clk, all 253 sinks
     - 1.57 to 1.58 ns
     - 0.59 ns

These come from the project's clock tree report on the extracted layout.
Both trees are built of clock buffers and clock inverters only. Layout run 7
of release 1.0, whose trees mixed in general-purpose buffers, had a core_clk
tree of 3.02 to 3.23 ns at ss, and run 6 one of 3.95 to 4.16 ns.

The port budgets (section Port timing) count from the mean arrival at the
block's port registers. The top must therefore balance its own core_clk
sinks on the AXI paths, the registers of the frame memory controller behind
the port, to the block's insertion delay, and its APB bridge to apb_clk's in
the same way. These delays are those of layout run 8, the released one-lane
layout, and a later layout of the block will move them. 5% OCV applies on the
unshared part of the two clock paths, from the point where the top's tree
branches towards the block's pin and towards the controller, and the block's
own tree is all in that part. With the branch at the pin, at ss that is 5% of
about 3.2 ns on either side, so about 0.32 ns is lost on every path between
the block and the controller.

Resets
------

Both resets are active low, may be asserted and released at any time, and
are synchronized inside the block, so the top needs no reset synchronizer
for them. The minimum lengths and the full effects are given in the
interface document, section Resets. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - alone, it
   * - core_rst_n
     - 16 core_clk cycles
     - ends a running frame without DONE and sets ABORTED; the registers keep their values
   * - apb_rst_n
     - 4 apb_clk cycles
     - resets the registers and abandons a running frame, which the core drains from the bus without DONE

core_rst_n is the ARESETn of the frame memory port. It must therefore be
asserted whenever the interconnect's reset of that port is, so the simplest
connection drives both from one source. During core_rst_n and for two
core_clk cycles after it, every AXI valid and ready output of the block is
low. The memory may offer a handshake in the first cycle after the reset
ends.

Each reset reaches the other clock domain through a second two-stage
synchronizer, so it acts there a few edges late. After apb_rst_n falls the
block offers no new AXI transaction from the third rising edge of core_clk,
and after apb_rst_n rises it ends the abort after the fourth. After
core_rst_n falls, a STATUS read sampled at the third rising edge of apb_clk
shows CORE_READY low, BUSY clears and ABORTED is set at that edge, and
irq_done rises at the fourth for an abandoned frame with IRQ_EN set. After
core_rst_n rises, CORE_READY is high after the fourth edge, so a driver that
polls CORE_READY before it writes START needs no other delay.

In test mode (scan_mode high) both resets reach the registers directly,
bypassing the synchronizers, and the tester must hold them steady while the
chains shift.

Frame memory port
-----------------

The port is an AXI4 master with a 32-bit address and 64-bit data.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - ID
     - none: one ID, given by the interconnect, so responses come in order
   * - left out
     - ID, lock, cache, prot, qos, region and user; the top ties them at the interconnect to the values its memory system expects
   * - kept though constant
     - arburst and awburst INCR, awlen 1, awsize 3, wstrb all ones (23 constant output bits), because AXI4 gives them no default
   * - reads
     - 16 bytes (arlen 1, arsize 3) for data and 2 bytes (arlen 0, arsize 1) for flags
   * - writes
     - always two beats of 8 bytes
   * - outstanding
     - at most 32 reads and 8 writes
   * - back-pressure
     - accepted on every channel; the block may also hold rready low
   * - 4 KB boundaries
     - never crossed, given FRAME_BASE a multiple of 16 and BITMAP_BASE a multiple of 8

While a stripe is written back and the next-but-one refilled, the block
issues every 4 core_clk cycles one write burst (AW and two W beats) and two
reads (three R beats). That job lasts 1,020 cycles of every 8,192-cycle
stripe period at one lane. With a fixed read latency of up to 64 cycles and
no back-pressure the schedule is periodic. A longer latency or back-pressure
delays the rows but loses nothing. A response other than OKAY is reported
in STATUS and counts the stripe as failed, and the block never retries.

Register port and interrupt
---------------------------

The APB slave has a 12-bit byte address and 32-bit data, with registers
on whole words. Address bits 1:0 are ignored, and there are no PPROT or
PSTRB ports, so a write always writes the whole word. Transfers have no wait
states, except that apb_pready stays low during apb_rst_n and for two
apb_clk cycles after it. A transfer held that way completes with the
registers as reset, and a START in it is refused (START_REFUSED set, IRQ_EN
not written). PSLVERR marks an unmapped address. apb_prdata is
zero outside a read's access phase, so it can be ORed into a read-data bus.

irq_done is a level on apb_clk. From ECO 1 on it comes from one apb_clk
flip-flop through buffers only, so it never glitches, and it is high while
STATUS.DONE or STATUS.ABORTED is set with CTRL.IRQ_EN, one apb_clk cycle
behind those bits. It is low during apb_rst_n. Software clears it by writing
0x0A to STATUS (the interface document, section Done interrupt). The top
still synchronizes it where it enters another clock domain. Release 1.1's
layouts decoded it from several registers, which could glitch once at the
end of a frame, and did not raise it for an abandoned frame (section ECO 1).

Port timing
-----------

The block's constraints give the top this share of each path at the port.
The block keeps the rest of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - top's share, in and out
   * - m_axi_*
     - core_clk
     - 5 ns of 12.5 ns
   * - apb_p*
     - apb_clk
     - 18 ns of 40 ns
   * - irq_done
     - apb_clk
     - 22 ns of 40 ns
   * - scan_in, scan_out (and scan_en in shift)
     - their chain's clock
     - 40% of the period: 5 ns or 16 ns in func, 20 ns in shift
   * - core_rst_n, apb_rst_n
     - none
     - assertion bounded to 12.5 ns inside the block in func, 25 ns in shift

Every input is assumed driven by a sky130_fd_sc_hd__buf_4 and every output
loaded with 10 fF.


Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - scan_en
     - shift enable and the test enable of every clock gate, on core_clk
   * - scan_mode
     - static test mode: internal resets follow their ports
   * - scan_in[6:0], scan_out[6:0]
     - chains 0 to 6, on core_clk, 1,527 registers each
   * - scan_in[7], scan_out[7]
     - chain 7, on apb_clk, 253 registers

In functional use the top must hold scan_en and scan_mode low. Sign-off
constrains two modes, func and shift (the specification, section Clocking
and scan), and no capture mode.

The chains are stitched by location after a first global placement, and
together they hold all 10,942 registers of the block. The longest chain
needs 1,527 shift cycles to load, 76.35 us at 20 MHz. The RTL ties scan_out
low, and the stitch connects each scan_out to the last register of its
chain, so only the delivered netlist has working chains. For the same reason
the equivalence check between the routed and the synthesized netlist
compares with scan_en low and leaves scan_out out. The scan description view
(section Netlist and scan chains) lists every chain in order.

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS, which also feeds the SRAMs'
vccd1 and vssd1. Its supply pins are the met5 straps, 3.2 um wide at a
55.2 um pitch, 32 of each net, which run east to west across the whole L.
The 19 straps of each net in the long arm end at the block's west and east
edges, and the 13 in the north arm end at the west edge and at the notch.

The grid expects its feed at the strap ends on the block's edges: both ends
of each strap in the long arm and the west end of each strap in the north
arm, 51 points a net, at x = 5.74 um and x = 2,139.70 um. Sign-off's IR check
feeds the grid at exactly these points. ``make power-sources`` writes them
from the routed DEF into sign-off's settings, and ``make
check-power-sources`` fails when they no longer match the layout. The top
joins every strap at these ends. The abstract also leaves the north arm's
straps open where they end at the notch, and a join there is allowed but not
counted in the figures below.

The specification's limits allow 3% IR drop. In a hierarchy the drops of the
levels add, so the 3% (54 mV at 1.8 V) is shared between the block's grid and
the top's grid up to the feed points. The block claims 0.5% (9 mV), which
each configuration's sign-off limits hold, and leaves 2.5% (45 mV) to the
top. Sign-off's static analysis of each hand-off, with ideal supplies at the
strap ends (51 points a net on the one-lane outline, 54 on VDD and 55 on VSS
on the two-lane one), gives:

.. list-table::
   :header-rows: 1

   * - hand-off
     - VDD
     - VSS
     - power
     - headroom in the 9 mV share
   * - gansu_fec_lp2 (one lane)
     - 0.260% (4.68 mV)
     - 0.242% (4.35 mV)
     - 64.80 mW
     - up to about 125 mW, 60 mW more
   * - gansu_fec_lanes2_lp2 (two lanes)
     - 0.342% (6.15 mV)
     - 0.340% (6.12 mV)
     - 81.26 mW
     - up to about 119 mW, 38 mW more

These are the ECO 4 layouts' figures (run records ECO 4 on both hand-offs
and, for the one-lane layout with its wider channel box, One-lane channel
box over the junction). The one-lane worst points lie at core_clk leaf
buffers on the north arm's south edge just west of the notch, and the
two-lane ones at the top of the second lane's arm. Static drop
grows in proportion to the current, so each headroom is the power at which
the hand-off's own worst point would reach 9 mV, drawn in the same pattern.
The figures are estimates: they rest on the sign-off power from the workload
run at tt_025C_1v80 in func, whose SRAM share (36.9 mW of 64.80 mW at one
lane) comes from their typical-only Liberty view and the specification's
limit of 4 mW per SRAM, not from a power view of the macros. Dynamic drop
has not been analysed.

The grid inside the block is the same on every configuration, met1 rails on
every row, met4 straps at 108.8 um over the logic and the met5 straps that
are the supply pins, but for the one-lane hand-off's met1-to-met4 via
stacks: they stand on the met3 tracks, and none stands in the gap column
west of bank 1 or the channel over bank 1 (specification, section Power
grid). The met5 straps, and so the supply pins, are the same on every
configuration.

Placement and keep-out
----------------------

The notch is the north-east corner of the block's bounding box, 35% of its
width by 40% of its height, the box from (1,394.26, 1,068.96) um to the
north-east corner (751.18 x 716.78 um). It belongs to the top, which places
the neighbouring block's buffer there. Gansu-FEC has no cells, rows, wires,
pins or supply straps in the notch, and its LEF abstract leaves the notch
free of obstructions on every layer. A LEF macro is a rectangle, so the
notch lies inside the abstract's SIZE, and the top places the buffer as
follows:

* Gansu-FEC and the buffer are both placed at fixed locations by the top's
  floorplan script (``place_macro`` or ``FIXED`` components in the DEF),
  with the buffer inside the notch. Neither may be left to the macro placer,
  which sees the whole box and would push the buffer out.
* The two boxes overlap in the notch. This is the one overlap the top allows,
  and its placement check must waive exactly this pair.
* The top's detailed placer keeps its standard cells out of the whole box,
  so the notch holds the buffer and nothing of the top's own logic.
* The top routes to the buffer's pins inside the notch on any layer, and its
  grid may run over the notch on met5.

The notch is left open because an obstruction there would cover the buffer's
pins and every wire to them, and the top's router could not reach the buffer
at all, while the block itself needs nothing in the notch.

Over the L the top must not route on any layer, and the abstract enforces
this. met1 to met4 carry the block's own signals, and met5 carries its supply
straps, which the top joins only at their ends (section Power and IR drop).
The frame memory interconnect belongs west of the block, where the AXI pins
are (met3, from about 418 um above the south edge), and the APB, clock,
reset and test sources south of it, where the other pins are (met2, in the
three gaps between the south banks).

Hand-off views
--------------

The top integrates Gansu-FEC from the views below alone. ``make views``
writes them from the final layout, and ``make check-views`` checks each of
them against that layout. Every check is also run once on a broken copy of
its input and must reject it, so a check that stops passing everything is
seen at once.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - GDS
     - ``gansu_fec.gds``
     - the final layout merged with the SRAM layouts, pins on datatype 16 and copied to 20
   * - LEF abstract
     - ``gansu_fec.lef``
     - ``flow/abstract.tcl``
   * - Liberty, one per corner
     - ``gansu_fec_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - ``flow/timing_view.tcl``, each corner in a session of its own
   * - SPEF, one per corner
     - ``gansu_fec_<corner>.spef``
     - ``flow/spef.tcl``, with the kit's max, nom and min RC rules
   * - netlist
     - ``gansu_fec.v``
     - the routed netlist, with the SRAM instances and the stitched chains, fill cells left out
   * - SDC, one per mode
     - ``gansu_fec_func.sdc``, ``gansu_fec_shift.sdc``
     - ``scripts/write_sdc.tcl``
   * - scan chains
     - ``gansu_fec_scan.json``
     - ``scripts/scan_description.tcl``

LEF abstract
~~~~~~~~~~~~

SIZE is the bounding box, 2,145.44 x 1,785.74 um, with the origin at the
south-west corner. The pins are written as built: 346 signal pins, on met2
along the south edge and on met3 along the west edge, each 0.485 um or
0.8 um deep from the edge, and the supplies VDD and VSS, whose pins are the
32 met5 straps of each net. The obstructions state the block as the L:

.. list-table::
   :header-rows: 1

   * - layers
     - obstructed
     - left open
   * - li1 to met4, with mcon, via, via2, via3 and via4
     - the whole L
     - around each signal pin, by its layer's widest spacing (0.28 um on met2, 0.4 um on met3), reached from outside the edge
   * - met5
     - the L between the straps
     - each strap and a 1.6 um band on either side of it, across the whole L
   * - every layer
     - nothing
     - the notch

The router treats an obstruction as wide metal (the technology LEF has
``USEMINSPACING OBS OFF``), so a pin's opening is the wide spacing and not
the minimum one. The straps' bands run to both ends of every strap, at the
west and east edges of the long arm and at the west edge and the notch in
the north arm. Where the top feeds them is given in the section Power and IR
drop, and the rules for the notch in the section Placement and keep-out.

Liberty models
~~~~~~~~~~~~~~

The models describe the functional mode, func: scan_en and scan_mode are
held low, as ``constraints/func.sdc`` sets them, and there is no model of
the shift mode. Each corner's model is written in a session of its own,
because with several corners loaded the fast model got the slow corner's
clock-to-output, which hides hold misses at the top. The views' SDC leaves
out set_driving_cell, which would count the port driver into every arc.

Case analysis holds each reset synchronizer's scan bypass multiplexer on the
synchronizer, but OpenSTA still lets the multiplexer's other arcs (from the
reset port and from scan_mode) set the slew at its output, and flat timing at
the top will do the same. The router's timer leaves those arcs out. When a
model is written, the loads of every gate with such arcs are therefore timed
once more without the case settings and keep the slews found. On release
1.4's layout of the memory clock gating revision this moved apb_pready's
falling clock-to-output at ss from 10.7 ps optimistic to 0.4 ps pessimistic,
and on the revision's release 1.5 layout every figure is within the view
check's tolerance at all three corners.

Every arc through an SRAM rests on the SRAMs' typical-only view, derated by
10% either way at every corner, and is an estimate.

A model gives, for each input, setup and hold to core_clk or apb_clk at the
block's port, and for each output its clock-to-output arc. Setup and hold
include the block's own derates, but not the clock uncertainty, which the
top adds. The delay arcs and the clock pins' insertion delays
(``min_clock_tree_path`` and ``max_clock_tree_path``, to every sink, the
SRAMs included) carry no derate, so the top must apply the block's 5% cell
and net derates to the model cell, as it does to its own cells. The top
balances its clock tree against these insertion delays (section Clocks).

``make check-timing-views`` compares each model with flat timing of the
routed block on its SPEF, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Both are timed
under the functional constraints less the port delays, the model in a
wrapper with the block's ports. For every input and clock it takes the setup
and hold requirement at the port with zero input delay, and for every output
the latest and earliest arrival. A difference counts as pessimistic when the
model asks more or gives a later latest or an earlier earliest arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - tolerance
     - compared at each corner
   * - setup, hold, clock-to-output
     - 10 ps optimistic, 50 ps pessimistic
     - 254, 254 and 376 latest and 376 earliest
   * - clock insertion delay, shortest and longest
     - 10 ps
     - 2 and 2
   * - clock pin load
     - 5% or 1.5 fF, whichever is more
     - 2

The optimistic limit is a fifth of the 50 ps hold uncertainty, and the
pessimistic one an eighth of the 0.4 ns setup uncertainty. Every model reads
a clock pin load about 1 fF over flat timing, which at the two-lane grade's
15 fF core_clk pin is 6%, hence the floor. On layout run 8 the largest
differences, model less flat timing, were:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60 (ps)
     - tt_025C_1v80 (ps)
     - ff_n40C_1v95 (ps)
   * - setup
     - +1.1
     - +1.2
     - +0.8
   * - hold
     - +30.6
     - +16.5
     - +8.9
   * - latest clock-to-output
     - +10.9
     - +4.5
     - -2.7
   * - earliest clock-to-output
     - -4.2
     - -3.8
     - +3.3
   * - insertion delay, largest difference
     - +1.0
     - +0.1
     - -0.1
   * - clock pin load
     - +1.0 fF
     - +1.1 fF
     - +1.0 fF

The resets core_rst_n and apb_rst_n are not compared. The SDC bounds them by
set_max_delay, which the model leaves out and replaces by the plain recovery
check to each clock, so the two figures differ by design (at ss, recovery
-0.33 ns to core_clk in the model against a 12.5 ns bound in the SDC). The
top must time both resets as asynchronous inputs with its own bound.

SDC
~~~

The block's constraints call a procedure of the sign-off installation, which
places every port budget against the clock's mean register latency. The
delivered SDC is that result written out by ``write_sdc`` after the mode's
constraints are read on the routed netlist with the ss_100C_1v60 parasitics:
port delays with their ``-reference_pin`` (one register of each clock),
clocks, uncertainty, case analysis, derates, the clock-crossing and reset
exceptions and the port environment. It stands alone and needs only the
netlist and the libraries. A reference pin is the register nearest the mean
latency at the slow corner, which at the fast corner may differ by a few
picoseconds from the one that sign-off picks there.

``make check-sdc`` reads each SDC in a session with the netlist and the
libraries only. It fails on any message of read_sdc, on an unconstrained
port, or when the constraints on any port or check_setup's report differ from
those that the original constraints give on the routed netlist.

Netlist and scan chains
~~~~~~~~~~~~~~~~~~~~~~~

The netlist is the routed one. ``gansu_fec_scan.json`` describes the chains
for the top's test insertion. It is traced from each scan_in port through
the flops' SCD and Q pins (and the buffers and inverter pairs that repair
put on the way) to the scan_out port:

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``scan_enable``
     - scan_en, 1 to shift and 0 to capture
   * - ``constants``
     - scan_mode 1, core_rst_n and apb_rst_n 1 (inactive) while testing
   * - ``cell_pins``
     - SCD, SCE, Q and CLK of every scan cell
   * - ``chains``
     - per chain: name, clock, edge (rise), scan_in, scan_out, scan enable, length and the cells from scan_in to scan_out

The chains and their lengths are given in the section Scan.

On gansu_fec_lanes2_lp2 the netlist also holds 96 spare flip-flops
(spare_g00_ff0 to spare_g47_ff1, specification section Spare cells) with
CLK, D, SCD and SCE tied low and RESET_B tied high. They are in no chain, and
the top's test insertion must leave them as they are, as it must every other
spare cell.

``make check-scan-description`` parses the delivered netlist on its own and
checks every link of every chain, each cell's clock and scan enable back to
their ports without inversion, and that each of the netlist's scan cells is
in exactly one chain.

Checks of the views
~~~~~~~~~~~~~~~~~~~

The checks below ran on the views of layout run 8 and of two-lane layout
run 1, after their whole sign-off runs, with the rest of the project's own
checks.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - broken copy, rejected
   * - ``check-abstract``
     - router's reader: 348 pins as in the layout, 675 obstruction shapes at one lane and 679 at two; KLayout's reader: 348 pins and 410 (414) pin shapes equal to the GDS pin shapes, 11 layers obstructed, 4 (3) pieces of other nets' metal in pin openings, all at least the minimum spacing from the pin; PASS
     - apb_paddr[0] moved by one site (0.46 um)
   * - ``check-sdc``
     - func and shift: 346 ports constrained as by the original constraints, check_setup the same; PASS
     - func without m_axi_rvalid's delays
   * - ``check-timing-views``
     - ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 within tolerance, 4 reset figures not compared each; PASS
     - the fast model against slow flat timing
   * - ``check-scan-description``
     - 8 chains, 10,942 cells (16,152 at two lanes), every scan cell of the netlist described; PASS
     - two neighbouring cells of chain3 swapped

Not checked: the SPEF views beyond their use in these checks, and the placement and routing
of a real top with the rules of the section Placement and keep-out.

Memory release
--------------

Every tool reads the SRAM macros from the memory release, a copy of the
installed library ``$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros`` that
``scripts/memory_release.sh DIR`` writes into ``DIR`` (``make kit`` writes
the project's own). The 512x32 macro, sky130_sram_2kbyte_1rw1r_32x512_8, is
withdrawn. Every other installed file is released unchanged, byte for byte,
in the library's own folders, including the macros that Gansu-FEC does not
use (sram_1rw1r_32_256_8_sky130 with its corner Liberty files) and the magic
subcells of all three released macros. A netlist that instantiates the
withdrawn macro therefore fails to link.

A file is withdrawn when its name holds the macro's name, or when it is a
magic cell that only the macro's own layout uses. The second kind matters
because the macro's bit cells, sense amplifiers, write drivers and flops
(``sky130_fd_bd_sram__openram_*``) are installed under plain names and point
at its GDS. The other macros use numbered copies of those cells, so nothing
they need is withdrawn. With the library installed here, ``make kit``
releases and withdraws these files:

.. list-table::
   :header-rows: 1

   * - folder
     - released
     - withdrawn
   * - gds, lef, maglef, spice, verilog
     - 3 each
     - 1 each
   * - lib
     - 9
     - 1
   * - mag
     - 472
     - 161
   * - all
     - 496
     - 167

The release holds ``MANIFEST``, the SHA-256 of each released file, and
``WITHDRAWN``, the withdrawn files with the hashes of their installed copies.
The top runs the same script into a folder of its own, with ``PDK_ROOT``
set, and ``make test-memory-release KIT_DIR=DIR`` checks the result against
the installed library: every released file equals its installed source,
every installed file is either released or withdrawn, no released file is
named after the withdrawn macro or names it, every magic cell that a
released cell uses is released, and the netlist on the withdrawn macro fails
to link while the same netlist on the 256x32 macro links. The test's output
on a spoiled release is kept in ``tests/memory_release/bad_release.log``.

Gansu-FEC's own flow reads two views of its two SRAMs from run-time copies
that ``scripts/macro_views.sh`` makes from the release (``make
macro-views``). Synthesis, the layout and sign-off read the LEF
and Liberty there, and take the GDS and the SPICE netlist from the release.

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - reason
   * - Liberty
     - the 0.04 ns max_transition on addr0, addr1 and wmask0 is dropped
     - no cell of the library meets it at the slow corner, so the router's design repair stops there; the SDC's max transition holds these pins instead
   * - LEF
     - ANTENNAGATEAREA 0.06 on each input pin
     - the release has no antenna data on the macro pins, so the antenna check would pass nets into them that break the rule in the GDS; with a gate area the router repairs them

The copies are byte for byte the SRAM LEF and Liberty files that layout run 6
and its sign-off read, when the release step still edited them in place. A
top that places these macros meets the same two limits and may need the same
copies.

Two-lane grade
--------------

gansu_fec_lanes2 is the same block with two decoder lanes: a row every 256
cycles and a 1024-row frame in about 3.3 ms. It has the same ports, registers,
constraints, clocks, resets, scan ports, supply and notch rule as the
one-lane block, and its own layout, sign-off and views, made with
``GRADE=gansu_fec_lanes2`` into ``build/lanes2``. The top integrates one
grade or the other, never both, since the module is gansu_fec in either. The
figures below come from two-lane layout run 1 and its whole sign-off run with
``--record`` (SIGNOFF PASS, 29 checks passed, five not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - one lane
     - two lanes
   * - LEF SIZE (um)
     - 2,145.44 x 1,785.74
     - 2,294.48 x 1,916.30
   * - notch, from (x, y) to the north-east corner (um)
     - (1,394.26, 1,068.96)
     - (1,491.32, 1,147.84)
   * - AXI pins, west edge, met3 (y in um)
     - 418.38 to 1,018.38
     - 413.38 to 744.05
   * - south gaps for the other pins (x in um)
     - 483.92 to 556.60, 1,036.38 to 1,109.06, 1,588.84 to 1,661.52
     - 483.92 to 606.28, 1,086.06 to 1,208.42, 1,688.20 to 1,810.56
   * - registers, chains
     - 10,942; seven of 1,527 and one of 253
     - 16,152; seven of 2,271 or 2,272 and one of 253
   * - longest chain load at 20 MHz
     - 76.35 us
     - 113.6 us

The pins keep their edges and their groups: AXI on the west edge, which at
two lanes is the whole mouth of the tile channel between banks 0 and 7, and
APB, irq_done, clocks, resets and scan in the three gaps of the south bank
row in the same order as at one lane. The abstract is drawn the same way, the
L obstructed and the notch open.

The clock pins' loads and insertion delays, from the two-lane Liberty models
at the rising edge with zero transition:

.. list-table::
   :header-rows: 1

   * - clock pin
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk, insertion delay
     - 3.26 to 3.58 ns
     - 1.80 to 1.97 ns
     - 1.21 to 1.33 ns
   * - core_clk, load
     - 15.8 fF
     - 15.2 fF
     - 14.9 fF
   * - apb_clk, insertion delay
     - 0.84 to 0.85 ns
     - 0.48 to 0.50 ns
     - 0.33 to 0.35 ns
   * - apb_clk, load
     - 56.8 fF
     - 52.1 fF
     - 49.4 fF

core_clk has 15,917 sinks. With the sign-off's buf_4 at the pin and the
block's derates its tree reaches them in 3.53 to 3.87 ns at ss and 1.30 to
1.44 ns at ff, with 337 and 134 ps of skew (clock tree report on the
extracted layout); sign-off's figure for the skew between port registers is
149 ps. The top balances against these delays as for the one-lane block.
core_clk's pin load is a quarter of the one-lane block's because the wider
south gaps of the two-lane outline hold rows, so its root buffer stands in
the gap 35 um above the pin, where at one lane it stands at the gap's mouth,
about 443 um up. apb_clk's root stands 291 um up.

The grid has 34 met5 straps of each net. The top feeds both ends of each
strap in the long arm, at x = 5.74 and 2,288.74 um, and the west end of each
strap in the north arm, 54 points on VDD and 55 on VSS
(``signoff/power_sources_lanes2.toml``). Sign-off's static IR check at those
points gives 0.35% on each rail, 6.31 mV on VDD and 6.32 mV on VSS, both at
the east end of the north arm beside the notch, the point farthest from a
feed, within the 0.5% that the block claims. They rest on the sign-off
power of 120.4 mW, of which 63.7 mW is the SRAMs' estimate, and are
estimates as at one lane. Joining the north arm's straps at the notch too
would lower the drop there.

Every view check of the section Checks of the views passes on the two-lane
views as on the one-lane ones, with the Liberty models compared at all three
corners.

ECO 1
-----

The hand-off is the ECO 1 layout of each grade, made on the routed layout of
release 1.1 by the ECO stage (specification, section ECO 1). For the top,
ECO 1 changes the following, and nothing else.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - ECO 1
   * - irq_done
     - gates from DONE (as read) and IRQ_EN
     - a flip-flop, high while DONE or ABORTED is set with IRQ_EN
   * - interrupt at the end of a frame
     - within 3 apb_clk cycles of the frame's end
     - within the bound that the interface document gives (section Done interrupt)
   * - interrupt for an abandoned frame
     - none
     - raised when ABORTED is set with IRQ_EN
   * - chain 7 (apb_clk)
     - 253 registers at either grade
     - 254 registers
   * - LEF abstract, pins, outline, SDC
     - as released
     - unchanged (pins checked equal by ``make check-lef-pins``)
   * - GDS, netlist, SPEF, Liberty, scan description
     - as released
     - rewritten from the ECO layout, with the same checks

Software that waits on irq_done and clears it by writing 1 to STATUS.DONE
alone keeps working, except after an abandoned frame, where it must also
clear ABORTED (writing 0x0A clears either). The irq_done output arc in the
Liberty models stays a clock-to-output arc from apb_clk, now from the new
flip-flop, and moves by a few tens of picoseconds.

Low-power grade
---------------

gansu_fec_lanes2_lp is the two-lane grade's low-power implementation
(specification, section Low-power revision): the same ECO 1 sources with
clock gates inferred by synthesis, built with ``GRADE=gansu_fec_lanes2_lp``
into ``build/lanes2_lp``. It is the two-lane hand-off of release 1.3 and
replaces gansu_fec_lanes2_eco1 at the top without a change to the top's
floorplan or wiring. The one-lane grade keeps its ECO 1 layout. The figures
below come from the grade's whole sign-off run with ``--record`` (layout run
record Low-power layout, run 8).

.. list-table::
   :header-rows: 1

   * - item
     - gansu_fec_lanes2_eco1
     - gansu_fec_lanes2_lp
   * - module, ports, registers, function
     - gansu_fec, two lanes
     - unchanged
   * - outline, notch, pins, LEF pin shapes, grid
     - release 1.1's two-lane floorplan
     - unchanged (``make check-lef-pins`` against the two-lane LEF, and sign-off's frozen check on ports, pins, pin order and outline)
   * - power on the workload run
     - 120.4 mW
     - 109.6 mW
   * - core_clk load at the pin, ss, tt, ff
     - 15.8, 15.2, 14.9 fF
     - 18.7, 18.0, 17.4 fF
   * - core_clk arrival at the sinks, ss (clock tree report)
     - 3.53 to 3.87 ns
     - 3.59 to 4.04 ns
   * - core_clk arrival at the sinks, ff
     - 1.30 to 1.44 ns
     - 1.29 to 1.45 ns
   * - clock gates
     - 38 in the RTL (66 with the tree's copies)
     - 38 in the RTL and 156 inferred (474 with the copies)
   * - chains
     - seven of 2,271 or 2,272 and one of 254
     - the same lengths, in another order
   * - timing views, netlist, SPEF, SDC, scan description
     - as released
     - new, from this layout, with the same checks

For the top this means:

- The Liberty models, netlist, SPEF and scan description are one set with
  the layout and must be taken together. The SDC of both modes is the same
  as the two-lane grade's.
- The top balances its frame memory controller's registers to the new
  core_clk insertion delay of the models: 3.30 to 3.73 ns at ss (3.26 to
  3.58 ns for the ECO 1 layout) and 1.18 to 1.34 ns at ff (1.21 to 1.33 ns),
  at the rising edge with zero transition.
- Every inferred clock gate opens on scan_en, like the RTL's gates, so scan_en
  must be high on every shift cycle and low in mission mode, as before. The
  chain order changes, so the tester's patterns come from this grade's scan
  description. The capture cycle through the gates was not simulated.
- The block's power falls by 10.8 mW, which lowers its share of the top's
  supply current and IR drop.

Memory clock gating revision
----------------------------

gansu_fec_lanes2_lp2 is the two-lane grade's memory clock gating revision
(specification, section Memory clock gating revision): the ECO 1 sources with
``eco/memory_gating.patch`` and ``eco/reset_bypass.patch`` applied, built
like the low-power grade with ``GRADE=gansu_fec_lanes2_lp2`` into
``build/lanes2_lp2``. Nothing changes at
the pins or the outline, so its LEF abstract replaces the low-power grade's
at the top. The figures below come from the grade's whole sign-off run with
``--record`` on layout run 8 of release 1.5 (run record Memory clock gating
hand-off) and from its views' checks.

.. list-table::
   :header-rows: 1

   * - item
     - gansu_fec_lanes2_lp
     - gansu_fec_lanes2_lp2
   * - module, ports, registers, function
     - gansu_fec, two lanes
     - unchanged
   * - outline, notch, pins, LEF pin shapes, grid
     - release 1.1's two-lane floorplan
     - unchanged (``make check-lef-pins`` against the two-lane LEF, and sign-off's frozen check on ports, pins, pin order and outline)
   * - power on the workload run
     - 109.6 mW
     - 82.4 mW
   * - core_clk load at the pin, ss, tt, ff
     - 18.7, 18.0, 17.4 fF
     - 13.6, 13.2, 12.9 fF (the trunk up the pin's gap is at single width)
   * - core_clk insertion delay of the models, ss
     - 3.30 to 3.73 ns
     - 3.22 to 3.44 ns
   * - core_clk insertion delay of the models, ff
     - 1.18 to 1.34 ns
     - 1.16 to 1.30 ns
   * - clock gates
     - 38 in the RTL and 156 inferred (474 with the copies)
     - 47 in the RTL (nine of them memory gates) and 180 inferred (564 with the copies)
   * - chains
     - seven of 2,271 or 2,272 and one of 254
     - seven of 2,272 or 2,273 and one of 254 (eight more flops, the banks' read flags)
   * - timing views, netlist, SPEF, SDC, scan description
     - as released
     - new, from this layout, with the same checks

For the top this means:

- The Liberty models, netlist, SPEF and scan description are one set with
  the layout and must be taken together. The SDC of both modes is unchanged.
- The top balances its frame memory controller's registers to the new
  core_clk insertion delay of the models, given above at the rising edge
  with zero transition.
- The SRAMs' contents are undefined after a scan load, as before: in shift
  mode every memory gate is open on scan_en, and each macro latches whatever
  the chains shift through its port registers, writes included. A test that
  needs known memory contents loads them after the last shift.
- Each macro's port 1 clock is tied high and its port 1 select off. Nothing
  at the top connects to port 1.
- The block's power falls by 27.2 mW against the low-power grade, which
  lowers its share of the top's supply current and IR drop (static drop
  0.343% on VDD and 0.337% on VSS).
- Each reset's scan bypass is a kit multiplexer. apb_pready follows the APB
  reset synchronizer's output, so in shift mode it follows apb_rst_n through
  that multiplexer (4.13 ns of slack at ss against the 18 ns output
  budget).

ECO 2 hand-offs
---------------

Release 1.6 hands off gansu_fec_eco2 (one lane, ECO 2 on gansu_fec_eco1) and
gansu_fec_lanes2_lp2_eco2 (two lanes, ECO 2 by spare cells and metal alone on
the spare-cell base gansu_fec_lanes2_lp2), specification section ECO 2. From
release 1.7 the one-lane hand-off is gansu_fec_lp2, whose RTL holds ECO 2
(section One-lane memory clock gating hand-off below), and with ECO 3 the
two-lane hand-off is gansu_fec_lanes2_lp2 again, whose RTL holds it too
(section ECO 3 hand-offs). What this section says of the register map holds
for both, with the later reset edges that section gives.

What changes for the top:

- Register map: STATUS bit 5 is START_REFUSED (W1C), and a refused START
  completes without PSLVERR. A START that meets a core reset in its access
  cycle completes OKAY and sets START_REFUSED. PSLVERR now comes only from an
  unmapped address, so a driver that treated PSLVERR on a CTRL write as
  "refused" must poll STATUS.START_REFUSED instead (interface document,
  section Registers).
- Scan: chain 7 (apb_clk) is two flip-flops longer, 256 registers on both
  hand-offs, and the scan descriptions give the new order. On
  gansu_fec_lanes2_lp2_eco2 the two new registers keep their spare names
  (spare_gNN_ffK) in the netlist and the scan description; the 94 unused
  spare flip-flops are in no chain, as on the base.
- The hand-off set is new: netlist, SPEF, the Liberty views at ss, tt and ff,
  the SDC of both modes, the scan description and the GDS. The top must take
  them as one set.

What does not change: ports, pins and pin order, outline, LEF abstract
(``make check-lef-pins`` compares the pins with the start grade's), the
power grid and its feed points, and the clock pins' positions. On
gansu_fec_lanes2_lp2_eco2 the placement and the base layers are the
spare-cell base's, so a top that has placed the base takes the ECO as a
metal change; its clock trees are the base's but for the two apb_clk leaf
nets that the new flops joined, which were routed again.

One-lane memory clock gating hand-off
-------------------------------------

Release 1.7 hands off gansu_fec_lp2 at one lane in place of gansu_fec_eco2
(specification, section One-lane memory clock gating revision). Its RTL is
the two-lane hand-off's at LANES = 1, with ECO 2 in it, on new base layers
built into ``build/lp2`` with ``GRADE=gansu_fec_lp2``. The figures below come
from its whole sign-off run with ``--record`` on layout run 4 (run record
One-lane memory clock gating hand-off) and from its views.

.. list-table::
   :header-rows: 1

   * - item
     - gansu_fec_eco2
     - gansu_fec_lp2
   * - module, ports, registers, function
     - gansu_fec, one lane, with ECO 1 and ECO 2
     - unchanged
   * - outline, notch, pins, LEF pin shapes, grid and feed points
     - release 1.1's one-lane floorplan
     - unchanged (``make check-lef-pins`` against gansu_fec's LEF, sign-off's frozen check on ports, pins, pin order and outline, and ``make check-power-sources``)
   * - power on the workload run
     - 102.2 mW
     - 63.7 mW
   * - core_clk load at the pin, ss, tt, ff
     - 66.8, 61.4, 58.6 fF
     - 75.6, 70.7, 67.3 fF
   * - core_clk insertion delay of the models, ss
     - 3.09 to 3.34 ns
     - 3.59 to 3.79 ns
   * - core_clk insertion delay of the models, ff
     - 1.14 to 1.24 ns
     - 1.30 to 1.41 ns
   * - clock gates
     - 26 in the RTL, none inferred
     - 30 in the RTL (nine of them memory gates) and 155 inferred (270 with the copies)
   * - chains
     - seven of 1,527 and one of 256
     - seven of 1,528 or 1,529 and one of 256 (the banks' read flags); 64 unused spare flip-flops in no chain
   * - spare cells
     - none
     - 32 groups of 17 (section Spare cells of the specification)
   * - timing views, netlist, SPEF, SDC, scan description, GDS
     - as released
     - new, from this layout, with the same checks

For the top this means:

- The Liberty models, netlist, SPEF, scan description and GDS are one set
  with the layout and must be taken together. The SDC of both modes is
  unchanged.
- The top balances its frame memory controller's registers to the new
  core_clk insertion delay of the models, given above at the rising edge
  with zero transition: about 0.5 ns later at ss and 0.17 ns later at ff than
  gansu_fec_eco2's.
- The chains are one or two flip-flops longer, and the scan description
  gives the new order. The SRAMs' contents are undefined after a scan load,
  as on the two-lane revision: in shift mode every memory gate is open on
  scan_en.
- Each macro's port 1 clock is tied high and its port 1 select off. Nothing
  at the top connects to port 1.
- The block's power falls by 38.5 mW, which lowers its share of the
  top's supply current and IR drop (static drop 0.270% against 0.280%).
- The register map is gansu_fec_eco2's, START_REFUSED included (section ECO
  2 hand-offs above).

What does not change: ports, pins and pin order, outline, the LEF abstract
and its obstructions, the power grid and its feed points, and the register
map.

ECO 3 hand-offs
---------------

With ECO 3 (specification, section ECO 3) both hand-offs carry ECO 2 and
ECO 3 in their RTL: gansu_fec_lp2 at one lane and gansu_fec_lanes2_lp2 at two
lanes, which takes the place of gansu_fec_lanes2_lp2_eco2. Both are new
layouts from the same flow and settings. Their netlists, SPEF, Liberty
views, scan descriptions and GDS are new and must be taken as one set, and
the scan descriptions give the new chain order. The two-lane hand-off keeps
its 48 spare groups, none of them used, so its 96 spare flip-flops are in no
chain.

What changes for the top:

- W beat 0 of a write burst is offered the cycle after AWVALID rises,
  without waiting for AWREADY, so the memory may hold AWREADY low until it
  sees WVALID. No W beat comes before its AW.
- Each reset reaches the other domain through a second synchronizer, with
  the delays of section Resets, and a START held through apb_rst_n is
  refused (section Register port and interrupt).

What does not change: the ports and the register map, the outline, pins and
power grid, which come from the same floorplan settings, and the periodic
write-back when the memory keeps up.

ECO 4 hand-offs
---------------

With ECO 4 (specification, section ECO 4) both hand-offs also queue the
lanes' corrections in the tile, on new layouts. Their netlists, SPEF,
Liberty views, scan descriptions and GDS are new and must be taken as one
set again, with the new chain order.

The one-lane hand-off's layout was made once more from the same
synthesized netlist, with a wider density box in placement (specification,
section One-lane memory clock gating revision), so its netlist, SPEF,
Liberty views, scan description and GDS are new again, must be taken as one
set, and the scan description gives the new chain order.

What changes for the top: only late or back-pressured frame memory delays
rows (interface document, section Transfers). Where corrections crowd a
bank, the tile's fill writes can wait a few cycles longer, so m_axi_rready
and the refill reads can move by a few cycles against ECO 3. The ports,
register map, outline, pins, power grid and the port timing rules do not
change.

Estimates
---------

Several figures rest on incomplete models of the SRAMs. The SRAMs have a
typical-only Liberty view and no power view, and the grid reaches each of
them only at the supply pins that its LEF abstract draws. These figures are
estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - every timing arc and slack through an SRAM, in the Liberty models and in sign-off
     - the typical-only view, used at every corner with a 10% derate either way
   * - clock arrival at the nine SRAM clock pins
     - the SRAM clock pin load of the typical-only view
   * - sign-off power (64.8 mW for the one-lane hand-off, 81.3 mW for the two-lane one)
     - the typical-only view and the specification's limit of 4 mW per SRAM for the SRAMs' share, and activity from a run without cell delays, so glitch power is left out
   * - IR drop (0.260% on VDD and 0.242% on VSS for the one-lane hand-off, 0.342% and 0.340% for the two-lane one)
     - that power, static analysis only, and the SRAMs' supply pins as their abstracts draw them, so the drop inside the macros is not included
