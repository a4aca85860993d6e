Gansu-FEC design review
=======================

Two reviews of the plan and one of the two-lane grade's floorplan found the
faults below, and every fix is now in the design unless the row says
otherwise. For each fault we give the failing case, the fix (or why there is none) and what
covers it in the repository today. Bench runs are named by their plusargs,
checks of the reference model's self-test (``python3 -m model.selftest``) by
name, and unit tests by their folder under ``tests/unit`` and the row or
step that holds the case. Where part of a fault is not covered yet, the last
column says what is missing.

The listed runs are those the sign-off bench runs: ``+test=both_resets
+seed=6 +lanes=1``, ``+test=case +case=sizes_512``, ``+test=core_reset
+seed=4``, ``+test=apb_reset +seed=5``, ``+test=workload +lanes=1`` and
``+test=registers +seed=3``. Other bench runs exist but are not in that list.
Those of ``make bench-long`` (``tests/long/runs.txt``) run in the simulator
with the tile checks bound, and their figures come from the run record Long
bench runs and tile checks.

Design review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - PUNC = 63, no flags and one byte error: BM ends with deg(Lambda) = 64, the Chien search often finds 64 roots, and the row is "corrected" to a codeword that was not sent.
     - serious
     - A row also fails when 2 (deg(Lambda) - rho) + rho > 64.
     - ``+test=core_reset +seed=4``, whose limits frame has rows at 2e + rho = 64 (corrected) and 65 (failed), checked byte for byte. Self-test ``one_beyond_range`` and ``punc63_one_error``. Lane unit test, rows "2e+rho = 64", "2e+rho = 65" and "PUNC = 63, one error". At the top level the punc63 frame passes in ``+test=case +case=punc63`` of ``make bench-long``, checked byte for byte with its counts. It also runs in ``+test=more_cases`` and ``+test=axi_stress``. None of these is a listed run.
   * - R2
     - 33 errors and no erasures, or a spurious root in a padding column: corrections are written before the row is found to fail.
     - serious
     - Each lane buffers up to 64 (column, value) pairs and issues them only after the failure rules have passed.
     - ``+test=core_reset +seed=4`` (limits frame: rows of 33 errors and rows with roots in padding, whose expected bytes are the received ones). Self-test ``errors_33`` and ``spurious_padding_root``. Lane unit test, rows "33 errors" and "spurious root in padding".
   * - R3
     - LANES = 3 with 64 erasures in every row: sweep, correction and write-back reads all share one 32-bit read register.
     - serious
     - Separate sweep and service paths; the service path reads two banks a cycle, so write-back runs at one beat a cycle.
     - ``python3 -m model.budget`` (busiest bank 1,376 accesses a period, schedule fits at one to three lanes) and self-test ``schedule_periodic``. ``+test=both_resets +seed=6 +lanes=1`` decodes the erasures_64 frame (64 erasures in every row) after its last core reset and checks the write-back period cycle for cycle; ``+test=workload +lanes=1`` does the same on the workload mix.
   * - R4
     - At three lanes the refill of stripe k + 2 misses its first row: 1,996 cycles of work in a 1,554-cycle window.
     - serious
     - Lane slots staggered at floor(r x 512 / LANES), each column refilled right behind its write-back, the flag half refilled once its last row has read it, and the stripe budget in the specification.
     - ``python3 -m model.budget`` at LANES = 3 and read latency 64 (row 16(k + 2) has 294 cycles of slack) and self-test ``schedule_periodic``. ``+test=workload +lanes=1`` measures row_cycles over stripes 2 to 10 at read latency 64. The control unit test's smoke runs check the stripe period at LANES = 1, 2 and 3. No bench run covers three lanes at the top level, as the design has one.
   * - R5
     - 128 rows are no whole number of three-row periods, and the 3.5 ms frame time holds only at two lanes, so the throughput limits fail a correct design at one or three lanes.
     - serious
     - The goals bound row_cycles by 512/LANES rounded up (512, 256, 171) and project the frame time at two lanes only.
     - The two goals of the sign-off limits, fed by the figures of ``+test=workload +lanes=1``. The whole sign-off run on layout run 6 passed both (row_cycles x LANES = 512; the frame projection is 0 at one lane).
   * - R6
     - A reset of one side of a toggle crossing reruns a frame, raises irq_done, or starts a frame at address 0.
     - serious
     - Each reset also clears the other domain's end of every crossing; the core copies the descriptor at start.
     - ``+test=core_reset +seed=4`` (core reset of 16 cycles in a write burst and in a read burst), ``+test=apb_reset +seed=5`` (APB reset of 4 cycles in a write burst), ``+test=both_resets +seed=6``, and ``+test=registers +seed=3`` (each reset at every cycle from the START write to the first read). Control unit test apb_regs, steps "core reset alone" and "apb reset alone". ``+test=idle_resets +seed=7`` of ``make bench-long`` resets each side alone with the block idle after a finished frame: after the core reset DONE, the counts, the descriptor and IRQ_EN are kept with no new done, after the APB reset the registers read their reset values, the port stays quiet through both, and the frame after each is checked byte for byte. It is not a listed run.
   * - R7
     - A core reset with reads and a half-sent write burst outstanding: stale beats land in the next frame.
     - serious
     - core_rst_n is ARESETn of the frame memory port, and every AXI valid and ready output is low during it.
     - ``+test=core_reset +seed=4``: core reset in the middle of a write burst with the memory reset by core_rst_n, outputs watched during and two cycles after the reset, then the limits frame checked byte for byte. Control unit test mover, step "core reset in the middle of a job".
   * - R8
     - With scan_en constant in both modes, the scan enable net and the clock gates' test enables are never timed.
     - serious
     - Shift holds only scan_mode by case analysis; scan_en is a timed input in shift.
     - The whole sign-off run on layout run 6 timed shift mode with scan_en as an input: setup +4.125 ns at the slow corner. Its first runs missed by 19.1 ns on scan_en into the apb_clk chain, which the shift constraints now bound (route run record).
   * - R9
     - Two rows of four banks leave about 140 derated tracks for about 240 nets into the tile channel.
     - serious
     - The mover at the channel's open west end beside the AXI pins, three banks in the north row, bank 7 and the flag macro in the west arm, every crossing counted.
     - Floorplan run record, section Crossings of the bank rows: at two lanes, and at one lane on layout run 6 (450 nets against 521 derated tracks at the south row, 43 against 173 at the inside corner), whose detailed route ended with no marker. Recounted by the corrected crossing check on layout run 8: 158 nets against 518 at the south row, 38 against 172 at the inside corner.
   * - R10
     - The last flag group (columns 248 to 254) is never written, so stripe k - 2's flags stand there.
     - minor
     - The transpose buffer flushes after column 254 with bit 7 clear.
     - ``+test=core_reset +seed=4`` (limits frame: the last group changes between stripes 4 and 6 and between 5 and 7). Self-test ``cases_catch_faults`` (a stale or lost last group fails those rows). Tile unit test flags_tb.
   * - R11
     - PAD = 20 and a flag in a padding column: the erasure's root lies in padding and a good row fails.
     - minor
     - Flags in padding columns are ignored.
     - ``+test=core_reset +seed=4`` (limits frame: flagged padding bytes with one error or 63 erasures). Self-test ``flagged_padding_with_error``. Lane unit test, row "flagged padding byte and one error".
   * - R12
     - SLVERR on a write-back, and done and the counts report success.
     - minor
     - STATUS.AXI_ERR (sticky) with ERR_ADDR, and the rows of that stripe count as failed.
     - ``+test=apb_reset +seed=5`` (SLVERR on a data read) and ``+test=both_resets +seed=6`` (SLVERR on a write-back, under back-pressure and a stall). Self-test ``frame_axi_errors``. Control unit test mover, step "error responses".
   * - R13
     - The syndrome unit was planned at 7,500 cells against at least 9,300.
     - minor
     - Estimate raised to 12,000 and the channel sized from it.
     - Synthesis run record, section Cells by unit: 12,950 cells at one lane.
   * - R14
     - Four banks with their gaps need a minimum row width that the 45% outline rule does not know.
     - minor
     - None to the rule; halos and gaps are chosen so the rows fit, and the layout script refuses gaps under 60 um.
     - Floorplan run record, sections Outline and Floorplan check. At one lane the rule leaves south gaps of 72.7 um, which layout run 6 routed and signed off.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The failure rules accept an uncorrectable row whose locator degree is below its BM length, such as a row with S_0 != 0 and S_1 to S_63 = 0 (L = 1, Lambda = 1).
     - serious
     - A row fails when L differs from deg(Lambda).
     - Self-test ``length_rule``. Lane unit test, row "product of (x + alpha^i), i = 1 to 63". ``+test=core_reset +seed=4`` (limits frame, the row with only S_0 nonzero).
   * - 2
     - After a reset of one side alone, a START can be lost or an old done taken for a new frame.
     - serious
     - An APB reset aborts the core's frame (AXI drained, idle without done), and START is refused with PSLVERR while BUSY or while the core is in reset.
     - ``+test=apb_reset +seed=5`` (APB reset in a write burst: every response taken, no done, port quiet). ``+test=registers +seed=3`` (APB reset at every APB cycle after START, START refused in core reset, core reset at every cycle in and after the START transfer). ``+test=core_reset +seed=4`` (START while BUSY refused). Control unit test apb_regs and its mutant apb_busy. ``+test=start_in_drain +seed=8`` of ``make bench-long`` writes START 59 core cycles after an APB reset in a write burst, with 10 reads and 5 writes of the abandoned frame still outstanding. The START is taken (BUSY), no read of the next frame comes before the drain ends 241 cycles later, the first comes 7 cycles after that, and the frame is checked byte for byte. It is not a listed run.
   * - 3
     - The fixed row schedule has no rule for frame memory data that comes late.
     - serious
     - A row starts at its slot only when its syndromes are loaded; otherwise it waits, and every later slot moves by the same delay.
     - ``+test=both_resets +seed=6`` runs the write error frame with back-pressure, a read latency of 256 cycles and a 4,000-cycle stall, and checks it byte for byte, so no row is lost. ``+test=late_rows +seed=9`` of ``make bench-long`` holds one data read of stripe 3 back by 6,800 cycles, which starts the rows of stripe 3 359 cycles late, and checks that the write-back of every later stripe keeps the period of 8,192 cycles exactly, so the last row of each later stripe moves by exactly the same delay. Row starts inside a stripe are not seen at the ports and are not checked. It is not a listed run.
   * - 4
     - Nothing forces padding columns to zero in the syndrome calculation.
     - serious
     - The syndrome unit uses zero for every padding column, whatever the tile holds.
     - Tile unit test tile_tb at PAD 0, 20 and 190, against reference syndromes with zero in padding. Every case holds nonzero padding bytes, so ``+test=workload +lanes=1`` (PAD 20), ``+test=core_reset +seed=4`` (PAD 30) and ``+test=apb_reset +seed=5`` (PAD 12) cover it at the top level. Self-test ``cases_catch_faults`` (padding_garbage frame).
   * - 5
     - After an AXI read error, write-back overwrites good frame memory.
     - serious
     - A stripe with a read error is not written back.
     - ``+test=apb_reset +seed=5`` (SLVERR on a data read of stripe 7: no write-back of that stripe, frame checked byte for byte). Self-test ``frame_axi_errors``. A flag read error in the last stripe passes in ``+test=case +case=axi_last_flag_error`` of ``make bench-long``: stripe 15 is not written back, the frame is checked byte for byte, and done follows within one stripe period of the last write response. A flag read error in stripe 9 runs in ``+test=more_cases``. Neither is a listed run.

