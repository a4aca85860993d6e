Memory clock gating layout
==========================

The memory clock gating revision, gansu_fec_lanes2_lp2 (specification,
section Memory clock gating revision), was laid out on the two-lane grade's
floorplan rules with the low-power grade's flow, at four threads. Setup is at
the slow corner and hold at the fast one, both in the functional mode, as
each stage's timing report gives them. Skew is core_clk's at ss_100C_1v60
after routing by the project's clock tree report (``make
clock-tree-report``), whose bound is 250 ps.

Synthesis
---------

The low-power grade's synthesis (the mover, tile, frame control, flag store
and both Berlekamp-Massey units alone with inferred gates, then the top with
their netlists) on the revision's sources, against the same synthesis of
release 1.3's sources (sign-off's cell count; area from synthesis's report,
without the macros' 1,728,974 um2):

.. list-table::
   :header-rows: 1

   * - figure
     - gansu_fec_lanes2_lp
     - gansu_fec_lanes2_lp2
   * - cells
     - 62,568
     - 62,525
   * - standard-cell area
     - 674,551 um2
     - 675,300 um2
   * - inferred clock gates, bits behind them
     - 156, 2,744
     - 180, 3,360
   * - clock gates of the RTL
     - 38
     - 47 (nine memory gates)
   * - tile's inferred gates, bits
     - 35, 712
     - 59, 1,328
   * - worst slack by synthesis's own estimate
     - -0.29 ns
     - -0.33 ns

The tile's 24 new gates hold each bank's port registers (two gates, since a
group stops at 32 bits) and its read data register. ``make equiv`` proves
the netlist equal to the patched RTL, and ``make equiv-gated`` sees its copy
with one inferred gate held open fail.

Clock tree method on release 1.3's placement
--------------------------------------------

Before the revision's netlist was laid out, the tree stage and the stages
after it were run again on release 1.3's low-power placement, in trial
folders outside the build (``GRADE=gansu_fec_lanes2_lp`` with the trim
settings of the revision given on the command line and the grade's folder
moved). Release 1.3's own layout did not change.

On release 1.3's layout the sinks arrive from 3.592 to 4.038 ns at ss, with
the 1st percentile at 3.687, the median at 3.839 and the 99th at 3.962 ns,
so the spread is not a few stray groups. The clock gates are the slowest
stages of the tree at ss (385, 446 and 462 ps on average for sdlclkp_1, _2
and _4, up to 625 ps, against 250 to 330 ps for a clock buffer). The latest
sinks sit behind a copy of a mover gate (sdlclkp_2, four registers) fed
through a clkbuf_1 and a clkbuf_4, and behind lane 1's Berlekamp-Massey
gate. The earliest are tile registers behind two clkinv_16 and bank clock
pins driven by a lone clkbuf_2.

The tree is uneven before routing (394 ps by the timer at ss on the tree
stage's database, 322 ps by the builder's own estimate with 165 ps kept back
for routing), and routing moves each sink by 141 ps on average, from -121 to
+279 ps, spread over every level. Arrivals before and after routing
correlate at only 0.18, which is why release 1.3's trim on the global
route's estimates (349 ps) came out at 407 ps routed. Sizing the gates for
their branches before the tree changed nothing, because the builder sizes
and copies the gates itself (149, 193 and 132 gates of sizes 1, 2 and 4 with
the sizing, 150, 194 and 130 without), and sizing a whole leaf group at once
moved its siblings the other way.

The method that came out of this is a trim of the built tree at the slow
corner (``flow/clock_trim.tcl``). Each pass walks the tree from the port
down, timed at ss, and finds the window of 230 ps that holds the most sinks.
A cell whose sinks all lie inside is left alone with everything below it. A
cell with late sinks and no early ones is made one size stronger, and one
with early sinks and no late ones one size weaker, or gets a clock buffer in
front of its input (the smallest of clkbuf_1 to clkbuf_8 that lands its
sinks in the window). Each step is timed at once and taken back unless its
sinks gain at least 3 ps, land in the window and keep the 0.2 ns slew aim at
ss, and unless a stronger cell's own input loses at most half of that gain.
The trim runs after the tree on the placement's estimates and again in the
ECO stage on the extracted wires, where each pass legalizes the changed
cells, lets the cells within 5 um move aside, routes the touched nets again
and extracts once more.

.. list-table:: Trials on release 1.3's placement (skew at ss, tt and ff after routing)
   :header-rows: 1

   * - trial
     - change
     - skew, ps
     - setup, hold
   * - release 1.3, run 8
     - none
     - 446, 229, 165
     - +0.907, +0.116 (ECO stage)
   * - tree3
     - size steps timed and taken back, at both stages
     - 331, 192, 161
     - +0.833, +0.098
   * - tree4
     - the ECO stage's trim alone
     - 299, 182, 156
     - +0.935, +0.026
   * - tree7
     - the walk from the port, with gates sized before the tree
     - 277, 151, 120
     - +0.974, +0.089
   * - tree10
     - as tree7, gates left as synthesized
     - 239, 154, 129
     - +1.022, +0.117
   * - tree14
     - as tree10, with the trim after the tree too (the settings above)
     - 226, 139, 122
     - +1.045, +0.116

