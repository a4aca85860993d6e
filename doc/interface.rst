Gansu-FEC interface
===================

This document gives everything that can be seen at the ports of ``gansu_fec``:
the pins, the frame memory layout, the AXI4 transactions, the APB registers,
the done interrupt and what each reset does. The testbench is written from it.

Ports
-----

Every input is driven as by ``sky130_fd_sc_hd__buf_4`` and every output is
loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - decoder clock, 80 MHz (50 ns in scan shift)
   * - core_rst_n
     - in
     - 1
     - async
     - decoder reset, active low; also ARESETn of the AXI port
   * - apb_clk
     - in
     - 1
     -
     - register clock, 25 MHz, asynchronous to core_clk (50 ns in shift)
   * - apb_rst_n
     - in
     - 1
     - async
     - register reset, active low
   * - m_axi_araddr
     - out
     - 32
     - core_clk
     - read address
   * - m_axi_arlen
     - out
     - 8
     - core_clk
     - burst length minus one (1 for data, 0 for flags)
   * - m_axi_arsize
     - out
     - 3
     - core_clk
     - 3 for data (8 bytes a beat), 1 for flags (2 bytes)
   * - m_axi_arburst
     - out
     - 2
     - core_clk
     - always INCR (01)
   * - m_axi_arvalid, m_axi_arready
     - out, in
     - 1
     - core_clk
     - read address handshake
   * - m_axi_rdata
     - in
     - 64
     - core_clk
     - read data
   * - m_axi_rresp
     - in
     - 2
     - core_clk
     - read response
   * - m_axi_rlast
     - in
     - 1
     - core_clk
     - last beat of a burst
   * - m_axi_rvalid, m_axi_rready
     - in, out
     - 1
     - core_clk
     - read data handshake
   * - m_axi_awaddr
     - out
     - 32
     - core_clk
     - write address
   * - m_axi_awlen
     - out
     - 8
     - core_clk
     - always 1 (two beats)
   * - m_axi_awsize
     - out
     - 3
     - core_clk
     - always 3 (8 bytes a beat)
   * - m_axi_awburst
     - out
     - 2
     - core_clk
     - always INCR (01)
   * - m_axi_awvalid, m_axi_awready
     - out, in
     - 1
     - core_clk
     - write address handshake
   * - m_axi_wdata
     - out
     - 64
     - core_clk
     - write data
   * - m_axi_wstrb
     - out
     - 8
     - core_clk
     - always all ones
   * - m_axi_wlast
     - out
     - 1
     - core_clk
     - last beat of a burst
   * - m_axi_wvalid, m_axi_wready
     - out, in
     - 1
     - core_clk
     - write data handshake
   * - m_axi_bresp
     - in
     - 2
     - core_clk
     - write response
   * - m_axi_bvalid, m_axi_bready
     - in, out
     - 1
     - core_clk
     - write response handshake
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - APB control
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data, zero outside a read's access phase
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb_clk
     - transfer end and error
   * - irq_done
     - out
     - 1
     - apb_clk
     - done interrupt, level, from a flip-flop (see Done interrupt)
   * - scan_en
     - in
     - 1
     - core_clk
     - scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - static
     - test mode: internal resets follow their ports directly
   * - scan_in
     - in
     - 8
     - see below
     - chain inputs: bits 6:0 on core_clk, bit 7 on apb_clk
   * - scan_out
     - out
     - 8
     - see below
     - chain outputs, low until the chains are stitched

The AXI signals that would be constant are left out: ID (the port has one ID,
and the interconnect gives it), lock, cache, prot, qos, region and user.
arburst, awlen, awsize, awburst and wstrb are constant but kept, because the
AXI4 protocol has no default for them. In functional mode scan_en and
scan_mode must be held low.

Frame memory layout
-------------------

A frame has ``ROWS`` rows (256, 512, 768 or 1024) of 255 columns. Column 0 is
the first byte of each row's codeword. Frame memory holds the frame and the
erasure bitmap column by column, little-endian on the 64-bit bus:

.. code-block:: none

   byte (row r, column c)        FRAME_BASE  + c * ROWS     + r
   flag (row r, column c)        BITMAP_BASE + c * ROWS / 8 + r / 8, bit r % 8

A set flag marks the byte as an erasure. The decoder works in stripes of 16
rows; stripe k holds rows 16k to 16k + 15.

.. list-table:: Transactions of column c in stripe k
   :header-rows: 1

   * - transfer
     - address
     - length and size
     - data
   * - data read
     - FRAME_BASE + c * ROWS + 16k
     - arlen 1, arsize 3
     - beat 0 byte i is row 16k + i, beat 1 byte i is row 16k + 8 + i
   * - flag read
     - BITMAP_BASE + c * ROWS / 8 + 2k
     - arlen 0, arsize 1
     - bits 8o+15 to 8o of rdata, with o = address bits 2:0; bit i is row 16k + i
   * - write-back
     - FRAME_BASE + c * ROWS + 16k
     - awlen 1, awsize 3, wstrb FF
     - as the data read, with the corrected bytes

Example: ROWS = 512, FRAME_BASE = 0x1000_0000, BITMAP_BASE = 0x2000_0000,
column 5 of stripe 3. The data read is at 0x1000_0A30, the flag read at
0x2000_0146 with its bits on rdata[63:48], and the write-back at 0x1000_0A30.

FRAME_BASE must be a multiple of 16 and BITMAP_BASE a multiple of 8, so no
burst crosses a 4 KB boundary.

Decoding
--------

Every row is an RS(255,191) codeword over GF(256) with field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and generator roots alpha^0 to alpha^63, alpha = 0x02.
Column j holds the coefficient of x^(254-j). Columns 0 to 190 are application
data and columns 191 to 254 are parity.

The last ``PAD`` application columns (191 - PAD to 190) are padding. They are
known zeros: the decoder uses zero for them whatever frame memory holds, it
ignores their flags, and it never writes them back. The last ``PUNC`` parity
columns (255 - PUNC to 254) are punctured and always count as erasures. A
byte whose flag is set is an erasure too. With rho erasures, the
Berlekamp-Massey locator Lambda and its length L (seeded with rho), a row
fails when any of the following holds, and is corrected otherwise:

- rho > 64
- L differs from deg(Lambda)
- 2 * (deg(Lambda) - rho) + rho > 64
- the Chien search finds a number of roots other than deg(Lambda)
- a root lies in a padding column

A failed row is left in frame memory exactly as received. For a row that
passes, the corrected application columns (0 to 190 - PAD) are written back.
Parity and padding columns are never written. The reference model in
``model/`` is the bit-exact definition of the outcome.

A row is counted as corrected when it passes with deg(Lambda) of at least 1,
and as failed when it fails. Rows with nothing to correct count in neither.

Transfers
---------

For a frame of S = ROWS / 16 stripes, the decoder reads every column of every
stripe once (data and flags), and writes back the application columns of
every stripe once, in column order. Reads of stripe k + 2 may follow the
write-back of stripe k column by column. W beat 0 of each write burst is
offered in the cycle after AWVALID rises, without waiting for AWREADY, and
beat 1 follows beat 0's handshake. No W beat is offered before its AW, and a
memory may hold AWREADY low until it sees WVALID. The order of transactions
between channels is otherwise free, and the bench must not depend on it.

Outstanding transactions: at most 32 reads and 8 writes. Read data is accepted
at up to one beat a cycle, and the decoder may hold rready low. With the
single ID, responses come in order.

With a fixed read latency of up to 64 cycles (counted from the AR handshake to
the first R beat, the second beat following in the next cycle) and no
back-pressure, decoding is periodic: the last W beat of stripe k + 1 follows
that of stripe k by exactly
floor((16k + 31) * 512 / LANES) - floor((16k + 15) * 512 / LANES) core_clk
cycles, for every stripe k from 2 on. Only back-pressure and longer latency
may delay the rows. Every later row then moves by the same delay, and
nothing is lost. A late refill can also delay the write-back
of the stripe before it.