Review of the two-lane floorplan
--------------------------------

The two-lane grade's floorplan (specification, section Two-lane grade)
changes the layout of the architecture, so it was reviewed the same way,
from the requirements and the floorplan part of the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The plan gave the second lane about 100,000 um2, where the grades' synthesized areas give 213,190 um2 (691,173 - 477,983). The two lanes then fill the north arm's 862,758 um2 to 49% at synthesis, not 23%, and nothing holds them there, so part of a lane can be placed in the tile channel, the failure the arrangement was chosen to avoid.
     - serious
     - The specification gives the measured areas. A region that fences the lanes was tried and dropped, because the placer then could not place the lanes' repair buffers (floorplan run record of the two-lane grade). The outline stays by the 45% rule. The placed share of each lane in the north arm is measured instead.
     - Floorplan run record of the two-lane grade, sections Lane region and Placed figures: about 90% of the lanes' cells in the north arm, the arm 56% full (89% on two-lane layout run 1). The global route's remaining overflow (23 gcell edges on layout run 1, one track each) stands open there.
   * - L2
     - The crossing count took cells in the north row's gaps on neither side, and at two lanes the gaps hold 62 um of rows, so a net buffered through a gap was not counted: 39 nets were counted where the interfaces need at least about 110.
     - minor
     - ``flow/crossings.tcl`` counts a cell in a gap on its side of the row's middle line.
     - ``make crossings``: 196 nets on 583 derated tracks at two lanes on trial r10 and 134 on layout run 1 (126 at one lane, where the gaps hold no rows), in the floorplan run record of the two-lane grade.
   * - L3
     - The unchanged grid was not re-derived: the north arm's straps, fed at the west end only, run 1,485.6 um against 1,388.5 um and carry both lanes, so the one-lane hand figure of 0.45% scales past the 0.5% that the integration notes give the block.
     - minor
     - Sign-off's static IR check on the two-lane layout, fed at its own strap ends (``signoff/power_sources_lanes2.toml``).
     - Sign-off's IR check on two-lane layout run 1, fed at those points: 0.35% on each rail (6.31 mV on VDD, 6.32 mV on VSS), worst at the east end of the north arm beside the notch, within the 0.5% (integration notes, section Two-lane grade).


