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

Lane count
----------

The synthesis run record built the design at one, two and three lanes from
the same RTL, before the RTL was frozen:

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - of which in lanes
     - registers
     - standard-cell area (um2)
   * - 1
     - 43,442
     - 18,399
     - 10,644
     - 480,261
   * - 2
     - 64,424
     - 38,185
     - 15,662
     - 700,275
   * - 3
     - 81,957
     - 56,184
     - 20,684
     - 901,521

A lane costs about 18,700 cells and the rest of the block about 25,000, half
of it in the syndrome unit's accumulators. The plan estimated the block at
about 38,000 cells, which one lane comes nearest (14% over). The block is
therefore built in two grades from the same RTL:

.. list-table::
   :header-rows: 1

   * - grade
     - LANES
     - cells at synthesis
     - cycles a row
     - 1024-row frame at 80 MHz
   * - gansu_fec
     - 1
     - 43,717 (release 1.0)
     - 512
     - about 6.6 ms
   * - gansu_fec_lanes2
     - 2
     - 63,654
     - 256
     - about 3.3 ms

The two-lane figure is the measured size of that grade (synthesis run record,
section Two-lane grade) and replaces the 38,000-cell estimate as its planned
size. The lane count of a grade comes from the macro GANSU_FEC_LANES, which
sets the default of LANES. Only the two-lane design file defines it, so the
bench and sign-off instantiate gansu_fec without a parameter override, and
the one-lane grade's netlist (gansu_fec, from the frozen RTL) is byte for
byte that of release 1.0.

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
     - bank port register (the sweep claims the bank a cycle earlier)
     - fec_sram_256x32, beside the macro
   * - 1
     - macro latches address
     - bank
   * - 2
     - bank read register (half-period path from the falling edge)
     - fec_sram_256x32, at dout0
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
write-back runs at a fixed cadence that the throughput check depends on.
Corrections are queued so that they still never hold a row back. A lane
hands each correction to its own two-entry slot in the tile, which takes one
a cycle, and the slot passes it on to the queue of its bank, two
read-modify-writes deep. A queue reads its entries back to back whenever the
sweep and the write-back leave the bank free, turns each byte that comes
back three cycles later into the byte to write, and writes in order, a write
ahead of a read. A bank thus takes a correction every three cycles at worst,
and a lane waits only while the queue of its correction's bank is full. Two
corrections in one word never lose each other, because each writes only its
own byte. A fill write takes a bank only in a cycle that its queue leaves
free, and a write-back read waits for the queued corrections of its half at
its bank. The fill of a column follows the write-back read of the same half,
so no queued correction is ever on a word that a fill writes. The service
path reads two banks a cycle for write-back, so a column's four words are
read in two cycles and the cadence has twice the read bandwidth it needs.

Stage 2 offers its first correction at cycle 259 of its 512-cycle window and
shifts out 64 entries, so its corrections may wait 189 cycles in all and the
stage still ends in its window. The sweep takes a bank at most one cycle in
eight, and the write-back reads a bank's column, four words, once in eight
columns at one column every four cycles, so about three quarters of every
bank's cycles are left for corrections. A row has at most 24 application
columns in one bank, which that bank takes in about 100 cycles, and the
lane's slot takes the others at one a cycle. A row's corrections are
therefore in the tile about 160 cycles after its first one at most, before
the next row's first correction, which comes 170 cycles later at three lanes
and 256 or 512 at two and one. The waits of one row are thus bounded by
about 100 cycles, well within its 189. Over the crowded frames of ``make
bench-eco4`` at three lanes, a row's corrections waited 48 cycles at most
and took 98 cycles from the first to the last (section ECO 4).

Row schedule
------------

Frame control sweeps one row group (4 rows) at a time into the syndrome
unit's 256 accumulators, in 255 cycles, and hands each row's 64 syndromes to
its lane over a byte-wide bus in 64 cycles (S_0 first). Row r of the frame
goes to lane r mod LANES. A lane has a one-row syndrome buffer, so the next
group can be swept while rows wait for their lanes. A group is swept only
once the syndrome unit has handed off the previous group, and a sweep never
reads a column that is not yet filled.

Rows start their lane on a schedule. Row 0 starts when its syndromes are
loaded. Row r + 1 starts floor((r+1) * 512 / LANES) - floor(r * 512 / LANES)
cycles after row r, if its syndromes are loaded by then. If they are not
(late frame memory data), it waits until they are, and every later row moves
by the same delay. Each lane therefore starts a row every 512 cycles, or
later.

A lane works on two rows at once. Stage 1 reads the row's 255 flags in 32
flag-store reads, builds the erasure locator and runs BM. Stage 2 runs the
Chien search over the 255 positions at one a cycle, evaluates Omega and
applies Forney into a buffer of up to 64 (column, value) pairs, checks the
failure rules, and only then issues the corrections of application columns
to the tile. Stage 2 takes a row from stage 1 only when all of these hold:

- the row timer has run 512 cycles from the row's start
- stage 1 has finished the row, its flag reads in flight included
- stage 2 is idle, that is, the tile has accepted its last correction and
  the previous row's outcome is reported

A row_start that reaches a lane whose stage 1 still holds its previous row
is held in the lane, with its half and index, and stage 1 takes it the cycle
after the handover. The lane's syndrome buffer stays full (synd_free low)
until then. Frame control watches synd_free of the lane that got the last
row_start, and while that lane holds the start it stops the row-gap timer
and starts no row, so every later row would move by the held time. The hold
is a guard that no frame reaches. Stage 1's passes take at most about 425
cycles, and its flag reads, which come ahead of the flag store's fill
writes, wait at most for the 32 reads of the one other lane that reads at
the same time. Stage 2 ends in its window (section Bank port scheduling).
So stage 1 ends within 512 cycles of the row's start, stage 2 within the
next 512, and the lane reports each row done with its outcome no later than
1024 cycles after its start.

Write-back of stripe k starts at the latest of three times: exactly
1024 + 4 cycles after the start of its last row, 16k + 15, the outcome of
the last of its 16 rows, and the end of the mover's previous job. The
mover issues one column every 4 cycles (AW and two W beats), for columns 0
to 190 - PAD. Right behind, at the same cadence of one column every 4 cycles
from the write-back's start, it issues the data read and the flag read of
column c of stripe k + 2 for c = 0 to 254, if that stripe exists. At the
start of a frame stripes 0 and 1 are fetched at that cadence. The frame ends
when the last stripe's write responses are in.

The cycle budget of one stripe period below is printed by
``python3 -m model.budget``, which runs frame control's schedule row by row
for a 1024-row frame with a read latency of 64 cycles and no back-pressure.
Every row is given its full 1024 cycles, and the bank count assumes 64
erasures in every row. Times are in core_clk cycles, counted from the
write-back start of stripe k.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 1
     - LANES = 2
     - LANES = 3
   * - stripe period
     - 8192
     - 4096
     - 2730 or 2731
   * - last row of stripe k done to its write-back start
     - 4
     - 4
     - 4
   * - write-back with the refill behind it (255 columns x 4)
     - 1020
     - 1020
     - 1020
   * - refill of stripe k + 2 complete in the tile
     - 1084
     - 1084
     - 1084
   * - sweep of the first group and hand-off of row 16(k + 2)
     - 324
     - 324
     - 324
   * - sweep's wait for the syndrome unit to hand off stripe k + 1
     - 5632
     - 1536
     - 171
   * - slack of row 16(k + 2), syndromes loaded to its slot
     - 448
     - 380
     - 294
   * - fill margin: extra delay of every refill before any row is late
     - 6268
     - 1916
     - 465
   * - fill margin with the sweep running right behind the fill
     - 6522
     - 2170
     - 719
   * - least slack of any row after row 0
     - 448
     - 192
     - 106
   * - accesses of the busiest bank in a period
     - 1376
     - 1376
     - 1376
   * - reads outstanding in a fill, unlimited
     - 34
     - 34
     - 34
   * - delay of the last fill beat under the 32-read limit
     - 30
     - 30
     - 30

The sweep of stripe k + 2 waits for the syndrome unit rather than for the
refill, which leaves the refill a margin at every lane count (465 cycles at
LANES = 3). The 32-read limit costs the
fill 30 cycles, well inside that margin. From four lanes on the schedule no
longer fits: at LANES = 4, 5 and 6 rows are delayed from row 4 on, by 4, 107
and 175 cycles.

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
     - the syndrome buffer is empty and may be loaded; low from the first load until the row starts stage 1, so also while its row_start is held
   * - row_start
     - in
     - 1
     - pulse: start stage 1 on the buffered row, at once if stage 1 has handed its previous row over, otherwise the cycle after the handover
   * - row_half, row_index
     - in
     - 1, 4
     - the row's half and index within its stripe, with row_start (the lane keeps them while the start is held)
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

Clocking and scan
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
request (apb_rst_n) crosses as a level, through its reset synchronizer on
core_clk and a second two-stage synchronizer (section Resets). The
constraints bound every path between the clocks to one core_clk period
(12.5 ns), which is less than the two destination edges a toggle needs, so
the held data has settled before the toggle is seen.

Clock gating is done only through fec_clock_gate, a wrapper of
sky130_fd_sc_hd__sdlclkp_4 with the enable on GATE and scan_en on SCE, its
test enable. The gates sit on core_clk in the syndrome unit, the lanes'
syndrome buffers, BM and Chien/Forney. The APB side has none. While scan_en
is high every gate is open, so a chain shifts through gated registers like
any other.

Every register becomes its sky130_fd_sc_hd scan twin after the floorplan,
with SCE on scan_en, and the chains are stitched by location after a first
global placement. There are eight chains. Chains 0 to 6 hold the core_clk
registers, balanced in length, and chain 7 the apb_clk registers, so no chain
mixes clocks. A synchronizer's two stages stay next to each other on their
chain, so a first stage never ends a chain. In the RTL scan_out is tied low
until the chains are stitched. On layout run 7 chains 0 to 6 hold 1,527
core_clk registers each and chain 7 holds the 253 apb_clk registers
(floorplan run record, Scan).

Sign-off times the block in two modes:

.. list-table::
   :header-rows: 1

   * - mode
     - scan_mode
     - scan_en
     - clocks
     - resets
   * - func
     - 0 (case analysis)
     - 0 (case analysis)
     - 12.5 ns and 40 ns
     - through the reset synchronizers
   * - shift
     - 1 (case analysis)
     - input on core_clk, timed
     - 50 ns both
     - straight from the ports

scan_mode switches the output of every reset synchronizer from its second
stage to its port, so the tester drives the internal resets directly and
holds them steady while the chains shift. In shift the reset ports are
bounded to 25 ns instead of being timed.

scan_en is not held by case analysis in shift. It is an input on core_clk
with 20 ns of the 50 ns period for the tester's side, like scan_in, so the
scan enable net and every clock gate's test enable are timed. The scan_in
and scan_out ports get 40% of their clock's period for the tester's side in
both modes (5 ns on core_clk and 16 ns on apb_clk in func).

Resets
------

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer (fec_reset_sync) in each clock domain. Where a reset's
synchronized output is used as data in the other reset's registers, a
two-stage synchronizer (fec_sync) samples it first, so it changes only at a
clock edge there:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - input
     - clock
     - drives
   * - u_core_rst_core
     - core_rst_n
     - core_clk
     - frame control, the mover and u_abort_sync, and with u_abort_sync the rest of the core
   * - u_apb_rst_core
     - apb_rst_n
     - core_clk
     - u_abort_sync, and the clear of the done crossing's core end
   * - u_abort_sync
     - u_apb_rst_core's output
     - core_clk, reset by the core reset
     - abort of frame control and the mover, and with u_core_rst_core the rest of the core
   * - u_apb_rst_apb
     - apb_rst_n
     - apb_clk
     - the register block, with the done crossing's APB end
   * - u_core_rst_apb
     - core_rst_n
     - apb_clk
     - u_core_ready_sync, and the clear of the start toggle and of the held descriptor
   * - u_core_ready_sync
     - u_core_rst_apb's output
     - apb_clk, no reset
     - CORE_READY and every use of it as data (BUSY, ABORTED, the refusal, the lost START, the done arrival)

