Gansu-FEC specification
=======================

Gansu-FEC is the MPE-FEC decoder partition of a DVB-H receiver. It reads a
frame from frame memory sixteen rows at a time, decodes every row as an
RS(255,191) codeword with erasures, writes the corrections into its tile and
writes the corrected application columns back. It is built in
sky130_fd_sc_hd with eight 256x32 SRAM banks and one 1024x8 flag memory and
runs at 80 MHz. What the ports show is in the interface document; this
document describes how the block does it.

Code conventions
----------------

Arithmetic is in GF(256) with p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = 0x02. A byte is a field element with bit i the coefficient of alpha^i.
Column j of a row is the coefficient of x^(254 - j), so the position of
column j is X_j = alpha^(254 - j).

Syndromes are S_i = R(alpha^i) for i = 0 to 63, computed by Horner's rule over
the columns in order: S_i <- S_i * alpha^i + byte_j. Padding columns enter as
zero.

The erasure locator is Gamma(x) = prod (1 + X_j x) over the erased columns.
Decoding is inversionless Berlekamp-Massey, seeded with Gamma:

.. code-block:: none

   Lambda = B = Gamma; L = rho; gamma = 1
   for r = rho to 63:
       delta = sum_{i=0..64} Lambda_i * S_{r-i}        (S_n = 0 for n < 0)
       T = gamma * Lambda + delta * x * B
       if delta != 0 and 2L <= r + rho:
           B = Lambda; L = r + 1 + rho - L; gamma = delta
       else:
           B = x * B
       Lambda = T

Omega(x) = S(x) Lambda(x) mod x^64. For every root X_j^-1 of Lambda, the error
value is e_j = X_j * Omega(X_j^-1) / Lambda'(X_j^-1), which is the Forney
formula for a first root of alpha^0. The scale that the inversionless form
gives Lambda cancels in the quotient. The failure rules are listed in the
interface document.

Worked example. All bytes zero but column 254, which holds 0x01, and no
erasure: every S_i = 1. BM gives Lambda = 1 + x, L = 1. Chien finds one root,
x = alpha^0 = X_254^-1. Omega = 1, Lambda' = 1 and e = X_254 * 1 / 1 = 1, so the
byte is cleared and the row counts as corrected.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - APB registers
     - fec_apb_regs
     - descriptor, start, status, counts, error, done interrupt, on apb_clk
   * - crossings
     - fec_sync, fec_reset_sync
     - two-stage synchronizer and reset synchronizer
   * - frame control
     - fec_frame_ctrl
     - stripe sequence, ping-pong halves, sweep and hand-off, row slots, counts, done
   * - stripe mover
     - fec_mover
     - AXI4 master: stripe and flag fetch, write-back, at a fixed cadence
   * - tile
     - fec_tile, fec_sram_256x32
     - eight banks, bank read registers, sweep and service paths, port scheduling
   * - flag store
     - fec_flags, fec_sram_1024x8
     - erasure flags of both halves, column-to-row transpose, lane reads
   * - syndrome unit
     - fec_syndrome
     - 4 rows x 64 syndromes from one tile word a cycle; byte-wide hand-off
   * - decoder lane (x LANES)
     - fec_lane, fec_bm, fec_chien_forney
     - syndrome buffer, flag read, erasure locator and BM (stage 1), Chien, Forney, correction buffer (stage 2)
   * - field arithmetic
     - fec_gf_mul, fec_gf_inv
     - GF(256) multiplier and inverse
   * - clock gates
     - fec_clock_gate
     - sky130_fd_sc_hd__sdlclkp behind a wrapper

LANES, a parameter of gansu_fec, is 1 to 3. Rows enter lanes every 512/LANES
cycles on average.

Memories
--------

The tile holds two stripes (halves 0 and 1) of 16 rows x 255 columns.
Column c lives in bank c mod 8. A word holds rows 4g to 4g+3 of one column,
byte k (bits 8k+7 to 8k) being row 4g+k. The bank address is
{half, g[1:0], c[7:3]}. Stripe k uses half k mod 2.

Each bank uses its read/write port 0 only; port 1 is held deselected
(csb1 = 1) in fec_sram_256x32. The macro registers its inputs at the rising
edge and gives read data after the falling edge, so a read register at the
bank's dout0 pins captures it at the next rising edge, half a period later.

The flag store holds one byte per row and group of eight columns, at address
{half, row[3:0], c[7:3]}; bit b is column 8 * c[7:3] + b. The mover delivers
each column's 16 flags; a 128-bit transpose buffer gathers eight columns and
writes sixteen bytes. After column 254 it writes the last, seven-column group
with bit 7 clear.

The 512x32 macro is withdrawn. The memory-release set-up script builds the
build's view of the kit without any 32x512 file, and every tool reads memory
views only from there.

Tile read
---------

The sweep takes exactly four core_clk cycles from the registered address to
the word at the syndrome input:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - 0
     - sweep address register
     - fec_tile
   * - 1
     - macro latches address
     - bank
   * - 2
     - bank read register (half-period path from the falling edge)
     - fec_tile, at dout0
   * - 3
     - sweep mux register
     - fec_tile
   * - 4
     - syndrome input register, fanned out to the 256 accumulators in the next cycle
     - fec_syndrome