Review of ECO 1
---------------

ECO 1 (specification, section ECO 1) was reviewed by one reviewer from the
requirements, the interface document and the ECO plan alone. The plan then
had the flip-flop read the STATUS value as a read returns it, including the
arriving done toggle, and put the flip-flop beside the port's buffer. The
fixes below are in the design.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flop's input held done_arrive, which a core reset clears asynchronously through the APB side's reset synchronizer. With IRQ_EN set and core_rst_n falling just before the edge that ends the cycle in which the done toggle arrives, the flop could go metastable, settle low, and rise a cycle later through ABORTED, so the pin could show a runt and then a second rise.
     - serious
     - The flop reads flip-flops only: ``irq_q <= (done | aborted) & irq_en``. done has had a whole cycle to settle when irq_q samples it.
     - ``eco/rtl.patch``. Sign-off's equivalence and RTL checks of each ECO layout (ECO run record), and ``make equiv-final`` for each ECO grade (the patched RTL's synthesis against the RTL, then the layout's netlist against that synthesis), prove the layout's input cone equal to that expression. The metastable case itself cannot be simulated.
   * - E2
     - With the E1 fix, irq_done no longer lags a STATUS read by exactly one cycle: a read shows DONE one cycle before the register is set, so a read in that cycle returns DONE while irq_done is still low one cycle later.
     - serious
     - The interface's section Done interrupt defines irq_done against the register bits, gives the read exception, and gives the frame-end bound as 5 apb_clk cycles.
     - The patched bench's irq_done monitor, on every STATUS and CTRL read of every run, and ``+test=irq_frame``, which polls STATUS back to back at two frame ends.
   * - E3
     - A check during or just after an APB reset cannot fail on the frozen RTL, because both designs hold irq_done low then.
     - minor
     - The specification asks a failure on the frozen RTL only for behaviour that the ECO changes. The APB reset checks stand as regression checks.
     - ``+test=irq_apb_reset`` passes on both; ``+test=irq_frame`` and ``+test=irq_core_reset`` fail on the frozen RTL, and ``+test=irq_apb_reset`` fails there too, on its W1C check.
   * - E4
     - The frame-end bound was anchored to the last write response, which a read error in the last stripe moves up to 16 x 512 / LANES core_clk cycles away from the frame's end.
     - minor
     - The bound is given from the end of the frame, as section Registers defines it.
     - The patched bench's done-time check, in ``+test=case +case=axi_last_flag_error`` of ``make bench-long``.
   * - E5
     - Taking the clock leaf of irq_en without a check could hang the flop behind a clock gate, so it would load only when that gate opens.
     - serious
     - The ECO stage traces the leaf back to apb_clk and stops unless only clock buffers stand on the way.
     - The ECO stage's log on both grades: clknet_leaf_8_apb_clk at one lane and clknet_leaf_6_apb_clk at two lanes, clock buffers only. ``make eco1_leaf_bad`` sees the trace stop the stage on a gated and on a core_clk leaf at both grades (ECO run record, section Leaf trace and chain 7 by clock).
   * - E6
     - Chain 7 is rewired by the script, and no check in functional mode would see a wrong link.
     - serious
     - The scan shift simulation runs through all eight chains of each ECO netlist, with chain 7 one flop longer.
     - ``make scan-shift`` for each ECO grade, in ``make signoff``.
   * - E7
     - Nothing would see a tap, decap or diode taken out with the fill.
     - minor
     - Sign-off's frozen check keeps the placement, and its exception names the three removed cells of each grade one by one. Fill is taken out by master name alone.
     - Sign-off's frozen check of each ECO configuration (cells_removed 3, each named).
   * - E8
     - Routing the clock leaf, reset and scan-enable nets again whole would change the clock arrival and slew at frozen registers, where repair may not act.
     - minor
     - Nets that only gained a pin keep their wires, and the router adds the branch.
     - Sign-off's clocks, slack and electrical checks of each ECO configuration, and ``make check-clock-slew`` on each ECO layout.
   * - E9
     - Judging the layout only against a synthesis of the patched RTL would not show that the synthesis is right.
     - minor
     - None needed beyond what stands: sign-off's RTL check compares the ECO layout's netlist with the patched RTL itself.
     - Sign-off's rtl check of each ECO configuration, and ``make equiv-final`` for each ECO grade (the equivalence checker, in two steps, against the patched RTL).