The tile, the flag store, the syndrome unit and the lanes are reset by the
AND of u_core_rst_core's output and u_abort_sync's output, so an APB reset
clears them as well and no half-swept group or loaded lane outlives the
frame. The second term passes through a kit multiplexer, u_abort_bypass
(sky130_fd_sc_hd__mux2_1, select scan_mode), which takes u_apb_rst_core's
output instead in test mode. The datapath's clear then follows the ports, as
the reset synchronizers' own bypasses do.

Each crossing's ends are cleared as below. No reset then leaves one end of a
toggle changed for the other end to see as an edge:

.. list-table::
   :header-rows: 1

   * - crossing
     - APB end
     - core end
   * - start toggle
     - start_toggle, by either reset
     - u_start_sync and start_seen, by the core reset; start_seen is held at 0 while abort lasts
   * - descriptor
     - the held copy (desc_*), by the core reset only
     - the frame's copy (cfg_*), by the core reset
   * - done toggle, counts and error status
     - u_done_sync and done_seen, by the APB reset only
     - done_toggle and its held data, by the APB reset only; done_pending by the core reset

A core reset clears both ends of the start toggle. An APB reset clears only
its APB end, and frame control then compares the toggle with its reset value
while abort lasts, so a START from before the reset is dropped and one
accepted after the release is kept. The held descriptor stays through an APB
reset, because the core may be taking it for a START from just before the
reset. The done toggle and its data are cleared only by the APB reset, which
clears both ends. Frame control loads the data a cycle before it flips the
toggle, and the flip comes from done_pending, a register on the core reset,
so a core reset near the load clears done_pending and counts that it may
have cut are never announced. The register block sets DONE from a done
event only while BUSY and the synchronized CORE_READY are set, so DONE and
ABORTED exclude each other whichever synchronizer resolves first.

The minimum lengths are given in the interface document, section Resets.
Inside the block every control register clears at the assertion, and the
release takes two edges of each clock. The other domain takes a reset
through a second synchronizer and acts on it only from the third edge of its
own clock. Each length is therefore counted so that the other clock sees
the reset at several edges while it is held, not only during the
synchronizer's release. The 16 core_clk cycles of core_rst_n are 200 ns,
five apb_clk periods. The 4 apb_clk cycles of apb_rst_n are 160 ns, 12.8
core_clk periods, which also holds the core's datapath in reset well past
the cycle in which the mover sees the abort.

A core reset alone clears frame control, the mover and the datapath at once,
and the AXI valid and ready outputs with them. The frame memory port is
reset with the core (core_rst_n is its ARESETn), so no burst outlives the
reset. A write burst cut between its two beats can be left half written in
frame memory. Columns already written back hold corrected data, and the rest
of the frame is as received. Abort stays high two core_clk cycles longer
than the core's internal reset, because u_abort_sync resets to the value of
an APB reset. On the APB side u_core_rst_apb's output falls at once and
clears the start toggle and the held descriptor. With A1 the first rising
edge of apb_clk after core_rst_n falls, CORE_READY is low in a STATUS read
sampled at A3, the register block clears BUSY at A3 and, if BUSY was set,
sets ABORTED, and irq_done rises at A4 if IRQ_EN is set. FRAME_BASE,
BITMAP_BASE, GEOMETRY and IRQ_EN keep their values. After core_rst_n rises,
CORE_READY rises at A4, counted from the release, and a START whose setup
edge is A5 or later is accepted. A START with setup edge S (completing edge
S + 1) is refused if core_rst_n fell before S - 2, lost (START_REFUSED set,
IRQ_EN written) if it fell before S - 1, and otherwise accepted and then
aborted.

An APB reset alone resets the register block and reaches the core as abort.
With C1 the first rising edge of core_clk after apb_rst_n falls, abort is
high and the datapath's clear asserts just after C2. From C3 the mover and
frame control offer no new AXI transaction, and an offer already made is
held to its handshake. Frame control drops the frame and stays in an
aborting state until the mover is idle, and it sends no done. The mover
drops the reads it has queued but not yet offered, sends the W beats of
every burst whose AW it has offered, discards the read data that still
arrives and takes every response. After apb_rst_n rises, abort and the
datapath's clear are released after the fourth core_clk edge. A START
accepted after the APB reset while the core still drains is kept pending in
frame control and launches when the drain ends, so it is not lost, but its
first read can come later than the start latency that the interface document
gives. A START that apb_pready holds in its access phase through the APB
reset is refused (section ECO 3).

Both resets together reset everything. In shift the synchronizers are
bypassed, so the lengths above count at the ports.

Floorplan
---------

The block is an L. Its bounding box is 1.2 times as wide as it is high, and
the north-east corner, 35% of the width by 40% of the height, is a notch left
to a neighbouring block's buffer. The long arm runs along the south edge and
the west arm rises at its west end:

.. code-block:: none

   +----------------------------------------+
   | bank 7       | flag macro   |          |
   |              |              |          |              notch
   |--------------+--------------+          |
   |                                        |
   | lanes, frame control                   +----------------------+
   |               +------------+  +--------------+  +-------------+
   |               | bank 4     |  | bank 5       |  | bank 6      |
   |               +------------+  +--------------+  +-------------+
  AXI  mover                tile channel                           |
   |                                                               |
   +------------+  +------------+  +--------------+  +-------------+
   | bank 0     |  | bank 1     |  | bank 2       |  | bank 3      |
   +------------+--+------------+--+--------------+--+-------------+
                 APB      clocks, resets, irq      scan

Outline
~~~~~~~

The outline follows from the synthesized standard-cell area A, which is the
netlist's area less the macros. The L covers the nine macros, a 30 um halo
ring around each and the cells at 45% utilization of the rest:

.. code-block:: none

   L      = 1,728,974 um2 (8 banks of 479.78 x 397.5 um, flag macro of 455.3 x 446.46 um)
          +   507,600 um2 (halo rings)
          + A / 0.45
   box    = L / (1 - 0.35 x 0.40) = L / 0.86
   height = sqrt(box / 1.2), width = 1.2 x height

The frozen RTL has A = 477,983 um2 (synthesis run record, Frozen RTL), which
SYNTH_CELL_AREA in the layout settings holds. That gives an L of
3,298,758 um2 and a box of about 2,145.4 x 1,787.9 um. The sizes are then put
on the grids. The core is a whole number of 0.46 um sites wide inside a
4.14 um margin, and rows start on a whole 2.72 um pitch from the die corner.
Every SRAM's top edge must sit 0.8 to 1.5 um above a multiple of 6.9 um. That
puts the core bottom at 10.88 um (south bank tops at 408.38 um) and picks the
row count nearest the target height whose core top does the same. The notch
is snapped outwards onto the site and row grid. Layout run 7 (floorplan run
record) has:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,145.44 x 1,785.74 um (aspect 1.201)
   * - core
     - (4.14, 10.88) to (2,141.30, 1,781.60) um, 4,646 sites by 651 rows
   * - notch
     - (1,394.26, 1,068.96) um to the north-east corner, 751.18 x 716.78 um
   * - L
     - 3,292,767 um2, 0.2% under the rule because the grids take 2.1 um off the height
   * - utilization after macros and halos
     - 45.3% synthesized, 54.4% placed with scan flops, taps and buffers, on the rows as cut (layout run 8)

Macros
~~~~~~

Port 0 of both macros (din0, dout0, wmask0, clk0 and addr0[0]) lies on the
bottom edge of the LEF and the rest of addr0 on the left edge. R0 therefore
faces port 0 south and MX faces it north.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
     - port 0 faces
   * - banks 0 to 3
     - south row on the core bottom, banks 0 and 3 flush with the west and east core edges, the others spread evenly (x = 4.14, 556.60, 1,109.06 and 1,661.52 um)
     - MX
     - north, into the tile channel
   * - banks 4 to 6
     - north row over banks 1 to 3, top edge the highest under the notch on the SRAM grid (1,063.75 um, 5.21 um under the notch)
     - R0
     - south, into the tile channel
   * - bank 7
     - west arm, flush with the west core edge and the core top (lower left at 4.14, 1,384.10 um)
     - R0
     - south
   * - flag macro
     - east of bank 7 past a 60 um channel, flush with the core top (lower left at 544.18, 1,335.14 um)
     - R0
     - south

Channels
~~~~~~~~

The tile channel between the two bank rows is open at its west end. The
mover sits there, beside the AXI pins, so the fill and write-back paths
reach the banks without crossing a bank row. The lanes and frame control
fill the west arm. Every other net between the channel and the south edge
crosses the south row through its three gaps, and every net between the
channel and the west arm above banks 4 and 5 crosses the north row through
the gap between banks 4 and 5 or round the row's open west end. Rows within 30 um of a macro are
cut, and pieces under 15 um are dropped.

The outline leaves gaps of 72.68 um between the south banks and a tile
channel of 257.87 um. The crossing count (floorplan run record, Crossings of
the bank rows), against the derated vertical tracks on met2 and met4, as the
crossing check counts it on layout run 8 from the built notch and each pin's
own shapes:

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - opening
     - derated tracks
   * - north row, all
     - 126
     - gap 4|5 and the open west end, 629.3 um
     - 1,503
   * - north row, every pin east of bank 4
     - 121
     - gap 4|5, 72.7 um
     - 172
   * - inside corner
     - 38
     - gap 4|5 (gap 5|6 ends under the notch)
     - 172
   * - south row
     - 158
     - three gaps, 218.0 um
     - 518

The tightest cut is the north row's gap 4|5, at 70% of its tracks, and
detailed routing of runs 7 and 8 ended with no marker. The south row carries
the ports and the south banks' side pins, 31% of its tracks. Bank 5's top
edge is 5.21 um under the notch, 15 horizontal tracks. The layout script
refuses south gaps under 60 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - pins
   * - west, met3
     - 600 um upwards from 10 um above the south banks' top edge (418.38 to 1,018.38 um), at the open end of the tile channel
     - m_axi_*
   * - south, met2
     - gap of banks 0 and 1
     - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_clk, apb_rst_n
   * - south, met2
     - gap of banks 1 and 2
     - apb_prdata, apb_pready, apb_pslverr, irq_done, core_clk, core_rst_n
   * - south, met2
     - gap of banks 2 and 3
     - scan_en, scan_mode, scan_in, scan_out
   * - north, east and the notch's two edges
     -
     - none

In the layout the notch has no rows, a placement blockage and a routing
blockage on every routing layer, and the power grid keeps out of it. The die
stays the bounding box, so the DEF is a rectangle and the L exists there only
through these keep-outs. The LEF abstract is the same rectangle, with the L
obstructed on every layer and the notch left open, so that the top can place
its buffer in the notch and route to it (integration notes, section LEF
abstract).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - covers
   * - met1
     - 0.48
     - every row
     - standard-cell rails
   * - met4
     - 1.6
     - 108.8
     - the logic
   * - met5
     - 3.2
     - 55.2
     - the whole L; these straps are the block's supply pins

Each met5 strap that crosses a macro's vccd1 or vssd1 met4 strip is joined
to it by a via, so every bank meets about seven straps of each net on each of
its two strips. Signals use met1 to met4, and met5 carries only the grid.
There are 32 met5 straps of each net. The top can join them only where they
end at the block's edges: both ends of the 19 straps in the long arm, and the
west end of the 13 in the west arm, whose straps end at the notch.

The specification's 3% static drop is shared between the block's grid and
the top's grid up to the feed points, since the drops of the two levels add.
The block keeps 0.5% (9 mV at 1.8 V) of it and leaves 2.5% to the top, and
the limits of every configuration hold its sign-off to that share
(ir_drop_pct = 0.5). Sign-off's static IR check feeds the grid at the 51
strap ends of each net that the top can reach.