An assertion in fec_tile holds this latency.

Bank port scheduling
--------------------

Each bank serves one access a cycle, in this order of priority:

1. the sweep read
2. write-back reads
3. correction read-modify-writes (read, then a byte write with wmask)
4. fill writes

Write-back reads come before corrections, unlike the first plan, because the
write-back runs at a fixed cadence that the throughput check depends on. A
correction has hundreds of cycles of slack in its lane's stage 2. Two
corrections in one word never lose each other, because each writes only its
own byte. The service path reads two banks a cycle for write-back, so a
column's four words are read in two cycles and the cadence has twice the
read bandwidth it needs.

Row schedule
------------

Frame control sweeps one row group (4 rows) at a time into the syndrome
unit's 256 accumulators, in 255 cycles, and hands each row's 64 syndromes to
its lane over a byte-wide bus in 64 cycles (S_0 first). Row r of the frame
goes to lane r mod LANES. A lane has a one-row syndrome buffer, so the next
group can be swept while rows wait for their lanes. A group is swept only
once the syndrome unit has handed off the previous group, and a sweep never
reads a column that is not yet filled.

Rows start their lane on a fixed schedule. Row 0 starts when its syndromes
are loaded. Row r + 1 starts floor((r+1) * 512 / LANES) - floor(r * 512 /
LANES) cycles after row r, if its syndromes are loaded by then. If they are
not (late frame memory data), it waits until they are, and every later row
moves by the same delay. Each lane therefore starts a row every 512 cycles,
or later.

A lane works on two rows at once. Stage 1 (at most 512 cycles from the start)
reads the row's 255 flags in 32 flag-store reads, builds the erasure locator
and runs BM; stage 2 (the next 512 cycles) runs the Chien search over the 255
positions at one a cycle, evaluates Omega and applies Forney into a buffer of
up to 64 (column, value) pairs, checks the failure rules, and only then
issues the corrections of application columns to the tile. The lane reports
the row done with its outcome no later than 1024 cycles after its start.

Write-back of stripe k starts exactly 1024 + 4 cycles after the start of its
last row, 16k + 15. The mover issues one column every 4 cycles (AW and two W
beats), for columns 0 to 190 - PAD. Right behind, at the same cadence of one
column every 4 cycles from the write-back's start, it issues the data read
and the flag read of column c of stripe k + 2 for c = 0 to 254, if that
stripe exists. At the start of a frame stripes 0 and 1 are fetched at that
cadence. The frame ends when the last stripe's write responses are in.