Review of the low-power revision
--------------------------------

The low-power revision (specification, section Low-power revision) was
reviewed by one reviewer from the requirements, the specification and the
plan's power breakdown, with the flow's scripts as they then stood. The plan
then gated the mover's AXI port registers too, held the lanes in a region
made after global placement, and left the clock gates for repair to size.
The fixes below are in the design unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The mover's AXI port registers (m_axi_wdata, m_axi_awaddr, m_axi_araddr, the read FIFO words) have enables, so synthesis gates them, and a gated port register arrives a gate stage away from the free ones beside it, against sign-off's skew bound for registers on port paths and the 5.0 ns port budgets.
     - serious
     - Registers named m_axi_* and rfifo_* get no gate (271 bits stay free).
     - The mover's synthesis note (40 gates for 899 bits, where it gated 1,170 with them). Sign-off's clocks and slack checks of gansu_fec_lanes2_lp.
   * - L2
     - An sdlclkp_2 meets the clock slew limit only up to about ten flops, so most gates need a buffer under them or a larger size, and a gate that repair resizes after the tree is built moves its whole branch.
     - serious
     - The tree builder puts buffers under the gates and sizes them; the low-power grade's gates are marked dont_touch with the tree, and during downsizing.
     - Sign-off's clocks check (slew at the register pins) and ``make check-clock-slew`` at each corner and mode. The clock tree report gives the levels (10 to 11 on every branch), so the gated branches did not come out shallower.
   * - L3
     - The 250 ps skew bound names no measure or corner, and the two-lane tree already measured 337 ps at ss after routing.
     - serious
     - The bound is on the project's clock tree report: the spread of the rising clock arrival over every register and SRAM clock pin of core_clk, on the extracted final layout, at ss. ``make check-clock-skew`` holds it, and is seen to fail on a copy of the report 1 ps over the bound.
     - ``make check-clock-skew`` fails: 446 ps at ss (229 ps at tt, 165 ps at ff). The bound is not met, and the miss is listed in ``tb/pending``. Sign-off's own skew bound for registers on port paths passes.
   * - L4
     - Gated and free registers clock apart, and the chains link gated and free flops by bare wires, so short paths between them can break hold at ff.
     - serious
     - Hold repair runs with scan_en free after the tree and after the global route, at a margin of 0.1 ns.
     - Sign-off's slack check at ff in func and shift.
   * - L5
     - Each unit is synthesized alone with its ports at 6.0 ns (5.0 ns for AXI), so the gating choices and the enables' slack rest on budgets that ignore the paths through unit ports.
     - serious
     - The layout times and repairs the whole netlist, the gates' latch checks among the paths; unit budgets taken from flat timing were not tried.
     - Sign-off's slack check at ss (setup margin of 0.5 ns asked). The budgets themselves stay as assumed.
   * - L6
     - A failing copy (one gate held open) ends with no verdict against the RTL, so the proof has never shown a counterexample for a wrong gate; scan_en is held low in every proof.
     - serious
     - ``make equiv`` must end EQUIVALENT with exit 0 (a checked certificate, no undecided point). ``make equiv-gated`` asks that the held-open copy fail against the RTL and differ from the netlist at that gate alone. A copy with the gate held shut was tried too and also ends with no verdict against the RTL (tools notes). Scan is covered by simulation (L7).
     - ``make equiv-gated`` in CI, ``make equiv-final`` on the routed netlist, sign-off's equiv and rtl checks. No counterexample against the RTL is produced; this stays open.
   * - L7
     - An inferred gate whose test enable stays on its tie cell follows its functional enable in shift and corrupts its chain, which no proof with scan_en low can see.
     - serious
     - The scan swap stage moves every tied test enable onto scan_en and stops if any gate is left on a tie cell.
     - The scan shift simulation through all eight chains of the placed netlist (``make scan-shift``). The capture cycle (scan_en falling before a gate's latch closes) is not simulated.
   * - L8
     - A lane region made after global placement makes legalization drag a tenth of the lane cells across the north row, and the chains were stitched before it.
     - serious
     - The region is made before the chains' placement and the main global placement, holds the lanes through the first legalization and is taken off before repair; the legalizer kept the tree's buffers out of a region, which spread the tree to 2.8 ns before that change.
     - The placement log (0 lane cells outside the north arm after the first legalization) and the final layout (3 of 38,740 outside); layout run record Low-power layout.
   * - L9
     - The plan's clock saving assumes 7 fF a gated flop and leaves out the gates' copies and the buffers under them.
     - minor
     - The saving is measured, not estimated.
     - Sign-off's power check and ``scripts/power_breakdown.py`` on the low-power layout (layout run record Low-power layout).
   * - L10
     - Downsizing can shrink the gates after the tree is balanced.
     - minor
     - The gates are dont_touch during downsizing.
     - The clock tree report at the clock tree stage and on the final layout (same tree cells and gates).
   * - L11
     - Uneven padding of free branches near the banks could cost hold at the SRAM inputs at ff.
     - minor
     - The banks' port and read registers and the macro clock pins stay on free branches.
     - The clock tree stage's macro report, and sign-off's slack check at ff at the macro pins.
   * - L12
     - A LEF that equals the two-lane grade's does not make the rest of the hand-off equal: insertion delay, pin loads, chain order and the scan_en rule change.
     - minor
     - The integration notes give a section for the low-power grade, and its views are one set.
     - ``make check-views`` on the low-power layout, with ``check-lef-pins`` against the two-lane grade's LEF.
   * - L13
     - Inferred gates have no reset, so a gate whose enable reads an unreset register could leave registers unknown after reset.
     - minor
     - None needed beyond the check.
     - ``make four-state`` on the low-power grade's RTL and synthesized netlist passes.
   * - L14
     - Gating makes the current burstier, which the static IR check cannot see.
     - minor
     - None; the static drop is far under the limit.
     - Sign-off's IR check at the workload's average power. A peak-window drop was not computed.

Review of the memory clock gating revision
------------------------------------------

The memory clock gating revision (specification, section Memory clock gating
revision) was reviewed from its plan by two readers. The first gave M1 to
M5. The second, given the requirements, the specification and the plan, gave
N1 to N4, working the kit's SRAM netlist and Liberty and small timing runs of
one wrapper. Row N5 comes from the two-lane grade's first
sign-off run, not from a reader, and was taken into the revision with release
1.5. The plan then tied port 1's clock low. The fixes below are in
the design unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The flag wrapper has no port registers: csb0 is the inverted enable, combinational from the lanes' requests. A select register for the gate would move the flag read one cycle against flag_rvalid, so each lane would seed group g with group g-1's erasure flags (a row with one erasure at column 8 seeded at column 16).
     - serious
     - The flag gate takes the signal that drives csb0, no register goes in front of the macro, and the path from the lanes to the gate is timed at ss with the 0.5 ns margin.
     - The listed bench runs and ``make bench-tile`` on the revision (the frames written back are compared with the reference model's), the memory gate checks in ``make bench-memory-gates``, ``make check-memory-paths`` (5.97 ns of setup slack at ss into the gate's enable on release 1.4's layout, 5.16 ns on release 1.5's), and ``make scan-capture``, which loads, captures and unloads through the flag gate with a write, an idle cycle and a read (run records Memory clock gating layout and Memory clock gating hand-off).
   * - M2
     - The tree stage moves every sdlclkp to its sinks' mean origin. For a memory gate that is the macro's corner, and the mirrored south banks have clk0 about 400 um away, so the gated net (about 75 fF) slews about 0.23 ns at tt against the 150 ps limit.
     - serious
     - Each memory gate is moved to its macro's clk0 pin at placement, legalized and fixed, and the tree stage leaves fixed gates in place.
     - ``make check-placed`` reports each gate's distance to its pin and fails past 90 um (the flag macro's pin faces the die edge), and sign-off's clocks check.
   * - M3
     - The plan asked for 250 ps of skew but changed nothing in the tree method that gave 446 ps, and the revision adds nine single-sink gated branches.
     - serious
     - The tree method changes (specification, section Memory clock gating revision), shown first on release 1.3's placement.
     - ``make check-clock-skew`` on the revision's layout: 264 ps at ss on release 1.4's layout after three attempts, 231 ps on release 1.5's with the trunk at single width and double spacing (tree trials in the run records Memory clock gating layout and Memory clock gating hand-off).
   * - M4
     - The 27.6 mW is charged on clk0 and clk1 alike (9.59 pJ a pin and edge), not on clk0 alone; gating clk0 alone would give about 95 mW, over the goal.
     - minor
     - Port 1's clock is tied off, clk0 is gated and the bank registers get enables.
     - Sign-off's power check with the goal, and the breakdown by class and unit (run record Memory clock gating layout).
   * - M5
     - The tile, the flag store and the top carry no scan_en to the wrappers, so the gates' test enable could not be scan_en in the RTL, and a tied enable rewired by the scan step would make RTL and netlist differ in shift.
     - minor
     - scan_en passes down through gansu_fec, fec_tile and fec_flags to each wrapper's gate.
     - ``make equiv`` and ``make equiv-final`` (the scan step finds no tied test enable on these gates), ``make scan-shift`` and ``make scan-capture``.
   * - N1
     - Tied low, port 1's clock leaves the macro's port 1 control as it powered up. In the kit's netlist the port 1 wordline enable is the inverted clock AND the select flop, which only that clock loads, so with the clock low and the flop powered up selected, a port 1 wordline stays open on whatever row its address flops hold, with its precharge off, while port 0 writes.
     - serious
     - Port 1's clock is tied high: the inverted clock is then low, and the wordline and sense enables stay off whatever the flop holds. No edge reaches clk1, so it draws no clock charge. Sign-off's constrained check passes with the pin unclocked.
     - ``make check-placed`` fails unless each macro's clk1 is driven by a tie-high output (seen failing on release 1.3's low-power layout, where clk1 is on the clock). The memory gate checks hold clk1 still in simulation.
   * - N2
     - The memory gate's own delay (sdlclkp_4 CLK to GCLK about 0.39 ns at ss with a light load) is in the path to clk0 and not to the bank's port registers, so if the tree builder balances the gate's clock pin like a register's, clk0 arrives a gate delay late, and that alone is over 250 ps at ss.
     - serious
     - The tree is balanced at the sinks behind the gates (specification, section Memory clock gating revision), and the memory gates are in the netlist on which the tree method is judged last.
     - The clock tree stage's macro report (clk0 arrival against the registers on its paths) and ``make clock-tree-report`` at every corner on the revision's layout.
   * - N3
     - The read data register now sits behind an inferred gate, which adds 0.6 to 1.2 ns of insertion at ss before the buffers under it. If balanced as a register, the north-row banks' read registers could launch late on the full-cycle path across the inside corner to the sweep multiplexer register.
     - serious
     - None in the RTL: the tree balances the register behind its gate, and the path is timed. If the layout cannot keep the 0.5 ns margin on it, the read register goes back to a free clock.
     - The setup report at ss in func from the read registers of the north-row banks on the revision's layout (run record Memory clock gating layout).
   * - N4
     - The kit's typical Liberty charges clk0 9.59 pJ an edge whether the macro is selected or not, while its netlist holds the wordline, write, sense and precharge enables off on a deselected edge, so most of the saving is a saving in the model, and the battery will see only part of it.
     - minor
     - The specification says that the power figures rest on the kit's typical Liberty, and that no silicon figure exists. The goal is judged as sign-off measures it.
     - None can measure it here. The run record gives the macro and clock power next to this note.
   * - N5
     - The revision inherits the frozen RTL's reset bypass, an assign that synthesis maps freely. At two lanes it built the APB reset's core-side bypass as an AND-OR-invert whose redundant third term, apb_rst_n AND the synchronizer's output, passes the port into the reset tree whatever scan_mode holds, and sign-off's crossing check rejected 15,071 paths (run record Sign-off of the two-lane grade). The floorplan stage's rewrite of that gate by netlist pattern would miss any other form of the term.
     - serious
     - ``eco/reset_bypass.patch`` holds each synchronizer's bypass as a kit mux2_1 in the wrapper. The revision's floorplan stage rewrites nothing and stops the flow if a reset port reaches anything but a synchronizer flip-flop or the A1 pin of a bypass cell selected by scan_mode.
     - Sign-off's crossing check (10 of 10 items), ``make equiv``, ``make scan-shift``, ``make four-state`` and the bench's reset runs on the revision (layout runs 7 and 8 of release 1.5), and ``make reset_bypass_bad`` (the check stops on a netlist with an AND gate added on apb_rst_n).