The floorplan run record sized the grid by hand with 100 mW spread evenly
over the L. That model understates the rails: a rail feeds the rows on both
sides of it (5.44 um), and the logic's current flows over the rows alone.
Redone on the one-lane revision's layout and sign-off (run record One-lane
grid over the tile channel), the logic draws 26.8 mW (14.9 mA) over 1.14 mm2
of rows, or 1.31e-8 A/um2:

.. list-table::
   :header-rows: 1

   * - part
     - drop, even current
     - with the placed cells
   * - met1 rail between stacks 108.8 um apart (0.260 ohm/um, 7.1e-8 A/um)
     - 0.027 mV
     - 0.80 mV at worst, beside a clock buffer near mid-span
   * - met1 rails fed every 652.8 um (no stacks over the channel)
     - 0.99 mV
     - 1.8 mV
   * - via stack (2.61 ohm)
     - 7.7 uA
     - 68 uA beside the largest clock inverter
   * - met5, north arm fed at the west edge only
     - 5.1 mV
     - 4.87 mV (sign-off, 5 um from the notch)

The clock buffers, 20 to 56 uA each against under 3 uA for a flop, set the
worst rail, since each adds I R L / 4 at mid-span. Against the kit's
electromigration limits (average current at 90 C in the techlef), rails,
stacks, straps and met5 stay under 6% and the straps' via4s under 8%, and
only the lumped macro currents come near a limit (bank 7's via4 at 79% of a
cut's). No check measures
current density, so these are hand estimates.

The straps keep their pitch on every configuration. On the one-lane
revision the met1-to-met4 via stacks stand on the met3 tracks, and area K1
(the gap column west of bank 1 and the channel over bank 1) has no stacks.
A stack's met3 and met2 pads sit halfway between two tracks at the rail's
centre line and shut both for the router at every rail under a strap, which
is where the one-lane overflow gathered (run record One-lane via stacks on
the met3 tracks). Sign-off measures:

.. list-table::
   :header-rows: 1

   * - configuration
     - worst drop
     - power on the workload run
   * - gansu_fec
     - 0.280% (5.04 mV)
     - 102.19 mW
   * - gansu_fec_lanes2
     - 0.351% (6.32 mV)
     - 120.44 mW
   * - gansu_fec_lp2
     - 0.260% (4.68 mV)
     - 64.80 mW
   * - gansu_fec_lanes2_lp2
     - 0.342% (6.15 mV)
     - 81.26 mW

The frozen grades' figures are release 1.7's sign-off, repeated by release
1.8's, and the hand-offs' are their ECO 4 layouts' (section ECO 4). They
rest on the SRAMs' estimated power (4 mW a macro beside their typical
Liberty).

Clock trees
~~~~~~~~~~~