Cycle budget of one stripe period, with 64 erasures in every row and a read
latency of 64 cycles, in cycles (an estimate, checked by the reference
model's schedule):

.. list-table::
   :header-rows: 1

   * - LANES
     - stripe period
     - rows done to write-back start
     - write-back and refill (255 columns x 4)
     - refill data in tile
     - sweep of group 0 and hand-off
     - slack to row 16(k+2)
   * - 1
     - 8192
     - 0
     - 1020
     - 1084
     - 330
     - 8192 * 17/16 - 1028 - 1414
   * - 2
     - 4096
     - 0
     - 1020
     - 1084
     - 330
     - 4352 - 1028 - 1414 = 1910
   * - 3
     - 2731
     - 0
     - 1020
     - 1084
     - 330
     - 2901 - 1028 - 1414 = 459

Unit interfaces
---------------

All internal signals are on core_clk and active high unless named _n. A
valid/ready pair transfers in a cycle where both are high.

Lane (fec_lane, one per lane index n):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - cfg_pad, cfg_punc
     - in
     - 8, 6
     - PAD and PUNC of the frame, steady while it runs
   * - synd_load
     - in
     - 1
     - syndrome bus byte for this lane (64 consecutive cycles, S_0 first)
   * - synd_data
     - in
     - 8
     - syndrome byte
   * - synd_free
     - out
     - 1
     - the syndrome buffer is empty and may be loaded
   * - row_start
     - in
     - 1
     - pulse: start stage 1 on the buffered row
   * - row_half, row_index
     - in
     - 1, 4
     - the row's half and index within its stripe, with row_start
   * - flag_req, flag_addr
     - out
     - 1, 10
     - flag-store read request, address {half, row, group}
   * - flag_gnt
     - in
     - 1
     - the request is taken this cycle
   * - flag_rvalid, flag_rdata
     - in
     - 1, 8
     - read data, two cycles after the grant
   * - corr_valid, corr_ready
     - out, in
     - 1
     - correction handshake
   * - corr_half, corr_row, corr_col, corr_value
     - out
     - 1, 4, 8, 8
     - the byte at (row, col) of the half is XORed with corr_value
   * - done_valid
     - out
     - 1
     - pulse: the row is finished and all its corrections are accepted
   * - done_failed, done_corrected
     - out
     - 1, 1
     - the row's outcome, with done_valid

Syndrome unit (fec_syndrome):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - cfg_pad
     - in
     - 8
     - padding columns enter as zero
   * - sweep_valid, sweep_col, sweep_word
     - in
     - 1, 8, 32
     - a word from the tile's sweep mux register (row 4g+k in byte k)
   * - group_ready
     - out
     - 1
     - all 255 columns of the group are accumulated
   * - handoff_start, handoff_row
     - in
     - 1, 2
     - pulse: hand row handoff_row of the group over the bus
   * - synd_valid, synd_data
     - out
     - 1, 8
     - the syndrome bus; frame control steers it to one lane
   * - handoff_busy
     - out
     - 1
     - a hand-off is running
   * - empty
     - out
     - 1
     - every row of the group is handed off; a new sweep may start

Tile (fec_tile):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - sweep_start, sweep_half, sweep_group
     - in
     - 1, 1, 2
     - pulse: sweep columns 0 to 254 of a group of a half
   * - sweep_busy
     - out
     - 1
     - a sweep is running
   * - sweep_valid, sweep_col, sweep_word
     - out
     - 1, 8, 32
     - to the syndrome unit, four cycles after the address register
   * - fill_begin, fill_begin_half
     - in
     - 1, 1
     - pulse: a refill of the half starts; no column of it counts as filled
   * - fill_valid, fill_ready
     - in, out
     - 1
     - fill handshake, one beat
   * - fill_half, fill_col, fill_beat, fill_data
     - in
     - 1, 8, 1, 64
     - beat 0 holds rows 0 to 7, beat 1 rows 8 to 15; a column counts as filled once both its beats are written
   * - wb_req_valid, wb_req_ready
     - in, out
     - 1
     - write-back column read request
   * - wb_req_half, wb_req_col
     - in
     - 1, 8
     - the column to read
   * - wb_valid, wb_ready, wb_data
     - out, in, out
     - 1, 1, 64
     - write-back beats in request order, two a column
   * - corr_valid[n], corr_ready[n], corr_half[n], corr_row[n], corr_col[n], corr_value[n]
     - in, out
     - per lane
     - the lanes' correction ports

Flag store (fec_flags):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - flag_fill_valid, flag_fill_ready
     - in, out
     - 1
     - one column's flags from the mover, columns in order 0 to 254
   * - flag_fill_half, flag_fill_col, flag_fill_bits
     - in
     - 1, 8, 16
     - bit i is row i of the stripe
   * - lane ports
     - per lane
     -
     - flag_req, flag_addr, flag_gnt, flag_rvalid, flag_rdata as in the lane

Stripe mover (fec_mover):

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - cfg_frame_base, cfg_bitmap_base, cfg_rows_code
     - in
     - 32, 32, 2
     - descriptor copy, steady while the frame runs
   * - cfg_pad
     - in
     - 8
     - write-back covers columns 0 to 190 - PAD
   * - job_start
     - in
     - 1
     - pulse: start a job at the cadence of one column every 4 cycles
   * - job_wb, job_wb_stripe
     - in
     - 1, 6
     - write back this stripe (from half stripe mod 2)
   * - job_fill, job_fill_stripe
     - in
     - 1, 6
     - fetch this stripe's data and flags (into half stripe mod 2)
   * - job_busy
     - out
     - 1
     - a job runs or a response is outstanding
   * - stripe_error, stripe_error_stripe
     - out
     - 1, 6
     - pulse: a non-OKAY response for this stripe
   * - err_first, err_addr
     - out
     - 1, 32
     - pulse and address of the first error response since frame start
   * - abort
     - in
     - 1
     - issue nothing new, finish started bursts, take all responses
   * - AXI, tile fill and write-back, flag fill ports
     -
     -
     - as above

A job that has both a write-back and a fill issues, in cadence slot c, the
write-back of column c (while c <= 190 - PAD) and then the data and flag
reads of column c of the fill stripe. The write-back read of column c is
requested from the tile before the refill of column c can reach it.

Frame control (fec_frame_ctrl) takes the descriptor and the start and abort
requests from the crossings, drives the mover's jobs, the tile's sweeps and
fill_begin, the syndrome hand-off and the lanes' row_start, counts each
stripe's outcome when its write-back ends (a stripe with an error counts 16
failed rows), skips the write-back of a stripe with a read error, and
reports done with the counts.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 12.5 ns (80 MHz); 50 ns in shift
     - everything but the registers
   * - apb_clk
     - 40 ns (25 MHz), asynchronous; 50 ns in shift
     - APB registers and done interrupt

Start and the descriptor cross to the core by a toggle with held data: the
APB side holds a copy of the descriptor that changes only at an accepted
START, and the core copies it when the synchronized toggle changes. Done, the
counts, the error status and its address cross back the same way. An abort
request (apb_rst_n) crosses as a level through a reset synchronizer.

Every crossing's two ends are cleared by both resets. In the core domain the
crossing flops use the AND of core_rst_n and apb_rst_n, each through its own
reset synchronizer on core_clk; on the APB side the same with apb_clk. A
reset of one side therefore clears the toggles at both ends before either
side is released, and no edge is seen afterwards.