Three more trials were stopped at the ECO stage's own figure (lifting a
branch past a buffer spread the arrivals from 3.708 to 5.236 ns and broke
hold; a longer buffer delay and a narrower window came out at 366 and 291
ps). Tree14's clock slew check passed in both modes at every corner, the
worst register clock pin slew was 216, 139 and 105 ps at ss, tt and ff (236,
145 and 105 ps in release 1.3's layout), and there was no DRC marker. Its
clock power at ss, tt and ff was 14.59, 17.88 and 20.37 mW (14.51, 17.78
and 20.25 mW in release 1.3's layout). With the trim settings empty, the
low-power grade rebuilt byte-identical from the tree on, and the one- and
two-lane grades' ECO stages gave identical DEFs.

Runs of the revision
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - skew at ss, tt, ff
     - setup, hold (ECO stage)
     - what decided it
   * - 1
     - port 1's clock tied low; release 1.3's tree method, memory gates fixed at their pins
     - 393, 220, 138 ps
     - +2.361, +0.102
     - The design review found the low clock unsafe (row N1); the RTL was changed to tie it high.
   * - 2
     - port 1's clock tied high (the reviewed RTL)
     - 370, 225, 169 ps
     - +1.368, +0.093
     - Sign-off's power check gave 81.30 mW and its clocks check passed. The tree method was still release 1.3's.
   * - 3
     - the slow-corner trim after the tree and in the ECO stage, as on release 1.3's placement (first attempt)
     - 343, 233, 183 ps
     - +1.351, +0.119
     - A trial sign-off run failed the clocks check (37 register clock pins over 150 ps at tt, 151.3 ps at the worst, in lane 0's syndrome buffer) and the tap check.
   * - 4
     - slow leaf-level tree nets split between their largest driver and a copy before each trim pass of the tree stage (second attempt)
     - 330, 213, 171 ps
     - +1.370, +0.122
     - Worst register clock pin slew at tt 137 ps. The late groups stayed.
   * - 5
     - as run 4, with the ECO stage's window held at the latest routed sink and early branches slowed towards it (third attempt)
     - 259, 180, 143 ps
     - +1.301, +0.116
     - A trial sign-off run failed the tap check: 15 cells up to 20.5 um from a tap, because the ECO stage's legalization let taps move aside.
   * - 6
     - as run 5, with the taps held in place
     - 264, 179, 143 ps
     - +1.302, +0.107
     - The layout that sign-off judged (below).

In run 3 the trim itself made the latest group: where a leaf's own registers
slewed over the 0.2 ns aim, the trim made the leaf one size stronger whatever
that did to the net above it. Under the two copies of lane 0's syndrome and
w gates the builder had put one clkinv_16 driving 11 leaf inverters over
about 120 by 200 um. Once the leaves were clkinv_16, that net slewed 0.49 to
0.53 ns and its whole group came 0.3 ns late. Run 4 splits such a net
between its driver and a copy beside it, each taking the loads on one half
of their box, wherever the driver is already the largest cell and the net
slews past 0.3 ns, so the net above gains one input and no wire. Run 5 keeps
the ECO stage's window at the latest sink of the routed tree, since none of
the late groups could be sped up any more, and moves the early ones towards
it. An ECO-stage change that made a cell stronger for its own slew is also
taken back where it delays the net above by more than 5 ps. A window that
followed the latest sink from pass to pass climbed from 3.73 to 3.88 ns and
was dropped, as was a window held at the 99th percentile (264 ps).

After these three attempts the bound is missed by 14 ps. The latest sinks of
run 6 are small tile and mover gate groups behind the south-east trunk net
clkbuf_4_1__f_core_clk, whose slew the placement estimate reads at 0.26 ns
and the routed wires at 0.32 to 0.33 ns, and whose gates are already the
largest size. The earliest are free leaves, about 25 to 35 ps early, which a
clock buffer (about 0.27 ns at ss) would overshoot and a weaker leaf would
take past the slew aim. Splitting the trunk's nets in the tree stage against
a limit scaled for the estimate's error is the next thing to try.
``check-clock-skew`` is listed in ``tb/pending`` for this grade.

The global router's first pass on the revision's placement leaves 152 gcell
edges over the adjusted capacity by 183 tracks (154 after repair), all with free tracks,
against 14 edges on run 1's placement (port 1's clock tied low) and 10 on
release 1.3's. Most lie in and above the gap between banks 1 and 2, where
the trunk goes up to the root. Detailed routing ended with no marker in
every run. No change to the placement was tried for it.

Result
------

Run 6's whole sign-off run with ``--record`` gave SIGNOFF PASS (30 checks
passed; rebuilt, levels, faults and record not applicable). Its figures
against release 1.3's low-power layout:

.. list-table::
   :header-rows: 1

   * - figure
     - gansu_fec_lanes2_lp, run 8
     - gansu_fec_lanes2_lp2, run 6
   * - power, workload run (goal 110 and 90 mW)
     - 109.61 mW
     - 81.42 mW
   * - internal, switching, leakage
     - 54.65, 18.88, 0.09 mW
     - 26.58, 18.74, 0.09 mW
   * - clock, sequential, combinational, macro
     - 13.88, 20.03, 12.04, 63.66 mW
     - 13.18, 18.12, 12.45, 37.67 mW
   * - setup at ss, func and shift
     - +1.052, +4.517 ns
     - +1.353, +4.871 ns
   * - hold at ff
     - +0.096 ns
     - +0.101 ns
   * - sign-off's clock skew, and skew of the registers on port paths
     - 401, 220 ps
     - 265, 136 ps
   * - clock slew at the register pins (typical)
     - 136 ps
     - 135 ps
   * - static IR drop
     - 0.348%
     - 0.338%
   * - cell area (no fill, taps or macros)
     - 876,912 um2
     - 887,923 um2
   * - synthesized cells
     - 62,568
     - 62,525
   * - mutants caught, all and control
     - 90% and 80%
     - 93% and 80%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The clock tree report on run 6, from the extracted views at each corner:

.. list-table::
   :header-rows: 1

   * - core_clk
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - arrival at the sinks
     - 3.457 to 3.720 ns
     - 1.882 to 2.062 ns
     - 1.246 to 1.389 ns
   * - skew (bound 250 ps at ss)
     - 264 ps
     - 179 ps
     - 143 ps
   * - levels, tree cells, clock gates with copies
     - 9 to 13, 1,148, 627
     - likewise
     - likewise
   * - clock power of the tree and clock nets, at the clocks' full rates
     - 14.14 mW
     - 17.40 mW
     - 19.89 mW

The nine memory gates stand 35 to 41 um from their banks' clk0 pins and 82
um from the flag macro's, whose pin faces the die's edge (``make
check-placed``). The tree stage's macro report puts each clk0 0.003 to 0.13
ns ahead of the registers on its paths. ``make check-memory-paths`` gives, at
ss in func, 5.97 ns of setup slack into the flag gate's enable and 9.3 to
10.2 ns into the bank gates', and 6.7 to 7.8 ns out of the bank read data
registers, whose gate the review feared would cost the path across the
inside corner (row N3); at ff every path into a gate, into a macro and out of
a read register meets hold by 0.13 ns or more.

Power
-----

``scripts/power_breakdown.py`` on both sign-off runs (mW, the limits' 4 mW a
macro included where it applies):

.. list-table::
   :header-rows: 1

   * - item
     - expected saving
     - gansu_fec_lanes2_lp
     - gansu_fec_lanes2_lp2
   * - the nine clk1 pins
     - 13.8
     - 13.78
     - 0.00
   * - the nine clk0 pins
     - 12.2
     - 13.78
     - 1.57
   * - the rest of the macros (the limits' 36 mW, leakage, switching)
     - none
     - 36.10
     - 36.10
   * - bank port and read registers
     - 2
     - 2.32
     - 0.34
   * - clock tree
     - none
     - 13.82
     - 13.06
   * - port, repair and hold buffers
     - none
     - 4.69
     - 5.00
   * - all other units
     - none
     - 25.12
     - 25.33
   * - total
     - 28
     - 109.61
     - 81.42

Each bank's clk0 now switches in 8.9 to 10.6% of the cycles and the flag
macro's in 24.0%, at 9.59 and 9.39 pJ a transition, and no clk1 pin
switches. The 632 bank port and read registers keep their value in 70.4% of
their clocked cycles, against 93.5% of every cycle before, because their
gates now stop them in most idle cycles. The saving rests on the kit's
typical Liberty, which charges a clock transition whether or not the macro is
selected (specification, section Memory clock gating revision).

What failed or went unchecked
-----------------------------

- The 250 ps skew bound (264 ps), after three attempts, and the global
  router's overflow (154 gcell edges), as above.
- One figure of the Liberty view at ss (apb_pready's clock-to-output, 10.7
  ps optimistic against 10 ps allowed) fails ``make check-views``, which is
  listed in ``tb/pending``.
- The scan capture simulation exercises bank 0's gate alone of the nine
  memory gates, and the read back in capture compares the word that the
  macro holds at read time, since every shift edge also writes the macro.
- Sign-off's mutant check drew no mutant of a memory gate's enable. A gate
  held open is caught by the memory gate checks on a broken copy (``make
  memory-gate-checks-bad``), which sign-off's bench cannot bind.

Release 1.5 takes up the skew bound, the overflow and the timing view on a
new netlist (run record Memory clock gating hand-off).