Both clock pins are on the south edge, core_clk in the gap between banks 1
and 2 and apb_clk in the gap between banks 0 and 1. No row reaches into a
gap, so each root buffer (clkbuf_16) stands at the gap's mouth, about 446 um
above the pin, and the wire up the gap is the first part of the trunk. The
trunk (that wire and the nets of the tree's top three levels) is routed at
twice the width and twice the spacing on met3 and met4. The memory clock
gating revision routes its trunk, one level deeper, at single width and
twice the spacing (section Memory clock gating revision).

core_clk has 10,707 sinks, the nine SRAM clock pins among them, spread over
the whole L. Seen from its root at (1,071, 446) um, the farthest sinks are in
the north-west corner of the west arm, about 1,070 um west and 890 um north,
so the longest branch covers about 1.96 mm. We expect the tree's size from
three rules:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - expected
   * - sinks per leaf
     - a leaf inverter at the slow corner with the 200 ps slew aim drives about 60 fF, and a sink is 1.7 to 2.3 fF of clock pin plus about 10 um of wire
     - 15 to 20, so 550 to 700 leaves
   * - levels above the leaves
     - about four loads a level, in inverter pairs, and one stage per 300 to 400 um of the 1.96 mm reach at the slow corner, the two sharing most stages
     - 5 to 6 for fan-out, 9 to 11 on the longest branches
   * - insertion delay
     - 0.33 to 0.37 ns a level at ss_100C_1v60 with clock buffers and clock inverters alone, about 0.13 ns at ff_n40C_1v95
     - 3.3 to 4.1 ns at ss, 1.2 to 1.5 ns at ff
   * - skew
     - bound of 250 ps, 2% of the period, which sign-off allows between registers on port paths; the tree builder keeps part of it for legalization and routing
     - 100 to 250 ps after routing at ss

The 21 clock gates (sdlclkp_4 in fec_clock_gate) were left by the placer
near their enable logic, up to 1.2 mm from the registers they clock. A gated
branch that long sets the latency of the whole tree, because every other
branch is padded to match it. Before the tree is built, each gate therefore
moves to the middle of its registers, and the tree builder copies a gate for
each cluster of its registers that lies apart from the rest. The copies share
the gate's GATE, SCE and CLK nets, and the sizes may change. apb_clk has 253
sinks and no gate.

A bank's read register captures dout0 half a period after the macro's
falling edge, so the tree keeps every macro's clock pin close to its read
registers (the clock tree stage reports each macro's arrival against them).

Both trees are built from the kit's clock buffers and clock inverters alone
(clkbuf and clkinv), which the tree builder is given as its only cells, and
later repair may not resize or replace a tree cell (clock cells run record).
The tree costs about 0.6 ns more at ss than run 7's, which mixed in 267
general-purpose buffers and inverters, faster per stage but with wider
process spread. With the two-lane grade's 15,917 sinks the tree keeps 10 to
11 levels, and its root stands in the south gap near the pin, since that
outline's gaps hold rows.

.. list-table:: Clock tree report on the extracted layouts of release 1.1 (one lane: layout run 8; two lanes: two-lane layout run 1)
   :header-rows: 1

   * - core_clk
     - one lane, ss_100C_1v60
     - one lane, ff_n40C_1v95
     - two lanes, ss_100C_1v60
     - two lanes, ff_n40C_1v95
   * - sinks
     - 10,707
     - 10,707
     - 15,917
     - 15,917
   * - insertion delay (ns)
     - 3.61 to 3.88
     - 1.32 to 1.43
     - 3.53 to 3.87
     - 1.30 to 1.44
   * - skew (ps)
     - 262
     - 106
     - 337
     - 134
   * - levels
     - 9 to 11
     - 9 to 11
     - 10 to 11
     - 10 to 11
   * - tree cells, clock gates
     - 890, 26
     - 890, 26
     - 1,106, 66
     - 1,106, 66
   * - clock power, tree cells and clock nets (mW)
     - 10.69
     - 14.78
     - 13.41
     - 18.61

The skew at ss is over the 250 ps bound that the tree builder was given,
because routing and the ECO's sizing move the leaves after the tree is
built. Sign-off holds the registers on port paths instead, which it measures
at 2% of the period: their skew is within the bound in both grades.

Two-lane grade
~~~~~~~~~~~~~~

The two-lane grade keeps the outline rule, the south bank row, the pins and
the grid of the one-lane block. Its outline follows from its own synthesized
area, A = 691,173 um2 (2,420,146 um2 with the macros, synthesis run record,
section Two-lane grade):

.. code-block:: none

   L      = 1,728,974 + 507,600 + 691,173 / 0.45 = 3,772,514 um2
   box    = L / 0.86 = 4,386,644 um2
   height = sqrt(box / 1.2) = 1,911.9 um, width = 2,294.3 um

On the grids this gives a die of 2,294.48 x 1,916.30 um (aspect 1.197) and a
notch from (1,491.32, 1,147.84) um to the north-east corner, 803.16 x
768.46 um. The L covers 3,779,716 um2, 0.2% over the rule. The outline is
fixed from here on, like the one-lane block's.

The second lane adds about 213,000 um2 of cells at synthesis (19,000
cells), whose connections to the rest are narrow: each lane takes a syndrome
byte a cycle from the syndrome unit, reads flag bytes through the flag store
and hands (column, value) pairs to the tile, about 40 nets a lane with its
control. Everything wide stays between the banks, the syndrome unit and the
mover. So the lanes get an area of their own and the tile channel keeps its
tracks for the tile:

.. code-block:: none

   +--------------+---------------------------+
   | flag macro   |                           |
   |              |   lanes                   |               notch
   |--------------+                           |
   |                                          |
   +------------+  +------------+  +--------------+  +-------------+
   | bank 7     |  | bank 4     |  | bank 5       |  | bank 6      |
   +------------+  +------------+  +--------------+  +-------------+
  AXI  mover      tile channel: tile, syndrome unit, frame control    |
   +------------+  +------------+  +--------------+  +-------------+
   | bank 0     |  | bank 1     |  | bank 2       |  | bank 3      |
   +------------+--+------------+--+--------------+--+-------------+
                 APB      clocks, resets, irq      scan

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - banks 0 to 3
     - as in the one-lane block, on the core bottom at x = 4.14, 606.28, 1,208.42 and 1,810.56 um
     - MX
   * - banks 7, 4, 5 and 6
     - north row over banks 0 to 3, in that order, top edge 1,146.55 um (1.29 um under the notch)
     - R0
   * - flag macro
     - north-west corner, flush with the west and north core edges (lower left at 4.14, 1,465.70 um)
     - R0

The tile channel is 340.67 um high and closed at its west end by bank 7, so
the AXI pins take its whole mouth on the west edge, 5 um clear of either
bank (413.38 to 744.05 um), which the 242 pins need at every second met3
track. The north arm above the north row is 735 um high inside the halos and
holds the lanes beside the flag macro. It offers 862,758 um2 of rows less the
flag macro's halo, which the two lanes (426,400 um2 at synthesis) fill to 49%
before scan and buffering. No region holds them there: the placer puts them
there by their connections. On the placed design of two-lane layout run 1,
89% of the lanes' 475,405 um2 of cells stand in the north arm and 11% in the
tile channel, and the arm is 56% full. A placement region for the lanes was tried
and dropped, because the placer then could not place the buffers that repair
and the clock tree add beside the lanes (floorplan run record of that grade).

With the one-lane arrangement (north row of three banks, bank 7 and the flag
macro in the west arm) the placer spread one lane along the tile channel and
the global route overflowed there by 560 tracks on 529 gcell edges (floorplan
run record of the two-lane grade). The crossing count of the chosen
arrangement on two-lane layout run 1, a cell in a north-row gap counted on its
side of the row's middle line:

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - opening
     - derated tracks
   * - north row
     - 134
     - gaps 7|4 and 4|5, 244.7 um (gap 5|6 ends under the notch)
     - 583
   * - inside corner
     - 9
     - gaps 7|4 and 4|5
     - 583
   * - south row
     - 506
     - three gaps, 367.1 um
     - 875

The scan chains are balanced over the larger flop count: seven core_clk chains
of 2,271 or 2,272 flops and the apb_clk chain of 253.

ECO 1
-----

ECO 1 changes the done interrupt on the frozen, routed layouts of both
grades. The RTL, the scripts and the layouts of release 1.1 stay as they
are and can still be rebuilt, and the change is made on top of them.

Reason
~~~~~~

Release 1.1 decoded irq_done from several apb_clk registers, as
``(done | done_arrive) & irq_en`` with ``done_arrive = (done_sync ^
done_seen) & busy``. In the cycle in which an arriving done toggle hands
over to STATUS.DONE, done rises while done_seen and busy change, so the
gates can glitch low for a moment. The top synchronizes irq_done into the
CPU subsystem's clock, and an edge-sensitive input or a synchronizer there
can take the glitch as a second interrupt. Also, a core reset that abandons a
running frame sets STATUS.ABORTED but raised no interrupt, so software
waiting on irq_done waited forever.

Change
~~~~~~

irq_done now comes from one new apb_clk flip-flop, ``u_regs.irq_q``, with
only buffers after it. Its input reads flip-flops only:

.. code-block:: none

   irq_q <= (done | aborted) & irq_en

It is cleared by the APB side's internal reset, like the other STATUS and
CTRL bits. The input leaves out done_arrive on purpose. A core reset clears
the APB end of the done crossing asynchronously, so done_arrive can fall at
any moment, and a flop that sampled it could go metastable and show a runt
before ABORTED raises it again. done and aborted have had a whole cycle to
settle when irq_q samples them. irq_done thus follows the register bits by
one apb_clk cycle. At the end of a frame it rises two cycles after STATUS
first reads DONE (which a read shows one cycle before the bit is set), within
the bound that the interface document gives (section Done interrupt). It
also rises when ABORTED is set with IRQ_EN. That section also gives its
exact cycles and how software clears it.

The flip-flop is a scan flip-flop with an asynchronous reset
(``sky130_fd_sc_hd__sdfrtp_4``). The other STATUS bits use the smallest size,
but this one drives the route's first wire, about 300 um at one lane, on which
the smallest size gave a slew of 1.26 ns against the limit of 0.75 ns. It joins chain 7, the apb_clk chain, between the two chain
neighbours nearest to it, which lengthens that chain to 254 at one lane. Its
input is timed within apb_clk, and its output path ends at the irq_done port
budget of 22 ns, so both keep a wide margin.

In the layout, release 1.1's irq_done came from an AND gate beside the
registers, over a route of inverters and buffers to the port's buffers. The
gate and the inverters go, because the port may be reached through buffers
only. An AND-OR gate and the flip-flop take the gate's place beside the
registers, and the flip-flop drives the route's buffers, which stay where
they are.

How it is made
~~~~~~~~~~~~~~

- The RTL change and the testbench's new checks are patches that make applies
  to copies of the frozen files. Synthesis of the patched RTL gives each grade
  a reference netlist, in which the new register has the name that the layout
  gives it.
- One script, the ECO stage, works on each grade's routed database. It finds
  by query the route from irq_done back through buffers and inverters to the
  gate that computed release 1.1's irq_done, the registers ``done``,
  ``aborted`` and ``irq_en``, the apb_clk leaf net, reset net and scan-enable
  net that ``irq_en`` uses (the leaf must trace back to apb_clk through clock
  buffers only, never a clock gate), and the chain 7 link nearest to the
  gate. Chain 7's flops are those whose clock traces back to apb_clk.
- It takes out that gate, the route's inverters and the fill cells in a
  window around the gate, places the flip-flop and the new gate there in free
  sites with every other cell locked, hangs the flip-flop on that existing
  apb_clk leaf net, and connects it to the route's first buffer.
- Nets that lost a pin lose their wires and are routed again. Nets that only
  gained a pin (the clock leaf, the reset, the scan enable and the register
  outputs) keep their wires, and the router adds the new branch to them.
  Antenna and timing repair may touch only the new cells and their nets. The
  window is filled again, and the supplies are connected.
- Each grade has its own sign-off configuration for the ECO. It includes that
  grade's locked limits, judges equivalence against the patched RTL's
  synthesis and the patched RTL, and holds the ECO layout to the frozen one:
  ports, pins, pin order, outline and placement are unchanged but for the
  removed gate, inverters and window fill, which are listed by name, no start
  cell moves, and the cells added are only the change, its repair and the
  fill.

Verification
~~~~~~~~~~~~

- The patched testbench checks irq_done cycle for cycle against STATUS and
  CTRL on every read, and in directed runs: the end of a frame, a core reset
  alone in mid-frame with IRQ_EN set and with it clear, the W1C of DONE and
  of ABORTED, during and in the first cycle after an APB reset, and a START
  in the first cycle after each reset. Each new check of a behaviour that the
  ECO changes is seen to fail on the frozen RTL. The checks during and after an
  APB reset cannot fail there, because both designs hold irq_done low then, and
  they stand as regression checks.
- The scan shift simulation runs through all eight chains of each ECO
  netlist, with chain 7 one flop longer.
- The ECO stage stops when the leaf it is given comes through a clock gate or
  from core_clk (``make eco1_leaf_bad``, on both grades).
- A short check shows that irq_done's driver in each ECO netlist is a
  flip-flop through buffers only, and fails on the frozen netlist.
- The equivalence checker proves each ECO netlist equal to the patched RTL.
- The tile latency and throughput goals run unchanged on the ECO design.

Low-power revision
------------------

The receiver runs from a battery, and the two-lane grade is the one it
plans on. Its ECO 1 layout draws 120.4 mW on the workload run, so the
two-lane grade gets a low-power implementation, gansu_fec_lanes2_lp, with a
goal of 110 mW. It is built from the ECO 1 sources (the frozen RTL and
testbench with the patches of ``eco/``), so function, ports, testbench and
workload are those of gansu_fec_lanes2_eco1, and only the implementation
changes. Outline, macro places, pins and power grid are the two-lane
grade's, so its LEF abstract can replace that grade's at the top.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The run record Power breakdown of the two-lane ECO layout splits the
120.4 mW by class and unit. In short:

- The nine SRAMs take 63.7 mW: the limits' 4 mW each and 27.7 mW of Liberty
  power, which the kit's model charges on every edge of clk0, selected or not.
- The clock tree takes 15.9 mW, most of it the charge of the clock nets, and
  the flops 28.7 mW, most of it their internal power on clock edges.
- Combinational cells take 12.8 mW and the repair and port buffers 4.9 mW.
- 87% of all register cycles keep the value. The hand-instantiated gates
  already hold the syndrome accumulators and most of each lane's datapath.
  Of the 4,841 flops on a free clock, 3,610 have an enable in the RTL and
  keep their value in 97.7% of their cycles. They take 12.7 mW.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving
   * - clock gates inferred by synthesis, with the kit's sdlclkp and its test
       enable on scan_en, over the enabled registers of the mover, tile, frame
       control, flag store and both Berlekamp-Massey units (3,015 bits in
       the plan)
     - 10 mW of flop power and 5 to 6 mW of clock-net charge
   * - a clock tree re-planned for the gated netlist: gates at their
       registers, the kit's clock buffers and inverters only, fewer levels
       where the gated branches allow, skew at ss after routing within 250 ps
     - up to 1 mW
   * - downsizing where setup slack at ss in func exceeds 0.5 ns, with hold
       met at ff
     - under 1 mW

Together they should reach about 105 mW. The setup margin of 0.5 ns at ss
leaves the block room for later ECOs.

Clock gating
~~~~~~~~~~~~

A gate costs about what one idle flop on a free clock does (3.3 uW against
3.1 to 3.6 uW), and a group behind it keeps its value in 98% of its cycles,
so a group of four returns about three flops' clock power and is the
smallest that synthesis gates. A group holds at most 32 flops, so that each
gate drives a small tree near its registers. The mover's AXI port registers
(m_axi_* and the read FIFO words, 271 bits) stay on free branches, beside the
other registers on port paths, whose skew sign-off holds within 2% of the
period.

Synthesis gates no core_clk register when it reads the whole design,
because every clear there comes through the scan_mode bypass of a reset
synchronizer, which is neither a reset port nor a timed signal to it. Each
of the five units is therefore synthesized alone, with its ports timed at
about half the period, and the top is synthesized with their netlists. The
netlist has 156 inferred gates over 2,744 bits (mover 899, tile 712, flag
store 273, frame control 244, each Berlekamp-Massey unit 308), beside the 38
gates of the RTL, and 62,568 cells against the two-lane ECO grade's 63,511.
The scan step puts each inferred gate's test enable on scan_en, so that
shift clocks every flop, and stops if a gate is left with a tied test
enable.

What only the RTL could save
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The banks' and the flag macro's clk0 pins: 27.6 mW, charged on every edge.
  The banks are deselected in about 90% of the workload's cycles and the flag
  macro in 76%, so a gate in each memory wrapper, opened by the select, would
  save about 24.5 mW and 2.3 mW.
- Registers that the RTL loads every cycle, with no enable that synthesis
  could gate: 1,231 flops on a free clock, among them the banks' 624 port
  and read registers (2.3 mW, 93.5% of their cycles kept), 189 in the tile
  and 200 in the Chien-Forney units.
- The enables left on free branches: 866 bits of the 3,610, 2.7 mW on the
  low-power layout. They are the mover's 271 port registers, by choice, and
  registers in small groups, on late enables or in units that are not
  synthesized apart (the Chien-Forney units, the syndrome unit, the APB
  registers).

Layout
~~~~~~

The layout keeps the two-lane grade's floorplan: the same outline, macro
places and grid, and the pin shapes copied from that grade's floorplan, since
the pin placer would order pins by the gated netlist. The lanes are held in
the north arm by a placement region over the arm (west of the notch, above
the north bank row and its halo), made before the placement from which the
chains are stitched and kept through global placement and a first
legalization. It is then taken off, because the legalizer keeps cells of no
group out of a region, and the tree's and repair's buffers for lane
registers would stand outside it. The tree is built as for the other
grades, and the gates keep their sizes once it is built. After the global
route, cells on paths with slack to spare are made smaller down to 0.6 ns of
setup at ss, the clock gates excepted. Placement's repair may drive
irq_done's route with inverters; each gives way to a buffer of the same
drive, as ECO 1 requires.

Results
~~~~~~~

.. list-table:: Sign-off of gansu_fec_lanes2_lp with --record (layout run record Low-power layout, run 8)
   :header-rows: 1

   * - figure
     - gansu_fec_lanes2_eco1
     - gansu_fec_lanes2_lp
   * - power on the workload run (goal 110 mW)
     - 120.4 mW
     - 109.61 mW
   * - clock, sequential, combinational power
     - 15.2, 28.7, 12.8 mW
     - 13.9, 20.0, 12.0 mW
   * - setup at ss in func (0.5 ns asked), hold at ff
     - +1.322, +0.097 ns
     - +1.052, +0.096 ns
   * - core_clk skew at ss after routing, clock tree report (bound 250 ps)
     - 337 ps (release 1.1's tree)
     - 446 ps
   * - core_clk skew at tt and ff
     - not recorded
     - 229 and 165 ps
   * - tree cells and clock gates (with copies)
     - 1,106 and 66
     - 1,235 and 474
   * - levels from the port to a sink
     - 10 to 11
     - 9 to 12

The goal is met, by a small margin. The gates saved what the plan expected
of the flops, but the clock tree saved much less, since the gated netlist
needs more tree cells and every gate's clock pin still toggles each cycle.
The skew bound is not met (section Clock trees gives 337 ps for the two-lane
tree). The gated branches did not come out with fewer levels, because the
tree builder puts buffers under most gates to meet the slew limit.

Memory clock gating revision
----------------------------

Release 1.3's low-power layout draws 109.6 mW on the workload run, and 27.6
mW of it is the nine SRAMs' clock pins. The kit's Liberty charges clk0 and
clk1 9.59 pJ on every transition, selected or not, which is 1.53 mW a pin at
80 MHz. Port 1 is never selected, the banks are deselected in about 90% of
the workload's cycles and the flag macro in 76%, and the banks' 624 port and
read registers load every cycle although 93.5% of their cycles keep the value
(2.3 mW). The revision gansu_fec_lanes2_lp2 takes those savings in the RTL:
about 13.8 mW from port 1, 12.2 mW from gating clk0 and 2 mW from the
registers, so about 83 mW against a goal of at most 90 mW (the power
breakdown in the run record Memory clock gating layout).

The change is a patch, ``eco/memory_gating.patch``, which make applies to a
copy of the sources after ECO 1's patches (and a second one for the reset
bypasses, section Reset bypass below). It touches both memory wrappers,
and passes scan_en down through gansu_fec, fec_tile and fec_flags. Nothing
at the block's ports changes, nor the tile's four-cycle read, the row
throughput, the scan modes or the register map, so the interface document is
unchanged and the ECO 1 testbench runs on the revision as it is.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - bank (fec_sram_256x32)
     - flag memory (fec_sram_1024x8)
   * - clk0
     - through the wrapper's fec_clock_gate, opened by the registered select
     - through the wrapper's fec_clock_gate, opened by the signal that drives csb0
   * - gate test enable
     - scan_en
     - scan_en
   * - clk1, csb1
     - tied high, deselected
     - tied high, deselected
   * - port write, mask, address and data registers
     - load only when the bank is accessed
     - none (the macro's inputs come from the flag store's logic)
   * - select register
     - loads every cycle, cleared by reset
     - none
   * - read data register
     - loads only in the cycle after a read, cleared by reset
     - loads every cycle, as before

A bank's access sits in its port registers for one cycle, and the macro
latches it at the next rising edge. The gate's enable is the select
register's output, so it is stable from the start of that cycle, and the gate
passes exactly the edge that latches the access. The macro drives dout0
after the falling edge of the following cycle, and a one-bit register set by
a latched read enables the read data register at the end of that cycle. The
flag store has no port registers, and its macro latches csb0 at the end of
the cycle in which the store asserts enable. Its gate therefore takes that
enable, a full-cycle path from the lanes' request registers and the drain
state into the gate's latch, which closes at the rising edge. A select
register in front of the flag macro would move the read a cycle later than
flag_rvalid, and every lane would seed a row with the previous group's
flags.

Port 1's clock is tied high, not low. In the kit's netlist the port 1
wordline enable is the inverted clock ANDed with the port's select flop,
which only that clock loads. With the clock low, the enable would follow
whatever the flop powered up to, and could hold a port 1 wordline open
while port 0 writes. With the clock high, the wordline and sense enables
stay off. The pin then has no clock, which sign-off's constraint check
accepts.

Scan
~~~~

Both gates open on scan_en, so in shift mode every macro sees every edge and
latches whatever the chains shift through its port registers. The macros'
contents are therefore undefined after a scan load, as they were when the
macros ran on the free clock. In capture the gates follow their selects like
any other gate. The scan capture simulation loads, captures and unloads
through one inferred gate, one RTL gate, bank 0's gate and the flag macro's
gate, once at each of five seeds (``make scan-capture``). Each of the two
macros is written in the first capture, sees no clock edge in the second and
is read back in the third. The flag gate's enable is decoded from the lanes'
read requests and the write buffer rather than held in a select register, so
the loads that write, close and read are found by a search of the netlist.

Bank 0's word must come through the two loads between its write and its read
unchanged, and every bit read back is compared with the word written. The
first shift edges of a load pass the captured state of the flops ahead of the
port registers through them, so the bank's enable is held low in the first
two captures, and the select then captures 1 while the other port registers
keep their loaded values. Where those edges would otherwise show a write at
the address, a bit of the loaded data word that passes through the select or
an address register is chosen to block it. On later edges the testbench sets
bits of its random fill for the same purpose.

The flag macro is read twice more, in the fourth and fifth captures, with
words that the testbench puts at the address before each read. Bit i of the
n-th word is bit n of a code for position i, and the eight codes differ, so
every pair of read data bits differs in at least one of the three words and
a swap of two bits changes a word read back. With the words 0x99, 0xcc and
0x78, for example, bits 0 and 4 are equal in the first two and differ only
in the third.

Reset bypass
~~~~~~~~~~~~

In test mode each internal reset follows its port past the synchronizer
(section Resets). In the frozen RTL that bypass is an assign, and synthesis
is free to map it. At two lanes it once built the APB reset's core-side
bypass as an AND-OR-invert gate whose third term, the port ANDed with the
synchronizer's output, is redundant but passes the port into the reset tree
whatever scan_mode holds, a path that sign-off's crossing check rejects. The
other configurations rebuild such a gate in the floorplan stage. The
revision instead holds each of the four bypasses as a kit cell in the
synchronizer wrapper (sky130_fd_sc_hd__mux2_1, port on A1, second flip-flop
on A0, select scan_mode), the way fec_clock_gate holds its gate, through a
second patch, ``eco/reset_bypass.patch``, which make applies after the memory
gating patch. The floorplan stage then rewrites nothing. It only checks that
each reset port reaches the flip-flops of its synchronizers and these cells,
and stops the flow otherwise.

Deselected cycles
~~~~~~~~~~~~~~~~~

The SRAM model drives dout0 unknown 1 ns after each rising edge of clk0 and
the read word after the falling edge. Before the revision the macros saw
every edge, so dout0 was unknown in every cycle without a read. With the
gate closed the model sees no edge, and dout0 holds the last word read until
the next access. No reader depends on either, because each takes its word
only in the cycle that its read names, and the read data register now loads
only in that cycle.

Power figures
~~~~~~~~~~~~~

The saving is measured with the kit's typical Liberty, which charges a clock
transition the same energy whether the macro is selected or not. In the
macro's netlist a deselected edge switches only the clock buffers and the
input flops, since the select holds the wordline, write, sense and precharge
enables off. Much of the saving is therefore a saving in the model, and a
silicon figure does not exist. The goal is judged as sign-off measures it.

Layout
~~~~~~

The layout is the low-power grade's on the two-lane grade's outline, macro
places, pins and grid, with the lanes held in the north arm through
placement. Each memory gate is moved to its macro's clk0 pin after global
placement, legalized to the nearest free site and fixed, because the tree
stage moves every other gate to the middle of its registers, which for a
macro is its corner (about 400 um from clk0 on a mirrored south bank). The
banks' gates stand 35 to 41 um from their pins, past the 30 um halo, and the
flag macro's 82 um, since its pin faces the die's edge.

Release 1.3's tree missed the 250 ps skew bound at ss because the tree
builder balances on its own delay estimate, while the gates are the slowest
stages at ss and routing moves each sink by about 0.14 ns, differently on
every branch. The tree is therefore trimmed at the slow corner, after it is
built on the placement's estimates and again in the ECO stage on the
extracted wires: each pass walks the tree from the port, and sizes a clock
cell one step or puts a clock buffer in front of it where its sinks lie on
one side of a 230 ps window, keeping a step only where its sinks land in the
window within the 0.2 ns slew aim. A slow leaf-level net whose driver is
already the largest clock cell is split between that cell and a copy, unless
a clock gate drives the net above it, since the gate is far weaker than the
copy's input. In the ECO stage the window ends at the latest sink, so early
branches are slowed towards the late ones, and the clock sinks stay where
the tree was built for them. After the global route, cells are made smaller
where setup at ss keeps 0.6 ns, the clock gates excepted.

The trim balances on the placement's wire estimate, so the trunk must route
as the estimate expects. At twice the width, the trunk's nets (400 to 1,400
um, driven by clkbuf_16 and clkinv_16) routed 73 to 102 ps slower than their
estimate down to level 3 at ss, because the wide wire adds more capacitance
than it saves in resistance. The revision's trunk therefore keeps single
width with the spacing doubled, and runs down to level 3, found from the
port since the builder names some of those nets leaves. Its inputs at level
3 then route 16 to 32 ps faster than estimated, and the trim holds after
routing.

Spare cells
~~~~~~~~~~~

The revision's layout carries 48 groups of spare cells for metal-only fixes,
816 cells in all, which is 1.0% of the routed block's 79,986 cells (taps and
fill left out). Each group is named spare_gNN, with NN from 00 to 47, and its
cells spare_gNN_ROLE:

.. list-table::
   :header-rows: 1

   * - roles
     - cell (sky130_fd_sc_hd)
   * - ff0, ff1
     - sdfrtp_1
   * - mux0
     - mux2_1
   * - nand0, nand1
     - nand2_1
   * - nor0, nor1
     - nor2_1
   * - aoi0, aoi1
     - a21oi_1
   * - oai0
     - o21ai_1
   * - xor0
     - xor2_1
   * - inv0, inv1, inv2
     - inv_1
   * - buf0
     - buf_2
   * - dly0
     - dlygate4sd3_1
   * - tie
     - conb_1, the group's own tie cell

Every input of a group is on its tie cell's LO net (spare_gNN_lo), except
the flip-flops' RESET_B, which are on its HI net (spare_gNN_hi). The
flip-flops' CLK, D, SCD and SCE are therefore low, they are out of reset, and
they stand on no scan chain. Every output is open. A fix cuts the inputs it
needs off the tie net and wires them in metal.

The groups are placed after global placement and before the first
legalization, and the detailed placer then legalizes the other cells around
them. Four stand among the register block's cells (u_regs), near the APB
pins, because the register block is where a fix is most likely, while it
holds under 1% of the cells. The other 44 are shared out over square bins of
150 um by the cells that global placement put in each: each group in turn
goes to the bin with the most cells per group it would hold, and the groups
of one bin stand at the middles of equal runs of its cells. No group touches
a macro halo, the gap between banks 1 and 2 up to the top of their halos, or
the tile channel over banks 0 to 2 (x 300 to 1,700 um, y 400 to 750 um),
where the global route runs over capacity (run record Spare cells). A
group's cells fill three rows within a window 30 um wide, on the free sites
nearest its target, and are fixed there. On the current layout 38 groups
stand in the north arm among the lanes, four in the gap between banks 0
and 1, one at the west end of the tile channel and five in the channel over
bank 3 and the gap west of it.

The tie cell stands between two fixed fill cells, in the sites that the
flow's padding of tie cells keeps clear (npc.2), because the legalizer keeps
no padding round a fixed cell. The cells and both tie nets are dont_touch
from placement on, so that no repair uses, sizes or removes them. The
flip-flops are marked in the clock tree stage once the tree is built, since a
dont_touch register can stop the tree builder.

The floorplan gate and the scan description check count the unused spare
flip-flops apart from the chains. A flip-flop is an unused spare when its
name is a group's ff0 or ff1 and its CLK is on a tie cell's LO. Any other
flop off the chains is a fault, and so is a spare-named flop whose clock is
not tied low, or a tied-clock flop without a spare name. The placed-design
check reports each group's place and contents. It fails when a group is
incomplete, off the row sites, not fixed, not tied off as above, wider than
its window, in a halo or in the gap, or elsewhere than the placement stage
put it (``spares.rpt`` in the layout folder). The flow runs it on the final
database too.

Results
~~~~~~~

.. list-table:: Sign-off of gansu_fec_lanes2_lp2 with --record (run record Memory clock gating hand-off, layout run 8)
   :header-rows: 1

   * - figure
     - gansu_fec_lanes2_lp
     - gansu_fec_lanes2_lp2
   * - power on the workload run (goal 90 mW)
     - 109.61 mW
     - 82.43 mW
   * - the SRAMs' clk0 and clk1 pins
     - 13.78 and 13.78 mW
     - 1.57 and 0 mW
   * - bank port and read registers
     - 2.32 mW
     - 0.33 mW
   * - setup at ss in func (0.5 ns asked), hold at ff
     - +1.052, +0.096 ns
     - +1.432, +0.044 ns
   * - core_clk skew at ss after routing, clock tree report (bound 250 ps)
     - 446 ps
     - 231 ps
   * - core_clk skew at tt and ff
     - 229 and 165 ps
     - 172 and 150 ps
   * - tree buffers and inverters, and clock gates (with copies)
     - 1,235 and 474
     - 1,948 and 564

The power goal is met with 7.6 mW to spare, close to the 83 mW expected,
and the skew bound with 19 ps. Release 1.4's layout (81.42 mW) missed the
bound at 264 ps, because its double-width trunk routed slower than the
estimate that the trim had balanced on.

ECO 2
-----