A response other than OKAY on any read or write of stripe k sets STATUS.AXI_ERR
(sticky) and, for the first such response since START, ERR_ADDR, the address
of its transaction, when the frame's DONE is set. When a read error and a
write error are taken in the same cycle, ERR_ADDR holds the read's address.
All 16 rows of that stripe count as failed. After a read
error the stripe is not written back, so frame memory keeps its received
bytes. The frame goes on to its done.

Registers
---------

APB slave on apb_clk, 32-bit, word addresses. Transfers have no wait states.
A write or read of an address not listed completes with PSLVERR, reads 0 and
changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - 0 START, 1 IRQ_EN
     - W, RW
     - 0
     - writing START = 1 starts a frame; START reads 0
   * - 0x04
     - STATUS
     - 0 BUSY, 1 DONE, 2 AXI_ERR, 3 ABORTED, 4 CORE_READY, 5 START_REFUSED
     - RO, W1C, W1C, W1C, RO, W1C
     - 0
     - see below
   * - 0x08
     - FRAME_BASE
     - 31:4 (3:0 read 0)
     - RW
     - 0
     - frame address
   * - 0x0C
     - BITMAP_BASE
     - 31:3 (2:0 read 0)
     - RW
     - 0
     - bitmap address
   * - 0x10
     - GEOMETRY
     - 1:0 ROWS_CODE, 15:8 PAD, 21:16 PUNC
     - RW
     - 0
     - ROWS = 256 * (ROWS_CODE + 1); PAD 0 to 190; PUNC 0 to 63
   * - 0x14
     - CORRECTED
     - 10:0
     - RO
     - 0
     - rows corrected in the last frame
   * - 0x18
     - FAILED
     - 10:0
     - RO
     - 0
     - rows failed in the last frame
   * - 0x1C
     - ERR_ADDR
     - 31:0
     - RO
     - 0
     - address of the first failing AXI transaction

Bits not listed read 0, and writes to them are ignored.

STATUS bits:

- BUSY is set by an accepted START and cleared with DONE, or by a core reset.
- DONE is set when the frame ends and loads CORRECTED, FAILED, AXI_ERR and
  ERR_ADDR with the frame's values. These read 0 from an accepted START until
  DONE, and a frame that ends without DONE leaves them at 0.
- AXI_ERR and ERR_ADDR are described under Transfers.
- ABORTED is set when a core reset ends a frame that was running.
- CORE_READY is high while the core is out of reset, as seen through two
  apb_clk synchronizers. With A1 the first rising edge of apb_clk after
  core_rst_n falls, a STATUS read sampled at A3 or later reads it low. With
  A1 the first rising edge after core_rst_n rises, it rises at A4, so a read
  sampled at A5 or later reads it high.
- START_REFUSED is set by a START write that is refused or lost (below). It
  is sticky and is cleared by writing 1 to it, by an accepted START and by
  apb_rst_n. It is no interrupt source.

A START write is accepted only while BUSY is clear and CORE_READY is set, as
sampled at the rising edge of apb_clk that ends the setup cycle, and only if
apb_pready did not hold its transfer through apb_rst_n (section Resets).
CORE_READY here is the synchronized bit that STATUS shows, with the delays
given above. An accepted START clears DONE, AXI_ERR, ABORTED,
START_REFUSED, CORRECTED, FAILED and ERR_ADDR and sets BUSY. Otherwise the
START is refused: the whole CTRL write, IRQ_EN included, changes nothing, the
transfer completes without an error response, and START_REFUSED is set. A
START whose setup edge saw the core ready but whose completing edge finds
CORE_READY already low (core_rst_n fell in the apb_clk cycle before the
setup cycle) is lost: the write completes OKAY and sets IRQ_EN from its bit
1, the frame does not start, and START_REFUSED is set. A core reset that
falls in the setup cycle or later lets the START be accepted and then aborts
the frame. So after every START issued with BUSY, ABORTED and START_REFUSED
clear, exactly one of the three is set once the START and any core reset
around it have taken effect. A value of PAD over 190 is written as 190.