Review of spare cells and ECO 2
-------------------------------

The plan of the spare-cell base and of ECO 2 (specification, sections Spare
cells and ECO 2) was worked case by case from the requirements, the plan and
the present RTL, flow, sign-off configurations and records before the base
was frozen. It gave S1 to S5, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - finding
     - severity
     - fix
     - covered by
   * - S1
     - With both used spare flip-flops on the APB reset, the refusal flop, which stands in for error_q, is reset too. A CTRL write of 0x3 whose access phase meets apb_rst_n (4 apb_clk cycles) and core_rst_n (16 core_clk cycles) together completes at 260 ns with CORE_READY still low: a reset refusal flop lets IRQ_EN be written with START_REFUSED clear, and a read of 0x040 held through apb_rst_n completes without PSLVERR.
     - serious
     - refused_q has no reset in the RTL, like error_q, and its spare's reset pin stays on the tie cell's HI net; only start_refused takes the APB reset.
     - The bench patch's runs of a refused START and of an unmapped read, each held by pready through apb_rst_n (``+test=start_refused``); the ECO stage stops unless the refusal flop's reset pin is tied high.
   * - S2
     - A START whose setup sees the core ready but whose access cycle meets the start of a core reset is lost: write_ok is set, the core-reset branch keeps BUSY clear, ABORTED is not set because BUSY was clear, and the refusal flop sampled 0, so the driver sees OKAY and BUSY, DONE, ABORTED and START_REFUSED all clear.
     - serious
     - START_REFUSED is also set by a START that completes with CORE_READY low; IRQ_EN is written in that cycle, as the interface document states.
     - The bench requires exactly one of BUSY, ABORTED or START_REFUSED after every START, with a core reset in each cycle of a START (``+test=start_races``).
   * - S3
     - Unchained spare flip-flops fail the floorplan check's chain count and the scan description check on the base and on the ECO, and the nearest chain may be a core_clk chain, whose link to an apb_clk flop fails the same checks and is not timed for hold in shift.
     - serious
     - Both checks count unused spares apart, found by tied clock and spare name; the ECO stage puts used spares into chain 7 (apb_clk) only, never after a synchronizer's first stage.
     - ``check_floorplan`` and ``check-views`` on the base and on the ECO, with failing copies for a spare-named flop on a clock and a tied-clock flop without the name; ``make scan-shift`` through all eight chains of the ECO netlist.
   * - S4
     - check-placed-bad of the memory clock gating revision reads the retired low-power grade's placement, so make signoff on a clean checkout stops with no rule for that file.
     - serious
     - The failing copy is made from the base's own placement by scripts/break_placed.tcl.
     - ``make signoff`` from a clean checkout (release 1.6).
   * - S5
     - One group (one each of the logic cells, two flip-flops) is used up by the change, leaving nothing for hold or antenna repair, and the register block earns about half a group by cell count.
     - minor
     - The cone was mapped onto the base before the base was frozen (specification, section ECO 2), and the register block has four groups.
     - The run record ECO 2 on both hand-offs lists the spare cells used and those left near the register block.

