Gansu-FEC integration notes
===========================

Gansu-FEC is a hard partition of the receiver top: an L-shaped block with an
AXI4 master to frame memory on its west edge and an APB slave, the done
interrupt, the clocks, the resets and the scan ports on its south edge. It
runs on two asynchronous clocks and needs one supply. The ports, registers
and reset rules are the contract of the interface document. These notes say
what the top has to provide and what it gets, and which figures are not
measured yet.

Clocks
------

core_clk runs the decoder at 80 MHz and apb_clk the registers at 25 MHz. The
two are asynchronous, and the block needs no frequency or phase relation
between them, because every crossing inside is a toggle with held data. The
top should treat them as unrelated clocks and time no path between them
through the block. In scan shift both run at 20 MHz (50 ns).

The block's clock tree has not been built yet, so its insertion delay and
the load on the clock pins are not known. Both clock pins are on the south
edge: apb_clk in the gap between banks 0 and 1, core_clk in the gap between
banks 1 and 2.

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
apb_clk cycles after it. PSLVERR marks an unmapped address and a refused
START. apb_prdata is zero outside a read's access phase, so it can be ORed
into a read-data bus.

irq_done is a level on apb_clk, high while STATUS.DONE and CTRL.IRQ_EN are
both set, and low during apb_rst_n. Software clears it by writing 1 to
STATUS.DONE. It is decoded from apb_clk registers rather than driven by one,
so the top must synchronize it where it enters another clock domain.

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
     - chains 0 to 6, on core_clk
   * - scan_in[7], scan_out[7]
     - chain 7, on apb_clk

In functional use the top must hold scan_en and scan_mode low. Sign-off
constrains two modes, func and shift (the specification, section Clocking
and scan), and no capture mode. The one-lane chains have not been stitched
yet. In the two-lane layout of the floorplan run record the core_clk chains
held 2,187 or 2,188 registers and chain 7 held 253. At one lane we expect
about 1,500 on each core_clk chain, from the 10,644 registers of the
synthesis run record. Until the chains are stitched, the RTL ties scan_out
low.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - state
   * - GDS
     - the block merged with the SRAM layouts
     - not produced; detailed routing has not been run
   * - LEF abstract
     - the bounding box with pins on the west and south edges, met1 to met4 obstructed over the L, the met5 supply straps as pins, and the notch as an obstruction on every routing layer
     - not produced
   * - Liberty
     - one per sign-off corner (slow ss_100C_1v60 and fast ff_n40C_1v95), with the port timing above
     - not produced; every arc through an SRAM will be an estimate, because the SRAMs have a typical view only, derated by 10% at each corner
   * - netlist
     - Verilog with the SRAM instances and the stitched chains
     - synthesized and placed netlists exist; the routed one does not
   * - SPEF
     - parasitics per corner
     - not extracted
   * - SDC
     - the block's constraints for func and shift
     - written

Memory release
--------------

Every tool reads the SRAM macros from the memory release, a copy of the
installed library ``$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros`` that
``scripts/memory_release.sh DIR`` writes into ``DIR`` (``make kit`` gives
``build/kit``). The 512x32 macro, sky130_sram_2kbyte_1rw1r_32x512_8, is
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
that ``scripts/macro_views.sh`` makes from the release (``make macro-views``,
into ``build/macro_views``). Synthesis, the layout and sign-off read the LEF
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

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS, which also feeds the SRAMs'
vccd1 and vssd1. Its supply pins are the met5 straps, 3.2 um wide at a
55.2 um pitch, which cover the whole L and run east to west to the die
edges. In the north arm they end at the notch, so that arm is fed from the
west edge only. The grid is sized so that the top need feed the straps only
at the block's edges.

The specification's limits allow the block 3% IR drop. In a hierarchy the
drops of the levels add, so the 3% (54 mV at 1.8 V) is shared between the
block's grid and the top's grid up to the block's pins. The hand estimate of
the floorplan run record puts the block's own worst drop at about 0.45%
(8 mV, nearly all of it along the met5 straps of the north arm). We
therefore claim 0.5% for the block and leave 2.5% (45 mV) to the top. That
figure is an estimate. It assumes 100 mW spread evenly: 4 mW for each of the
nine SRAMs, which comes from the specification's limits and not from a
power view (the SRAMs have typical views only), and a generous 64 mW of
logic. It was made for the two-lane outline, and the same model gives about
the same drop at one lane. The sign-off IR check has not been run.

Placement
---------

The notch is the north-east corner of the bounding box, 35% of its width by
40% of its height: about 751 x 716 um at one lane by the outline rule, and
803.6 x 768.5 um in the two-lane layout. It belongs to the top, which places
the neighbouring block's buffer there. Gansu-FEC has nothing in it, no
cells, rows, pins or supply straps. Because the abstract is the bounding box
with the notch drawn as an obstruction, the top must allow that one
placement to overlap the abstract in the notch, and must reach the buffer
from its north and east sides, outside Gansu-FEC.

The top must not route over the L on any layer. met1 to met4 carry the
block's own signals, and met5 carries its supply straps, which are its pins.
The top's grid joins those straps at the block's edges. The frame memory
interconnect belongs west of the block, where the AXI pins are (met3, from
about 418 um above the south edge), and the APB, clock, reset and test
sources south of it, where the other pins are (met2, in the three gaps
between the south banks).