The current hand-offs, gansu_fec_lp2 and gansu_fec_lanes2_lp2 with ECO 3 in
their RTL, behave as described here.

The descriptor (FRAME_BASE, BITMAP_BASE, GEOMETRY) is copied at an accepted
START. Writing it while BUSY is allowed and takes effect at the next START.

The core starts reading frame memory within 20 core_clk cycles plus 3 apb_clk
cycles of the START write. A START accepted while the core still drains after
an APB reset is held until the drain ends, and its first read comes within
20 core_clk cycles plus 3 apb_clk cycles of the drain's last response.

DONE is set at most 3 core_clk cycles plus 3 apb_clk cycles after the end of
the frame, which is its last write response. A STATUS read sampled at that
edge already returns it. When a read error skips the last stripe's
write-back, the
frame ends instead in the cycle in which that write-back would have started,
at most 16 x 512 / LANES core_clk cycles after the previous stripe's last
write response.

Done interrupt
--------------

irq_done is a level on apb_clk. It is driven by a flip-flop, with only
buffers between it and the pin, so it changes only just after a rising edge
of apb_clk and never glitches. It follows the DONE, ABORTED and IRQ_EN
register bits by exactly one apb_clk cycle:

    irq_done in cycle n + 1 = (DONE or ABORTED) and IRQ_EN, as held in cycle n

A read's data is sampled in its setup cycle. A read of STATUS returns the
ABORTED bit as held, but returns DONE already in the cycle in which the frame's
end arrives, one cycle before the bit is set (section Registers). That read,
and a read of any register in that cycle, also returns BUSY clear and the
frame's AXI_ERR, CORRECTED, FAILED and ERR_ADDR. So for a read
of STATUS and CTRL with its setup cycle n, irq_done in its access cycle n + 1
equals (DONE or ABORTED) and IRQ_EN as read, with one exception: in the first
read that returns DONE after a frame, irq_done may still be low, and it is
then high one cycle later. This gives the cycles below.

.. list-table::
   :header-rows: 1

   * - event
     - irq_done
   * - the frame ends with IRQ_EN set
     - rises two apb_clk cycles after the first cycle in which a STATUS read returns DONE, so within 3 core_clk cycles plus 4 apb_clk cycles of the end of the frame (section Registers)
   * - core_rst_n alone during a frame, IRQ_EN set
     - rises one apb_clk cycle after the first cycle in which a STATUS read returns ABORTED
   * - core_rst_n alone during a frame, IRQ_EN clear
     - stays low; it rises one cycle after the rising edge that completes a later write of IRQ_EN = 1 while ABORTED is still set
   * - core_rst_n alone with no frame running
     - unchanged
   * - a write of 1 to the STATUS bit that is set (DONE or ABORTED; the two are never set together, because a frame ends with one or the other and START clears both)
     - falls one apb_clk cycle after the rising edge that completes the write
   * - a write of IRQ_EN = 0, or an accepted START
     - falls one apb_clk cycle after the rising edge that completes the write
   * - apb_rst_n asserted
     - falls at once, without waiting for a clock edge, and stays low during the reset and after it until IRQ_EN is set again and a frame ends
   * - a write of 1 to a STATUS bit that is clear, of 0 to either bit, or to any other register
     - unchanged