ECO 2 changes how a refused START is reported, on both hand-offs: by spare
cells and metal alone on the two-lane revision (gansu_fec_lanes2_lp2_eco2, on
the spare-cell base above), and in release 1.6 by an ordinary ECO on the
one-lane hand-off (gansu_fec_eco2, on gansu_fec_eco1). From release 1.7 the
one-lane hand-off is the revision of section One-lane memory clock gating
revision, whose RTL holds the change. With ECO 3 the two-lane hand-off is
gansu_fec_lanes2_lp2 itself, whose RTL holds it too, and the metal-only
configuration is retired (section ECO 3). The frozen RTL, ECO 1's patches, the
memory clock gating and reset bypass patches and the locked bench stay as
they are; eco/eco2.patch and the bench patches eco/eco2_tb.patch and
eco/eco2_bus_reset_tb.patch go on top of them in copies.

Reason
~~~~~~

Up to release 1.5 a CTRL write with START = 1 that is refused, because BUSY
is set or CORE_READY is low, completes with PSLVERR. The receiver's CPU
subsystem turns PSLVERR into a bus fault, while a START that meets the end of
a frame or a core reset is an ordinary race for a driver that polls STATUS.
A START whose setup cycle sees the core ready but whose access cycle meets
the start of a core reset is worse: it completes OKAY, BUSY stays clear, and
ABORTED is not set because BUSY was clear, so the driver sees nothing at all
and waits for ever. PSLVERR is kept for what it is meant for, an address that
no register answers.

Change
~~~~~~

- A refused START completes without PSLVERR, changes nothing (IRQ_EN
  included) and sets STATUS bit 5, START_REFUSED.
- A START that completes with CORE_READY already low at its completing edge
  also sets START_REFUSED. In that cycle the write is otherwise OKAY and
  writes IRQ_EN from its bit 1, as before ECO 2; only the START is lost. So
  after every START from idle exactly one of BUSY, ABORTED or START_REFUSED
  follows.
- START_REFUSED is sticky: it is cleared by writing 1 to it, by an accepted
  START and by apb_rst_n, and is no interrupt source.
- An unmapped address still completes with PSLVERR, also with data bit 0 set,
  and leaves START_REFUSED alone.

In fec_apb_regs this is one more flip-flop, refused_q, which holds the
refusal apart from the unmapped-address error and blocks the write as
error_q does. Like error_q it has no reset, so that a transfer held by
pready through apb_rst_n sees the reset values at its first ready cycle: a
CTRL write of 0x3 whose access phase meets apb_rst_n and core_rst_n together
completes with CORE_READY still low, is refused and sets START_REFUSED, and
does not write IRQ_EN. The sticky bit start_refused is the second flip-flop,
on the APB reset. prdata and pslverr still come straight from flip-flops.

.. code-block:: none

   error_q       <= sample & unmapped
   refused_q     <= sample & refused & ~unmapped
   write_ok       = access & pready & pwrite & ~error_q & ~refused_q
   start_refused <= (access & pready & refused_q) | (start_ok & ~core_ready) ? 1
                  : start_ok | (write_ok & STATUS & pwdata[5])            ? 0 : start_refused
   STATUS[5]      = start_refused

The current RTL adds ECO 3 to this. A START that pready holds through
apb_rst_n alone is refused as well, and every use of core_ready above, the
lost START's included, takes it through a two-stage synchronizer on apb_clk,
so a core reset is seen two apb_clk edges later (section ECO 3).

Mapping onto the base netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/eco2_map.py maps the change onto the start layout's netlist. Each
net gets a signature over random words at the cut points (ports, register
and macro outputs, tie cells), computed from the cells' Liberty functions,
and each term of the change, written in the RTL's signals, is looked up
among them in either polarity; a match is then proved over every value of
the cut points under it. Only what no net carries is built, each term with
the fewest cells for the polarity wanted. On the base the change reads these
nets of the synthesized register block:

.. list-table:: The change on the base netlist (a net name of the synthesized base, found by the mapping)
   :header-rows: 1

   * - term
     - start net
     - cells of the change
   * - error_q's present input, sample & (unmapped | refused)
     - error_q's D net
     - error_q's new input sample & unmapped: an inverter and a NOR2 with ~unmapped; refused_q's input: a NAND2 and an inverter
   * - ~unmapped
     - an address decode net
     - (read by both)
   * - write block, ~error_q & ~refused_q
     - the write logic's load of error_q
     - a NOR2 and an inverter give error_q | refused_q, which takes that load
   * - access & pready
     - ~(penable & pready) and a copy of psel
     - an inverter and a NOR2; a NAND2 with refused_q gives the refusal's completion
   * - start_ok, the write of STATUS, ~core_ready
     - the start toggle's enable, the STATUS write decode, the core reset synchronizer's copy
     - START_REFUSED's next state: an inverter and a NAND2 (W1C with pwdata[5]), two NAND2 and a multiplexer on start_ok
   * - the read strobe and the STATUS decode
     - sample & ~pwrite & ~unmapped, word == 1
     - two NAND2 and two NOR2 and an inverter put start_refused into read_q[5]'s input

That is about 20 gates, two flip-flops and up to four buffers for the
register block's spread (its cells stand over about 800 um of the south
edge, so a term found far from the others needs a buffer). It sets the
groups: two flip-flops and about ten gates use most of one group, and the
change needs inverters, NAND2 and NOR2 most. The register block therefore
gets four groups (eight flip-flops, twelve inverters, eight NAND2, eight
NOR2, four multiplexers and four buffers among them), which hold the change
with cells left over for hold and antenna repair on the new nets: the
delay cells, AND-OR-invert, OR-AND-invert and XOR2 gates are all free after
it, with half the flip-flops and multiplexers.

Metal-only stage
~~~~~~~~~~~~~~~~

- flow/eco2.tcl takes the nearest free spare of each cell's master to where
  the cell should stand (the middle of the cells it reads and drives), cuts
  the inputs it uses off the group's tie net, and wires them. The refusal
  flop keeps its reset pin on the tie cell's HI net; start_refused's reset
  joins the APB reset net of the nearest register block flop whose reset is
  the APB reset synchronizer's output alone (found by its function). Each
  flop's clock pin joins the nearest apb_clk leaf net (a leaf that traces back
  to apb_clk through clock buffers alone), and the flop joins chain 7 between
  the nearest linked pair of apb_clk flops, never after a synchronizer's
  first stage.
- A net of the change whose pins span more than 120 um gets a spare buffer
  halfway from its driver to its loads (a new size-4 driver in the one-lane
  ECO).
- The changed nets lose their wires, and the patched layout is written as
  DEF. flow/eco2_scratch.tcl reads it in a scratch session, turns every
  other net's wires into special wiring of that net (which the routers keep
  as it is), and routes the changed nets alone. scripts/eco2_splice.py takes
  their wires into the patched DEF, checking that each joins the same pins,
  and flow/eco2_final.tcl reads the result back, checks it and writes the
  final database. No cell is added, removed, moved or resized, fill
  included; every other wire is the base's.
- The proof pairs registers by name, and the used spare flops keep their
  spare names in the layout: the netlist copy that make equiv-final proves
  takes the register names from the stage's list.

One-lane ECO
~~~~~~~~~~~~

This was release 1.6's one-lane hand-off; it left with release 1.7, and
release 1.6's commit builds it. gansu_fec_eco1 has no spares. The same
mapping on its netlist gives 18 gates
and the two flops, placed as new cells in free sites beside what they read
with every start cell locked, the refusal flop as a scan flop without reset.
A new cell whose net spans more than 120 um takes the kit's size 4. The
changed nets are routed with the router's incremental mode, as in ECO 1.

Verification
~~~~~~~~~~~~

- The bench patch adds runs for a refused START while BUSY and while
  CORE_READY is low, a START in each cycle around a frame's end, a core reset
  starting in each cycle of a START (exactly one of BUSY, ABORTED or
  START_REFUSED after it), the two transfers held through apb_rst_n, the
  bit's W1C and its clearing by an accepted START and by apb_rst_n, and an
  unmapped address with START = 1.
- A second bench patch adds three checks, which the listed runs
  start_races and start_refused also run: a START in each core_clk cycle
  around the rise of CORE_READY after a core reset (start_ready_rise), CTRL
  and STATUS reads with every PWDATA bit set, which must neither refuse a
  START nor clear a bit (read_pwdata), and a STATUS read held through
  apb_rst_n, whose read data must show the registers as reset, START_REFUSED
  included, from the first apb_clk edge after the reset falls
  (refused_reset_fall).
- make eco2-mutants runs 31 hand-made mutants of the change through every
  listed run in Verilator and the simulator. Each must fail a run, or be one
  of the three listed survivors, whose arguments show that no legal APB
  sequence or reset tells them apart (run record ECO 2 on both hand-offs).
- The mapping compares its planned netlist with the patched RTL's synthesis,
  register by register and port by port, over random cycles and, for the
  register block and the APB ports, over every value of their cut points; it
  must fail on a plan with a wrong term (make eco2_bad). The equivalence
  checker then proves the final netlist equal to the patched synthesis, which
  is proved equal to the patched RTL (make equiv, make equiv-final).
- Scan shift runs through all eight chains of each ECO netlist, chain 7 two
  flops longer.

Results
~~~~~~~

Both ECO 2 configurations gave SIGNOFF PASS with ``--record`` before release
1.6 (run record ECO 2 on both hand-offs). The metal-only ECO used 25 spare
cells of the register block's four groups (20 gates, the two flip-flops and
three buffers), routed 48 nets with every other net held, and added,
removed, moved or resized no cell; sign-off found the base layers and the
placement unchanged. Setup at ss (+0.954 ns in func), hold at ff (+0.100 ns),
core_clk skew (226 ps at ss) and power (80.83 mW) are the base's. The
one-lane ECO added 26 cells (18 gates, two flops and six buffers), moved and
removed none, and keeps gansu_fec_eco1's timing (setup +1.769 ns, hold
+0.107 ns) and its tree's 262 ps of skew. The router's noise check passes on
the metal-only ECO as on its base once the new nets are numbered after the
base's (run record ECO 2 on both hand-offs).

ECO 3
-----

ECO 3 mends the write channel, the lanes' stage budget and three reset
crossings, on both hand-offs. eco/eco3.patch (RTL) and eco/eco3_tb.patch
(bench) go on top of ECO 2's patches, in copies under build/lp2/src for
gansu_fec_lp2 and build/lanes2_lp2/src for gansu_fec_lanes2_lp2. It touches
fec_mover, fec_lane, fec_bm, fec_chien_forney (comments and assertions only),
fec_frame_ctrl, fec_apb_regs and gansu_fec. Both hand-offs take new layouts
from the unchanged flow and settings, so no part of ECO 3 is made in metal
alone. The two-lane hand-off is therefore gansu_fec_lanes2_lp2 itself, with
ECO 2 and ECO 3 in its RTL and its 48 spare groups as before. The metal-only
configuration gansu_fec_lanes2_lp2_eco2 is retired from make, sign-off and
CI. Its scripts (flow/eco2*.tcl, scripts/eco2_*.py) stay in the tree and run
at commit 9a77344 (release 1.8).

Reason
~~~~~~

The ECO 2 RTL has five faults, each reached by a legal bus or reset
sequence:

- The mover loads W beat 0 at the AW handshake, so WVALID waits for AWREADY.
  A memory may raise AWREADY only after it sees WVALID (AMBA AXI4, section
  A3.3.1, write transaction dependencies), and with such a memory the block
  deadlocks at the first write-back.
- A lane hands its row to stage 2 exactly 512 cycles after row_start,
  whether stage 2 has finished or not, and stage 2's restart drops the
  corrections still waiting at the tile. Corrections yield to the sweep and
  the write-back at the banks (section Bank port scheduling) and nothing in
  that RTL bounds the wait, so rows with 64 erasures in contiguous columns on a
  single-ported memory lose corrections and are still counted corrected.