Review of the one-lane memory clock gating hand-off
---------------------------------------------------

The plan of the one-lane revision (specification, section One-lane memory
clock gating revision) was checked against the requirements and the whole
plan before its first layout. It gave L1 to L3.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - finding
     - severity
     - fix
     - covered by
   * - L1
     - The plan took release 1.1's one-lane global route as free of overflow; it ends with 58 gcell edges over by one track in the tile channel. With inferred gates, memory gates and spares on the same outline, a bound of zero would fail on any netlist.
     - medium
     - The new base is bounded by 58 edges (aim zero), with the levers taken in order: placement settings, the tile's shared logic out of dead-end gaps, then bank places inside the L.
     - The global route report of each layout run in the run record One-lane memory clock gating hand-off. The bound is missed by two edges (60 after repair, listed in ``tb/pending``): placement settings took the median over draws from 510 to 99 edges, the gaps between the one-lane banks hold no rows, and the one bank place that would open the channel lies beside the AXI pins. The placed density stayed at 54.1% of the rows, not the 62% that the review expected.
   * - L2
     - The fallback handed off the worse layout: a gansu_fec_lp2 at 255 ps and 69 mW, or at 76 mW with skew met, would have left gansu_fec_eco2 (262 ps, 102.2 mW, no spares) as the hand-off.
     - medium
     - gansu_fec_lp2 becomes the hand-off where it is at least as good as gansu_fec_eco2 on every target that one meets, with skew at most 262 ps, and its own misses are listed.
     - The target table of both in the run record Release 1.7 and the README. gansu_fec_lp2 meets every sign-off target and project check that gansu_fec_eco2 meets, and the skew bound that it misses; its one miss, the global route's overflow, is a bound of the new base alone.
   * - L3
     - The flag gate's enable path at one lane had a single remedy, leaving the flag clock free, which would be an edit of the locked memory gating patch under the signed-off two-lane layouts.
     - low
     - The path is closed by placing the lane's request registers near the flag macro; a free flag clock at one lane would be a patch for gansu_fec_lp2 alone.
     - ``make check-memory-paths`` on gansu_fec_lp2 (the gate's enable keeps 6.9 ns of setup at ss, with the lane region holding the request registers in the north arm, so no patch was needed), seen failing on a bound over the largest slack.

Review of the one-lane grid over the tile channel
-------------------------------------------------

The plan to change the one-lane revision's met4 pattern where its global
route overflows was checked against the requirements before the first trial
layout. It gave G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The proposed overflow check had nothing to read: the groute stage kept only one congestion report, and the after-repair figure was in the log beside the first pass's. On layout run 4 the first pass is 143 edges and the repair leaves 60, and the router's summary counts tracks (64) beside edges.
     - serious
     - The stage writes the after-repair congestion to its own report, and ``make check-groute-overflow`` counts its gcell edges against each configuration's bound (58 for the one-lane revision, 23 for the two-lane base and its ECO), failing on a missing or unparsed report.
     - The check in ``make signoff``'s project checks, seen failing on run 4's first-pass report (up to 145 edges) and, in the target itself, on a doubled and a cut copy. A report entry sums the layers of one direction, so the check reads 52 to 63 edges where the router's summary gives 60, and judges at 63.
   * - G2
     - A median of five draws decides nothing: run 4's draws 1 to 5 have median 68, draws 6 to 10 and 11 to 15 median 112.
     - serious
     - One fixed set, seeds 1 to 15, for every candidate and density box; screening on fewer is allowed, the verdict is the median of all fifteen with the spread recorded.
     - The draw table of the run record One-lane grid over the tile channel: nine settings, seven of them on all fifteen seeds. Both density boxes lower the median (99 against 125 and 147) and stay.
   * - G3
     - Spacing met4 out over the logic would cut the straps west of bank 4 that tie the north arm's met5 to the long arm's, and nothing held the drop to the 0.5% promised to the top.
     - serious
     - Changes only where the mapped edges are, the tying straps kept; every configuration's locked ir_drop_pct is 0.5.
     - Sign-off's IR check on every configuration at the 0.5% limit. No grid change was kept, since none lowered the overflow (the trials kept the tying straps).
   * - G4
     - The hand model put a quarter of the real current in each rail and via stack, and electromigration was judged by the same model.
     - medium
     - The model is redone with the rails' two rows, the rows' own density and the channel's, before any pattern is chosen, with the stack and strap currents against the kit's limits.
     - ``scripts/grid_model.py`` on run 4 and its sign-off analysis (specification, section Power grid): rails within 40% of the analysis' resistor currents, every grid part under 8% of the techlef's limits (under 6% but the straps' via4s).
   * - G5
     - "Nine in ten of the edges beside a strap" was counted on run 2's first pass, and 40 to 50% of gcells lie within one gcell of a strap by chance.
     - low
     - Map run 4's after-repair edges against the straps before choosing the pattern.
     - ``doc/overflow_map_lp2_run4.png``: 51 of 52 gcells beside a strap against 38% of the columns, but the edges sit in every eighth gcell column whatever the grid, which the straps only nearly follow; taking stacks or straps out left them there.

Review of ECO 3
---------------

ECO 3 (specification, section ECO 3) mends five faults of the ECO 2 RTL of
both hand-offs, D1 to D5, each reached by a legal bus or reset sequence, and
D6 in sign-off's crossing entries. Every fix is in the hand-offs' RTL and in
sign-off's settings.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - finding
     - severity
     - fix
     - covered by
   * - D1
     - The mover loads W beat 0 at the AW handshake, so WVALID waits for AWREADY. A memory that raises AWREADY only after it sees WVALID, which AXI4 allows (AMBA AXI4, section A3.3.1), deadlocks the block at the first write-back.
     - serious
     - W beat 0 is offered the cycle after AWVALID rises, whatever AWREADY does, and never before its AW. With every ready high the traffic is the same cycle for cycle.
     - ``+test=aw_waits_w`` (seeds 1 and 2) of ``make bench-eco3`` on both hand-offs, whose memory raises AWREADY only after WVALID and which fails a W beat before its AW. ``make bench-eco3-bad`` sees it fail on the ECO 2 RTL. ``make axi-trace`` finds five listed runs' AXI traffic the same cycle for cycle as ECO 2's and each other difference where a change of ECO 3 puts it.
   * - D2
     - A lane hands its row to stage 2 exactly 512 cycles after row_start, and stage 2's restart drops the corrections still waiting at the tile. Corrections yield to the sweep and the write-back at the banks with no bound on the wait, so rows with 64 erasures in contiguous columns on a single-ported memory lose corrections and still count as corrected.
     - serious
     - Stage 2 takes a row only when the row timer has run 512 cycles and both stages are free. A lane holds a row_start meanwhile, and frame control stops the row-gap timer, so every later row moves by the held time. The RTL bounds no wait.
     - ``+test=stage2_budget`` (seeds 1 and 2) of ``make bench-eco3``: 256 rows, 64 contiguous erased columns in every row, single-ported memory, frame written back checked. It fails on the ECO 2 RTL. The lane's assertions state the rules (no handover while a stage is busy, a correction held until taken, stage 1 started only when free, no flag read dropped).
   * - D3
     - A START held by pready through apb_rst_n while BUSY is judged after the reset has cleared BUSY, so it is accepted on the reset descriptor (FRAME_BASE 0, BITMAP_BASE 0, 256 rows) and runs a frame to DONE.
     - serious
     - reset_hold, set by the APB reset and cleared by the first setup cycle after it, refuses a START in its access phase with no setup edge after the reset: START_REFUSED set, IRQ_EN not written, no frame.
     - ``+test=start_held_reset`` (seeds 1 to 3) of ``make bench-eco3``, with START and IRQ_EN held through a 4-cycle APB reset while BUSY. ``make bench-eco3-bad`` sees it fail on the ECO 2 RTL.
   * - D4
     - abort is u_apb_rst_core's output, which falls at any point of a core_clk cycle, so the mover and frame control take an asynchronously asserted signal as data. It also clears the datapath at once, so the tile's fill_ready reaches the mover's read FIFO pop asynchronously.
     - serious
     - u_abort_sync, a two-flop synchronizer on core_clk, gives abort and the datapath's clear, with a kit multiplexer that passes the port's reset in scan mode. Only the done crossing's core end takes u_apb_rst_core's output itself.
     - ``make check-reset-crossings`` on each hand-off's final netlist, which fails on the ECO 2 netlists and passes on ECO 3's. The metastable case itself cannot be simulated.
   * - D5
     - core_ready falls at once with core_rst_n and is sampled as data by BUSY, ABORTED, the refusal and the lost START. One apb_clk edge can clear BUSY without setting ABORTED (no irq_done), set BUSY and START_REFUSED together, or set DONE and ABORTED with mixed counts.
     - serious
     - u_core_ready_sync, two flops on apb_clk, feeds every data use. The done crossing's ends take the APB reset only, done_pending on the core reset flips the toggle a cycle after the data is loaded, and DONE is set only while BUSY and the synchronized CORE_READY are set.
     - ``make check-reset-crossings``, as for D4. The interface document gives the new edges (section Resets). The metastable case itself cannot be simulated.
   * - D6
     - The crossing entries named only their sources, so each accepted every path from them. The reset entry argued for the reset synchronizers but also accepted each reset's synchronized output reaching the other reset's registers as data, D4 and D5 among them.
     - medium
     - Each entry lists its destinations, the reset entries cover only each reset's own synchronizers, and the entries are split into signoff/crossings.toml (the hand-offs) and signoff/crossings_frozen.toml (the frozen grades), whose reasons name the reset-domain crossings that the frozen RTL keeps.
     - Sign-off's crossing check with the narrowed entries. It does not judge reset-domain crossings and passes on the ECO 2 RTL as on ECO 3's, so ``make check-reset-crossings`` stands in, as for D4.

Review of ECO 4
---------------

ECO 4 (specification, section ECO 4) changes the tile's correction path, so
its scheduling was reviewed again at three lanes, where two rows'
corrections overlap.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 37

   * - case
     - finding
     - severity
     - fix
     - test or run
   * - E1
     - At three lanes a lane's corrections in contiguous columns follow the write-back engine from bank to bank, each waiting for the engine's four reads, and a bank runs one read-modify-write at a time. A row with 64 contiguous erased columns stalls 191 cycles, the lane holds the next row_start for 2 cycles and the stripe period breaks on a memory that keeps up.
     - serious
     - A skid entry in each lane's slot, and a two-entry read-modify-write queue at each bank that reads back to back. A lane waits only while its bank's queue is full, and a bank takes a correction every three cycles at worst.
     - ``make bench-eco4``: 18 crowded frames at one, two and three lanes on a memory that keeps up, with the stripe period checked, in both simulators. ``make bench-eco4-bad`` sees five contiguous frames fail the period check on the ECO 3 RTL.
   * - E2
     - A first cut of the queues kept fill writes off a bank while its queue held any entry, as ECO 3 kept them off a bank with a waiting slot. With corrections in every fourth or eighth column the queue of a bank is seldom empty through a row's corrections, the refill of that bank falls behind its margin and the stripe period breaks.
     - serious
     - A fill write yields only in a cycle that a queue uses for a read or a write. No queued correction is on a word that a fill writes, since the fill of a column follows the write-back read of the same half, which waits for that half's corrections.
     - ``make bench-eco4``: a copy of the RTL with the first cut's fill rule fails the period check at three lanes on the frames with one bank's columns erased first (bank 6 and bank 4 at PAD 0), in Verilator.