Software clears the interrupt by writing 0x0A to STATUS, which clears DONE or
ABORTED, whichever is set. Clearing IRQ_EN masks it without
clearing the status. Release 1.1 drove irq_done from gates, as DONE (as read)
and IRQ_EN, and did not raise it for ABORTED. ECO 1 (specification, section
ECO 1) made it the registered level described here.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START while BUSY
     - completes OKAY, ignored (IRQ_EN not written), START_REFUSED set; the running frame goes on
   * - START while CORE_READY as sampled at its setup edge is low (section Registers)
     - completes OKAY, ignored (IRQ_EN not written), START_REFUSED set
   * - START held by apb_pready through apb_rst_n
     - completes OKAY once apb_pready is high, ignored (IRQ_EN not written), START_REFUSED set, no frame
   * - START whose setup cycle falls in the cycle in which a frame ends, or later
     - BUSY as held in the setup cycle decides: while it is still set the START is refused as above and DONE follows for the frame that ended; from the first cycle after it clears the START is accepted
   * - core reset falling in the apb_clk cycle before a START's setup cycle (CORE_READY low at the completing edge)
     - completes OKAY, IRQ_EN written, the frame does not start, START_REFUSED set
   * - core reset falling in the START's setup cycle or later
     - the START is accepted and the frame is abandoned: BUSY clears and ABORTED is set
   * - START to an unmapped address (bit 0 of the data set)
     - PSLVERR, ignored, START_REFUSED unchanged
   * - START in the same cycle as a W1C of DONE, or a refused START in the same cycle as a W1C of START_REFUSED
     - cannot happen: both are writes, one per transfer
   * - a write of 1 to a STATUS bit that completes at the edge that sets the bit (DONE arriving, ABORTED by a core reset)
     - the bit is left set
   * - two corrections in one tile word
     - both are kept, because each writes only its own byte
   * - a refill of a column and the sweep of the other half
     - both proceed; the sweep has priority at a bank, and never reads a column of its own half before it is filled
   * - AXI error response
     - see Transfers

Resets
------

Both resets are asserted asynchronously and released synchronously in their
own domain through a two-stage reset synchronizer. The other domain sees each
reset through a second two-stage synchronizer, so it acts on it from the
third rising edge of its own clock. A reset of one side never starts a frame
or sets DONE.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - core_rst_n alone
     - 16 core_clk cycles
     - the core, the AXI port and the tile state are reset; every AXI valid and ready output is low from the falling edge of the reset and may first rise after the third rising edge of core_clk after the release. On the APB side, counting from the first rising edge of apb_clk after core_rst_n falls, BUSY clears at the third edge, ABORTED is set there if BUSY was set, irq_done rises at the fourth if IRQ_EN is set, and a STATUS read sampled at the third edge or later reads CORE_READY low. DONE is not set. Registers keep their values.
   * - apb_rst_n alone
     - 4 apb_clk cycles
     - registers reset (START_REFUSED included) and irq_done low; apb_pready is low during the reset and at the first two rising edges of apb_clk after the release, and high from the third, so no transfer completes before then. A transfer held by apb_pready through the reset completes with the registers as reset: a START in it is refused, START_REFUSED is set, IRQ_EN is not written and no frame starts, and an unmapped address still gets PSLVERR. A running frame is abandoned: the core offers no new AXI transaction from the third rising edge of core_clk after apb_rst_n falls and holds an offer already made until its handshake. It completes the W beats of bursts whose AW was offered, with the column's corrected bytes, accepts every outstanding response and becomes idle. The abort ends after the fourth rising edge of core_clk after apb_rst_n rises. No DONE follows. A START is accepted again once CORE_READY is high and BUSY clear.
   * - both
     - the longer of the two
     - everything is reset

The first APB transfer after apb_rst_n may start in the first apb_clk cycle
after the reset ends; it completes once apb_pready is high. The first AXI
handshake after core_rst_n may be offered by the memory in the first core_clk
cycle after the reset ends. core_rst_n must be asserted whenever the AXI
interconnect's reset is, because it is the port's ARESETn. After core_rst_n
a START is accepted once CORE_READY reads high again (section Registers), and
one written earlier is refused and sets START_REFUSED.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6 are
clocked by core_clk and chain 7 by apb_clk. scan_en selects shift. scan_mode
makes every internal reset follow its port directly, so the reset
synchronizers are bypassed. In scan shift both clocks run at 20 MHz.