- refused_q samples busy | ~core_ready in the cycle before completion, after
  the APB reset has cleared BUSY. A START held by pready through apb_rst_n is
  therefore accepted on the reset descriptor (FRAME_BASE 0, BITMAP_BASE 0,
  256 rows) and runs a frame to DONE.
- abort is the inverse of u_apb_rst_core's output, which falls at once with
  apb_rst_n, so the mover and frame control take an asynchronously asserted
  signal as data. The tile, flag store, syndrome unit and lanes are cleared by
  it at once too, so the tile's fill_ready reaches the mover's read FIFO pop
  asynchronously.
- core_ready, u_core_rst_apb's output, falls at once with core_rst_n and is
  sampled as data by BUSY, ABORTED, the refusal and the lost START. One
  apb_clk edge can take BUSY's new value and ABORTED's old one (no ABORTED,
  no irq_done), set BUSY and START_REFUSED together, or set DONE and ABORTED
  with mixed counts.

Change
~~~~~~

Write channel
^^^^^^^^^^^^^

A new flop in fec_mover, w_start, is the launch of a write-back burst
delayed by one cycle. It loads W beat 0 (WVALID, with the write FIFO's head
as data) in the cycle after AWVALID rises, whatever AWREADY does. Beat 1
follows beat 0's handshake as before.

.. code-block:: none

   w_start   <= launch_wb
   wfifo_pop  = w_start | (w_take & ~wlast)

WVALID rises one cycle after AWVALID, so no W beat is offered before its AW.
Under AWREADY back-pressure the memory can take beat 0 before the AW
handshake. With every ready high the AXI traffic is the same cycle for
cycle, with AWVALID at L + 1, the beats at L + 2 and L + 3 and the next
launch at L + 4 for a launch at L, so the periodic write-back of the
interface document holds as before.

Stage budget
^^^^^^^^^^^^

Stage 2 takes a row only when the row timer has reached its 512 cycles
(ripe), stage 1 has finished the row and stage 2 is idle (section Row
schedule). fec_bm's busy now also covers flag reads in flight, and
fec_chien_forney's lasts until the tile has accepted its last correction and
the outcome is reported.

.. code-block:: none

   handover  = ripe & ~bm_busy & ~cf_busy
   stage1_go = (row_start | start_held) & ~pending

A row_start that meets a pending row is held in the lane with its half and
index, and stage 1 takes it the cycle after the handover. synd_free stays
low until then. Frame control registers the lanes' synd_free and watches
that of the lane which got the last row_start. While that lane holds the
start, the row-gap timer stands still and row_go is blocked, so every later
row moves by exactly the held time. The write-back of a stripe waits for
all 16 rows' outcomes (rows_in), as in ECO 2.

ECO 3 put no bound on the wait; ECO 4 bounds it (section Bank port
scheduling). The lane's assertions state the rules: no handover while stage 1 or stage 2 is
busy, an offered correction stays until the tile takes it, stage 1 starts
only when it is free, and no flag read is dropped.

START held through an APB reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

fec_apb_regs gets two flops. reset_hold is set by the APB reset and cleared
by the first setup cycle after its release. setup_q, which has no reset,
records a setup cycle at the previous edge. A START is refused while
reset_hold is set and the transfer is in its access phase with no setup edge
seen:

.. code-block:: none

   held    = reset_hold & penable & ~setup_q
   refused = pwrite & (word == CTRL) & pwdata[0] & (busy | ~core_ready_sync | held)

Such a START sets START_REFUSED, leaves IRQ_EN unwritten and starts no
frame. A START whose setup edge comes after the release is judged as
before.

APB reset into the core
^^^^^^^^^^^^^^^^^^^^^^^

u_abort_sync, a two-flop synchronizer (fec_sync) on core_clk reset by the
core reset, samples u_apb_rst_core's output, and abort is its inverted
output. The datapath's clear takes u_abort_sync's output through the kit
multiplexer u_abort_bypass, which passes u_apb_rst_core's output in scan
mode (section Resets). Only the done crossing's core end still takes
u_apb_rst_core's output itself, as its clear.

.. code-block:: none

   abort       = ~u_abort_sync.q
   core_xrst_n = core_rst_int_n & (scan_mode ? apb_rst_core_n : u_abort_sync.q)

Abort now rises after the second core_clk edge after apb_rst_n falls, and
the mover and frame control offer nothing new from the third. Abort and the
datapath's clear are released after the fourth core_clk edge after
apb_rst_n rises, where ECO 2 released them after the second. Frame control's
u_start_sync and start_seen take the core reset only, and start_seen is held
at 0 while abort lasts.

Core reset into the register block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

u_core_ready_sync, two flops on apb_clk with no reset, samples
u_core_rst_apb's output, and every data use takes the synchronized copy:
BUSY, ABORTED, the refusal, the lost START, STATUS.CORE_READY and
done_arrive, which it now gates. The asynchronous copy only clears the start
toggle and the held descriptor, and the descriptor no longer takes the APB
reset. The done crossing's ends take the APB reset only, and done_pending,
on the core reset, flips done_toggle a cycle after the done data is loaded
(section Resets).

.. code-block:: none

   done_pending <= running & ~abort & frame_end_q
   done_toggle  <= done_toggle ^ done_pending
   done_arrive   = (done_sync ^ done_seen) & busy & core_ready_sync

The edges move as below, with A1 the first rising edge of apb_clk after
core_rst_n changes:

.. list-table::
   :header-rows: 1

   * - event
     - ECO 2
     - ECO 3
   * - core_rst_n falls: BUSY cleared, ABORTED set
     - A1
     - A3
   * - core_rst_n falls: irq_done rises with IRQ_EN
     - A2
     - A4
   * - core_rst_n rises: first setup edge of an accepted START
     - A3
     - A5
   * - DONE after the frame's last write response, at most
     - 2 core_clk and 3 apb_clk cycles
     - 3 core_clk and 3 apb_clk cycles

Verification
~~~~~~~~~~~~

- ``make bench-eco3`` runs the bench runs of tests/eco3/runs.txt on each
  hand-off's RTL at its lane count, in Verilator and the simulator, with the
  tile checks bound. ``+test=aw_waits_w`` (seeds 1 and 2) has the memory
  raise AWREADY only after WVALID and fails a W beat before its AW.
  ``+test=stage2_budget`` (seeds 1 and 2) decodes 256 rows with PAD from the
  seed and 64 contiguous erased columns in every row on a single-ported
  memory, and checks the frame written back. ``+test=start_held_reset``
  (seeds 1 to 3) holds START with IRQ_EN by pready through a 4-cycle APB
  reset while BUSY.
- ``make bench-eco3-bad`` sees each of the three runs fail on the ECO 2 RTL,
  with the message that tests/eco3/bad_runs.txt names, in both simulators.
- Sign-off's bench takes twelve runs at most, so these runs are not among
  the listed runs.
- Nothing stalls when the tile and memory keep up. Sign-off's bench frame
  takes 133,536 core_clk cycles at one lane and 68,256 at two, as with ECO 2.
  ``make axi-trace`` (tests/axi_trace) prints every AXI handshake of both
  hand-offs' listed runs and ECO 3's runs in Verilator, on ECO 3's RTL and on
  ECO 2's, and compares the two traces run by run. The runs case sizes_512,
  core_reset, workload, irq_frame and irq_apb_reset are the same cycle for
  cycle. The others differ where ECO 3 changed the timing: W beat 0 ahead of
  a late AWREADY, one more write burst before an APB reset's abort, STATUS
  polls that see a core reset two apb_clk edges later, and the done toggle
  loaded a cycle after the counts, which can move irq_done, and so the
  bench's next START, by one apb_clk cycle. The long and lanes runs were not
  traced. tests/axi_trace/expected_differences.txt gives each differing
  run's first differing line and its cause, and the target fails on any other
  difference.
- Sign-off's crossing entries are split into signoff/crossings.toml (the
  hand-offs, ECO 3 RTL) and signoff/crossings_frozen.toml (the frozen
  grades). Each entry is narrowed by a ``to`` list, and the reset entries
  cover only each reset's own synchronizers.
- Sign-off's crossings check does not judge reset-domain crossings. It never
  follows a register's asynchronous clear to its output, and its own help
  lists them as not judged. With the narrowed entries it passes on the
  ECO 2 RTL as on ECO 3's, so it cannot tell the two apart.
- ``make check-reset-crossings`` (scripts/check_reset_crossings.py, on the
  final netlist) stands in. In functional mode it fails every register that
  takes as data a reset port or a register asynchronously cleared by a reset
  that it does not share, unless the register is a synchronizer's first
  stage or a row of tests/reset_crossings/allowed.txt with its reason. It
  fails on the ECO 2 netlists and passes on ECO 3's.

Results
~~~~~~~

Both hand-offs take new layouts from ECO 3's netlists, with the placer's
seed 4 at one lane and 8 at two (run record ECO 3 on both hand-offs). The
ECO stage gained a clock slew guard and makes irq_done's path buffers only
again after its repair. Each layout passes sign-off's whole run with
``--record``:

.. list-table:: Sign-off with --record, release 1.8 (ECO 2) against ECO 3
   :header-rows: 1

   * - figure
     - gansu_fec_lp2, release 1.8
     - gansu_fec_lp2, ECO 3
     - gansu_fec_lanes2_lp2_eco2, release 1.8
     - gansu_fec_lanes2_lp2, ECO 3
   * - setup at ss in func and in shift, hold at ff (ns)
     - +1.774, +3.830, +0.115
     - +2.260, +3.964, +0.110
     - +0.954, +4.122, +0.100
     - +2.151, +3.878, +0.076
   * - synthesized cells
     - 42,564
     - 42,474
     - 62,889
     - 62,555
   * - power on the workload run (goal 75 and 90 mW)
     - 63.71 mW
     - 64.11 mW
     - 80.83 mW
     - 80.66 mW
   * - static IR drop (0.5%)
     - 0.270%
     - 0.231%
     - 0.349%
     - 0.339%
   * - core_clk skew at ss, tt and ff, clock tree report (250 ps at ss)
     - 207, 137, 114 ps
     - 226, 149, 130 ps
     - 226, 127, 95 ps
     - 250, 150, 133 ps
   * - register clock slew at tt (150 ps)
     - 126 ps
     - 129 ps
     - 135 ps
     - 133 ps
   * - global route overflow after repair, router's summary and check (58 and 23 edges)
     - 60, 63
     - 87, 89
     - 23 (the base's)
     - 22, 22
   * - coverage, lines and branches; mutants, all and control
     - 100%, 99.77%; 93.3%, 80%
     - 99.78%, 99.33%; 93.3%, 80%
     - 100%, 100%; 93.3%, 80%
     - 99.78%, 99.55%; 93.3%, 80%

The one-lane overflow misses its bound by more than before, because the ECO 3
netlist routes worse under the same settings (median 121 against 99 over
fifteen seeds). Sign-off's mutant check drew two mutants of the test-mode
reset bypasses (the core reset synchronizer's and ECO 3's u_abort_bypass),
which survived because no listed run raised scan_mode. The registers run now
ends in test mode, with a core reset in a read burst and a whole frame, and
fails on both, and sign-off's mutant check catches 93.3% again.

ECO 4
-----

ECO 4 queues the lanes' corrections in the tile, on both hand-offs.
eco/eco4.patch (RTL) and eco/eco4_tb.patch (bench) go on top of ECO 3's
patches. It touches fec_tile only, and its ports and the tile's four-cycle
read do not change. Both hand-offs take new layouts.

Reason
~~~~~~

At three lanes, rows whose corrections crowd the banks held the row schedule
back, although frame memory kept up. In ECO 3's tile a lane's slot held one
correction until its bank took the read, and a bank ran one
read-modify-write at a time, at least five cycles each. Stage 2 issues its
corrections in column order, so with 64 erasures in contiguous columns a
lane followed the write-back engine from bank to bank and waited at each
bank for the engine's four reads. In one such row lane 0's corrections took
255 cycles to be accepted, 191 of them stalled, and the last one came at
cycle 513 of its window. The lane held the next row_start for 2 cycles, and
the last W beat of stripe 5 followed stripe 4's by 2733 cycles instead of
2731. ECO 3's bench saw no slip at one and two lanes, where no two rows'
corrections overlap and the stalls stayed under the budget.

Change
~~~~~~

Each lane's slot gets a second, skid entry, so that corr_ready depends on a
register alone and a lane can hand over a correction every cycle. Each bank
gets a queue of two entries (address, byte and value) with three pointers:
the next free entry, the next to read and the next to write. Reads go out
back to back, each returned byte is XORed with its entry's value three
cycles after the read, and the entry is written with its byte mask when the
bank is free, ahead of the next read. A slot passes its correction to the
queue of its bank when that queue has room, the lowest lane first. Fill
writes yield only in the cycles that a queue uses, and the write-back
hazard covers both slot entries and every queued entry of its half (section
Bank port scheduling).

.. code-block:: none

   corr_ready  = ~skid_valid
   write_grant = ready[head] & ~taken_engine
   read_grant  = valid[next_read] & ~issued[next_read] & ~ready[head] & ~taken_engine
   taken_fix   = taken_engine | ready[head] | (valid[next_read] & ~issued[next_read])

Verification
~~~~~~~~~~~~

- ``+test=stage2_budget +mem=keep`` decodes a 256-row frame on a memory that
  holds every ready high, gives read data 64 cycles after the AR handshake
  and each write response 2 cycles after the last W beat, and then checks
  the stripe period of the interface document (section Transfers). Its
  frames crowd the banks: 64 contiguous erased columns, every application
  column of one bank first (``+columns=bank``), two runs of 32
  (``+columns=two_runs``), and errors without flags beside erasures
  (``+errors``). A monitor bound into fec_tile (tb/tile_stalls.sv, outside
  sign-off) prints each run's correction stalls.
- ``make bench-eco4`` runs the 18 frames of tests/eco4/runs.txt at one, two
  and three lanes in Verilator and the simulator. ``make bench-eco4-bad``
  sees five contiguous frames of tests/eco4/bad_runs.txt fail the period
  check at three lanes on the ECO 3 RTL, in both simulators.

.. list-table:: make bench-eco4, the most stall cycles in one row and the longest row from first to last correction, over the 18 frames (simulator and Verilator alike)
   :header-rows: 1

   * - RTL
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - ECO 3 (the same 18 frames on its RTL, run once with the runner outside make)
     - 181, 245
     - 181, 245
     - 191, 255 (7 frames slip)
   * - ECO 4
     - 42, 89
     - 45, 92
     - 48, 98

Results
~~~~~~~

Synthesis gives 43,758 cells at one lane and 63,908 at two, the tile 1,363
cells more than with ECO 3. Both hand-offs take new layouts on placer seed
7. At one lane the via stacks stand on the met3 tracks and leave area K1
(section Power grid), the channel's density box starts at x = 530 um
(section One-lane memory clock gating revision), and the overflow after
repair ends at 49 edges, 53 by the check, within 58. At two lanes the grid
is unchanged and the overflow is 16 edges. Each layout passes sign-off's
whole run with ``--record`` (run records ECO 4 on both hand-offs and
One-lane channel box over the junction):

.. list-table:: Sign-off with --record, ECO 4
   :header-rows: 1

   * - figure
     - gansu_fec_lp2
     - gansu_fec_lanes2_lp2
   * - setup at ss in func and in shift, hold at ff (ns)
     - +1.762, +3.982, +0.108
     - +1.362, +4.392, +0.101
   * - power on the workload run (goal 75 and 90 mW)
     - 64.80 mW
     - 81.26 mW
   * - static IR drop (0.5%)
     - 0.260%
     - 0.342%
   * - core_clk skew at ss, tt and ff, clock tree report (250 ps at ss)
     - 232, 179, 158 ps
     - 233, 167, 137 ps
   * - register clock slew at tt (150 ps)
     - 133 ps
     - 135 ps
   * - global route overflow after repair, router's summary and check (58 and 23 edges)
     - 49, 53
     - 16, 16
   * - coverage, lines and branches; mutants, all and control
     - 99.68%, 99.24%; 96.7%, 85%
     - 99.68%, 99.46%; 96.7%, 80%

The sign-off bench frame takes 133,536 core_clk cycles at one lane and
68,256 at two, as with ECO 3.

One-lane memory clock gating revision
-------------------------------------

Release 1.6's one-lane hand-off, gansu_fec_eco2, is release 1.1's layout with
two ECOs on it. It draws 102.2 mW on the workload run, 27.6 mW of it in the
SRAMs' clock pins, its core_clk tree measures 262 ps at ss against the 250 ps
of section Clock trees, and it holds no spare cell. The revision
gansu_fec_lp2 gives the one-lane grade new base layers, built with the
two-lane revision's methods, and replaces it as the one-lane hand-off from
release 1.7.

Sources
~~~~~~~

The RTL and bench are the two-lane hand-off's at LANES = 1: the frozen RTL
and bench with ECO 1's patches, the memory gating and reset bypass patches,
ECO 2's patches and ECO 3's (section ECO 3), applied in that order and
exactly (no fuzz) to copies under build/lp2/src. ECO 2 and ECO 3 are
therefore part of the RTL here and are not made by an ECO on a layout. Every
patch applies unchanged at one lane. The lines they change do not depend on
the lane count: the flag gate's enable is still the lanes' read requests or
the write buffer's drain, and at one lane there is one request. No patch of
the revision's own was needed. The bench runs are gansu_fec_eco2's, with
START_REFUSED's runs and ECO 3's.

Layout
~~~~~~

The outline, macro places, pins and power grid are the one-lane grade's, and
the pin shapes are copied from its floorplan, so the LEF's pins equal those
of gansu_fec and of both one-lane ECOs (``make check-lef-pins``). Synthesis
infers 155 clock gates as at two lanes, beside the RTL's 30 (nine of them the
memory gates), each with its test enable on scan_en; each memory gate is
fixed at its macro's clk0 pin after global placement (38 to 40 um from the
banks' pins, 59 um from the flag macro's); the lane is held
in the north arm through global placement and a first legalization, the
trunk runs down to level 3 at single width and double spacing, the tree is
trimmed at ss, and cells are made smaller after the global route where setup
at ss keeps 0.6 ns.

The outline was sized at 45% for the frozen netlist. The revision places at
54.1% of the rows, against release 1.1's 54.4%, so density was not the
difficulty. The global route was: with the one-lane grade's placement
settings it ended 395 gcell edges over its adjusted capacity after repair,
against release 1.1's 58. The edges lie in the tile channel over bank 1 and
in the gap column west of it, where the tile's logic meets the traffic from
the west column (the mover, the register block's read data on their way to
the pins in the gap between banks 1 and 2, and banks 0, 4 and 7), and at the
north arm's junction by the flag macro. Global placement therefore aims at
70% of the tracks with two sites of room counted on either side of each
cell, and keeps the density to 40% over two boxes during global placement
alone: the channel over bank 1 and the north arm's
channel where it meets the east pocket by the flag macro (x 880 to 1,120 um,
y 1,099 to 1,350 um). Each box lowers the median over fifteen draws (99
edges with both, 125 and 147 with one). The channel box starts at x = 530
um, two gcells west of bank 1's edge, and ends at x = 1,040 um: on the ECO 4
netlist the edges gathered in the two gcell columns at that edge, which
carry as many routes as the channel over bank 1 at twice its density of
cells, and the box from x = 530 um rather than 560 um lowers the median
from 78 to 73 edges (run record One-lane channel box over the junction).
The overflow changes by up to a
factor of two from one draw of the placer's seed to the next, so settings
are judged on seeds 1 to 15, and the layout takes the draw with the fewest
edges that signs off.

The edges stand in the gcells of the met4 straps, 54.4 um apart, which
every eighth column of the router's gcells (55.2 um) nearly follows. The
stacks' met3 and met2 pads at every rail under a strap shut two met3
tracks each, and release 1.8's trials, which took out the cuts and straps
but left the pads, did not move them (run records One-lane grid over the
tile channel and One-lane via stacks on the met3 tracks). The ECO 4 layout
puts the stacks on the met3 tracks and takes them out of area K1 (section
Power grid). The tile's shared
logic has no dead-end gap to stand in at one lane, since the gaps between
the banks hold no rows, and bank places were not moved, because the one
free place that would open the channel over bank 1 lies beside the AXI pins
on the west edge. The ECO 4 layout, seed 7, ends 49 edges over after repair
by the router's summary and 53 at ``make check-groute-overflow``'s larger
reading, within the bound; the median of the fifteen draws, 73 edges (78 by
the check), is not. Detailed routing ends with no marker.

The flag gate's enable path, from the lane's read request registers to the
gate, keeps 6.9 ns of setup at ss (``make check-memory-paths``), since the
lane region holds the Berlekamp-Massey unit's request registers in the north
arm with the flag macro, so the flag clock stays gated at one lane too.

The ECO stage runs one repair round even where timing is clean
(ECO_MIN_ROUNDS), because the router's noise check of nets ahead of set or
reset pins works inside the slew repair: the last layout needed no round for
timing and left two nets of scan_mode's distribution uncured.

The skew trim needed one change at one lane. The earliest leaf of the first
layout, eight Berlekamp-Massey registers behind a clkbuf_1, was refused every
buffer in front of it, because the leaf's own slew rose by 1 fs with the
buffer and the trim keeps a step only within the slew the sinks had. A step
may now exceed that slew by CLOCK_TRIM_SLEW_TOLERANCE, 1 ps at one lane and
none on the two-lane layouts, which are unchanged.

Spare cells
~~~~~~~~~~~

The groups are those of section Spare cells, placed by the same rule. At
one lane the routed block holds 55,006 cells (taps and fill left out), so 1%
is 550 cells, or 32 groups of 17 (16 spares and the tie cell): 544 cells,
1.0%. Four stand at the register block, as at two lanes, and the other 28
are shared out by placed cells, none in a halo, in the gap between banks 1
and 2 or in the tile channel box of section Spare cells, which covers the
one-lane channel over banks 0 to 2 as well. The floorplan and scan
description checks count the 64 unused spare flip-flops apart from the
chains.

Results
~~~~~~~

.. list-table:: Sign-off of gansu_fec_lp2 with --record (run record One-lane memory clock gating hand-off, layout run 4)
   :header-rows: 1

   * - figure
     - gansu_fec_eco2 (release 1.6)
     - gansu_fec_lp2
   * - power on the workload run (goal 75 mW)
     - 102.19 mW
     - 63.71 mW
   * - the SRAMs' clk0 and clk1 pins
     - 13.78 and 13.78 mW
     - 0.80 and 0 mW
   * - bank port and read registers
     - 2.23 mW
     - 0.22 mW
   * - setup at ss in func (0.5 ns asked) and in shift, hold at ff
     - +1.769, +3.659, +0.107 ns
     - +1.774, +3.830, +0.115 ns
   * - core_clk skew at ss, tt and ff after routing, clock tree report (bound 250 ps at ss)
     - 262, 145, 107 ps
     - 207, 137, 114 ps
   * - core_clk insertion at ss and ff, clock tree report
     - 3.61 to 3.88, 1.32 to 1.43 ns
     - 4.18 to 4.39, 1.51 to 1.62 ns
   * - global route overflow after repair (bound 58 edges)
     - 58 edges (release 1.1's route)
     - 60 edges (64 tracks), 63 by ``make check-groute-overflow``
   * - static IR drop (0.5% from release 1.8)
     - 0.280%
     - 0.270%
   * - spare cells
     - none
     - 32 groups, 544 cells

The power goal is met with 11.3 mW to spare, against the 69 mW expected,
and the skew bound with 43 ps. The overflow misses its bound by two edges.
