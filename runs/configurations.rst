Configurations
==============

Gansu-FEC is built in four configurations from the same frozen RTL. ``make``
and sign-off take the configuration as ``GRADE`` (``gansu_fec`` by default).
The first two are the grades of release 1.1, one lane at 512 cycles a row and
two lanes at 256 cycles a row (a 1024-row frame in about 3.3 ms). Each grade
has a memory clock gating revision of the ECO 1 sources (specification,
section ECO 1), with clock gates inferred by synthesis and each SRAM's clock
gated in its wrapper (specification, sections Memory clock gating revision
and One-lane memory clock gating revision), on a layout of its own with spare
cells (specification, section Spare cells). Both revisions hold ECO 2,
ECO 3 and ECO 4 in their RTL (specification, sections ECO 2 to ECO 4), and
both are handed off: gansu_fec_lp2 at one lane and gansu_fec_lanes2_lp2 at two.

.. list-table::
   :header-rows: 1

   * - configuration
     - what it is
     - sources
     - run records
   * - gansu_fec
     - one lane, release 1.1's layout
     - frozen RTL
     - Synthesis, Floorplan, Route, Closure, Clock cells and Reset network run records; Release 1.1
   * - gansu_fec_lanes2
     - two lanes, release 1.1's layout
     - frozen RTL at LANES = 2
     - Floorplan and Sign-off run records, two-lane grade
   * - gansu_fec_lp2
     - one-lane memory clock gating revision, a layout of its own on the one-lane outline and pins, with spare cells; the one-lane hand-off
     - the ECO 1 copies (``build/src/eco1``) with the memory gating and reset bypass patches, then ECO 2's (``build/src/eco2``), ECO 3's (``build/src/eco3``) and ECO 4's, in ``build/lp2/src``
     - One-lane memory clock gating hand-off; ECO 3 on both hand-offs; One-lane via stacks on the met3 tracks; ECO 4 on both hand-offs
   * - gansu_fec_lanes2_lp2
     - two-lane memory clock gating revision, a layout of its own on the two-lane outline and pins, with spare cells; the two-lane hand-off
     - as gansu_fec_lp2, in ``build/lanes2_lp2/src``
     - Memory clock gating layout; Memory clock gating hand-off; Spare cells; ECO 3 on both hand-offs; ECO 4 on both hand-offs

ECO 3 retired gansu_fec_lanes2_lp2_eco2 (ECO 2 by spare cells and metal alone
on gansu_fec_lanes2_lp2's spare-cell base, the two-lane hand-off of releases
1.6 to 1.8), since gansu_fec_lanes2_lp2 now holds ECO 2 and ECO 3 in its RTL
on a new layout. It left make, ``make signoff``, CI and ``signoff/``; its
scripts (``flow/eco2*.tcl``, ``scripts/eco2_*.py``) stay, and release 1.8's
commit (9a77344) builds and signs it off. Release 1.7 retired gansu_fec_eco1 (ECO 1 on the one-lane layout) and
gansu_fec_eco2 (ECO 2 on it, release 1.6's one-lane hand-off), which
gansu_fec_lp2 replaces. They left make, ``make signoff``, CI, ``signoff/``
and ``tb/pending``, and no remaining check reads their build folders; release
1.6's commit (04e5b45, the commit of its release run) builds and signs them
off, and their run records and release records stay. Release 1.6 retired
gansu_fec_lanes2_eco1 and gansu_fec_lanes2_lp in the same way (release 1.5's
commit abf1930 builds them). Their columns below are the releases' that last
built them.

Each hand-off keeps its grade's ports, outline, pins, LEF pin shapes and
grid, so it replaces any earlier view of that grade at the top (integration
notes, sections One-lane memory clock gating hand-off, ECO 3 hand-offs and
ECO 4 hand-offs).
Its timing views, netlist, SPEF and scan description are new and go with it
as one set. The frozen grades stay buildable, and ``make signoff`` signs all
four off again with every release.

``doc/eco1_lanes2.png`` and ``doc/eco1_lanes1.png`` are 60 um views centred
on the new flip-flop of each ECO 1 configuration, made by release 1.2's
``make readme-eco-picture``. ``doc/spares.png`` and ``doc/spares_lp2.png``
ring the spare groups on the two revisions' layouts (``make
readme-spares-picture``).

Recorded figures
----------------

The hand-offs' figures come from their whole sign-off runs with
``--record`` on their ECO 4 layouts (run record ECO 4 on both hand-offs;
gansu_fec_lp2's layout with the channel box from x = 530 um in the run
record One-lane channel box over the junction), with the project's clock
tree report on each layout; the ECO 4 record also gives the ECO 3 layouts'
figures. Release 1.10's release run repeated them (run record Release
1.10). The frozen grades' are
in the last table, and their sign-off with the new crossing entries repeated
them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - gansu_fec_lp2
     - gansu_fec_lanes2_lp2
   * - core_clk, setup at ss_100C_1v60, func
     - 12.5 ns, 0.4 ns uncertainty, 5% OCV
     - +1.762 ns (0.5 ns asked)
     - +1.362 ns (0.5 ns asked)
   * - scan shift (both clocks 50 ns), setup at ss
     - 50 ns
     - +3.982 ns
     - +4.392 ns
   * - hold, ff_n40C_1v95, both modes
     - 0.05 ns uncertainty
     - +0.108 ns
     - +0.101 ns
   * - power, workload run
     - 75 mW (one lane), 90 mW (two lanes)
     - 64.80 mW
     - 81.26 mW
   * - static IR drop, VDD
     - 0.5%
     - 0.260%
     - 0.342%
   * - synthesized cells
     - 76,000 ceiling
     - 43,758, with 544 spares placed
     - 63,908, with 816 spares placed
   * - core_clk skew at ss, tt, ff (clock tree report)
     - 250 ps at ss
     - 232, 179, 158 ps
     - 233, 167, 137 ps
   * - clock slew at registers, tt
     - 150 ps
     - 133 ps
     - 135 ps
   * - global-route overflow after repair
     - release 1.1's 58 edges (one lane), release 1.5's 23 (two lanes)
     - 49 edges, 53 by ``make check-groute-overflow``
     - 16 edges
   * - coverage, lines and branches; mutants, all and control
     - 90%; 85%, 70%
     - 99.68%, 99.24%; 96.7%, 85%
     - 99.68%, 99.46%; 96.7%, 80%

The table below is release 1.8's. Release 1.8 signs gansu_fec_lp2 off again with ``--record`` on the same
layout at the block's 0.5% IR share (run record One-lane grid over the tile
channel), and the figures below repeat. Release 1.7 added gansu_fec_lp2 and
rebuilt the two-lane ECO with its new nets numbered after the base's. Their figures come from their whole sign-off
runs with ``--record`` before the release run (layout run 4 of the run record
One-lane memory clock gating hand-off, and the run record ECO 2 on both
hand-offs), with the project's clock tree report on each layout; the release
run repeats them. gansu_fec_lanes2_lp2's are release 1.6's, which its
rebuild repeats, and gansu_fec_eco2's column is release 1.6's.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - gansu_fec_lp2
     - gansu_fec_lanes2_lp2_eco2
     - gansu_fec_eco2 (release 1.6)
   * - core_clk, setup at ss_100C_1v60, func
     - 12.5 ns, 0.4 ns uncertainty, 5% OCV
     - +1.774 ns (0.5 ns asked)
     - +0.954 ns (0.5 ns asked)
     - +1.769 ns
   * - scan shift (both clocks 50 ns), setup at ss
     - 50 ns
     - +3.830 ns
     - +4.122 ns
     - +3.659 ns
   * - hold, ff_n40C_1v95, both modes
     - 0.05 ns uncertainty
     - +0.115 ns
     - +0.100 ns
     - +0.107 ns
   * - power, workload run
     - 75 mW (one lane), 90 mW (two lanes)
     - 63.71 mW
     - 80.83 mW
     - 102.19 mW
   * - static IR drop, VDD
     - 0.5% from release 1.8 (3% before)
     - 0.270%
     - 0.349%
     - 0.280%
   * - synthesized cells; cells placed
     - 76,000 ceiling
     - 42,564; 55,006 with 544 spares
     - 62,889; 79,990
     - 44,049; 56,420
   * - core_clk skew at ss, tt, ff (clock tree report)
     - 250 ps at ss
     - 207, 137, 114 ps
     - the base's tree, 226, 127, 95 ps
     - 262, 145, 107 ps (gansu_fec_eco1's tree)
   * - clock slew at registers, tt
     - 150 ps
     - 126 ps
     - 135 ps
     - 128 ps
   * - ECO goals: cells added, removed, moved, resized; nets rerouted
     -
     -
     - 0, 0, 0, 0 (all at most 0), base layers unchanged; 48
     - 26 (at most 26), 0, 0, 0; 64
   * - global-route overflow after repair
     - release 1.1's 58 edges (one lane), release 1.5's 23 (two lanes)
     - 60 edges (64 tracks), 63 by ``make check-groute-overflow``, missed
     - the base's, 23 edges
     - gansu_fec_eco1's, release 1.1's 58 edges
   * - coverage, lines and branches; mutants, all and control
     - 90%; 85%, 70%
     - 100%, 99.77%; 93.3%, 80%
     - 100%, 100%; 93.3%, 80%
     - 100%, 99.65%; 93.3%, 80%

The table below is release 1.6's. Release 1.6 rebuilt the memory clock
gating revision with spare cells and added the two ECO 2 configurations. Their figures come from their whole
sign-off runs with ``--record`` before the release run (spare run 5 of the
run record Spare cells, and the run record ECO 2 on both hand-offs), with the
project's clock tree report on the base; the release run repeats them.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - gansu_fec_lanes2_lp2 (spare-cell base)
     - gansu_fec_eco2
     - gansu_fec_lanes2_lp2_eco2
   * - core_clk, setup at ss_100C_1v60, func
     - 12.5 ns, 0.4 ns uncertainty, 5% OCV
     - +0.954 ns (0.5 ns asked)
     - +1.769 ns
     - +0.954 ns (0.5 ns asked)
   * - scan shift (both clocks 50 ns), setup at ss
     - 50 ns
     - +4.121 ns
     - +3.659 ns
     - +4.122 ns
   * - hold, ff_n40C_1v95, both modes
     - 0.05 ns uncertainty
     - +0.100 ns
     - +0.107 ns
     - +0.100 ns
   * - power, workload run
     - 90 mW (two lanes)
     - 80.83 mW
     - 102.19 mW
     - 80.83 mW
   * - static IR drop, VDD
     - 3%
     - 0.349%
     - 0.280%
     - 0.349%
   * - synthesized cells; cells placed
     - 76,000 ceiling
     - 62,685; 79,990 with 816 spares
     - 44,049; 56,420
     - 62,889; 79,990
   * - core_clk skew at ss, tt, ff (clock tree report)
     - 250 ps at ss
     - 226, 127, 95 ps
     - 262 ps at ss (gansu_fec_eco1's tree)
     - the base's tree, core_clk unchanged
   * - clock slew at registers, tt
     - 150 ps
     - 135 ps
     - 128 ps
     - 135 ps
   * - ECO goals: cells added, removed, moved, resized; nets rerouted
     - 
     - 
     - 26 (at most 26), 0, 0, 0; 64
     - 0, 0, 0, 0 (all at most 0), base layers unchanged; 48
   * - global-route overflow after repair
     - release 1.5's 23 edges at most
     - 23 edges (23 tracks)
     - gansu_fec_eco1's
     - the base's
   * - coverage, lines and branches; mutants, all and control
     - 90%; 85%, 70%
     - 100%, 100%; 93.3%, 80%
     - 100%, 99.65%; 93.3%, 80%
     - 100%, 100%; 93.3%, 80%

The table below is release 1.5's. Its gansu_fec_lanes2_lp2 column is that
release's layout of the revision, without spare cells, and the columns of
gansu_fec_lanes2_eco1 and gansu_fec_lanes2_lp, which release 1.6 retired,
are built by release 1.5's commit.

Each column names the whole sign-off run with ``--record`` that made its
figures. The release 1.1 layouts were recorded by layout run 8 and two-lane
layout run 1 (commit 2734084), and the ECO layouts on the rebuild of commit
390a578 (run record ECO 1 on both grades), whose 99 figures the release 1.2
run of commit 9a03a45 repeated exactly. The low-power layout was recorded by
its layout run 8 (run record Low-power layout) and the memory clock gating
revision by memory gating layout run 8 of release 1.5 (run record Memory
clock gating hand-off), each with the project's clock tree report on the
same layout. Each release run repeats the 18 figures that
``runs/signoff.csv`` keeps for every configuration, to the digits kept there
(release records).
A cell that quotes another run names it. Figures that involve the SRAMs rest
on their typical-only timing views and the limits' 4 mW a macro, and are
estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - gansu_fec
     - gansu_fec_lanes2
     - gansu_fec_eco1
     - gansu_fec_lanes2_eco1
     - gansu_fec_lanes2_lp
     - gansu_fec_lanes2_lp2
   * - recorded by
     -
     - layout run 8, release 1.1
     - two-lane layout run 1, release 1.1
     - ECO 1 on layout run 8, commit 390a578, release 1.2
     - ECO 1 on two-lane layout run 1, commit 390a578, release 1.2
     - low-power layout run 8, release 1.3
     - memory gating layout run 8, release 1.5
   * - core_clk, setup at ss_100C_1v60, func
     - 12.5 ns, 0.4 ns uncertainty, 5% OCV
     - +1.769 ns
     - +1.322 ns
     - +1.769 ns
     - +1.322 ns
     - +1.052 ns (0.5 ns asked)
     - +1.432 ns (0.5 ns asked)
   * - scan shift (both clocks 50 ns), setup at ss
     - 50 ns
     - +3.787 ns
     - +4.560 ns
     - +3.786 ns
     - +4.560 ns
     - +4.517 ns
     - +4.130 ns
   * - hold, fast corner ff_n40C_1v95, both modes
     - 0.05 ns uncertainty
     - +0.107 ns
     - +0.097 ns
     - +0.107 ns
     - +0.097 ns
     - +0.096 ns
     - +0.044 ns
   * - apb_clk
     - 40 ns, 1.0 ns uncertainty
     - met (in the slacks above)
     - met
     - met
     - met
     - met
     - met
   * - AXI, APB and irq_done port budgets
     - 5.0, 18 and 22 ns
     - sdc and slack checks pass; irq_done 12.270 ns to spare at ss by the ECO stage's timing (from u_regs.busy)
     - sdc and slack checks pass; irq_done 13.568 ns to spare likewise
     - sdc and slack checks pass; irq_done 13.901 ns to spare at ss by the ECO stage's timing
     - sdc and slack checks pass; irq_done 14.297 ns to spare likewise
     - sdc and slack checks pass
     - sdc and slack checks pass
   * - irq_done's driver
     - a flip-flop through buffers only (specification, section ECO 1)
     - not applicable (before ECO 1)
     - not applicable (before ECO 1)
     - u_regs.irq_q through 5 buffers (``make check-irq-driver``)
     - likewise
     - u_regs.irq_q through 3 buffers (``make check-irq-driver``)
     - u_regs.irq_q through 4 buffers (``make check-irq-driver``)
   * - ECO: start cells moved, cells added and removed
     - 0; the change and its repair only
     - not applicable
     - not applicable
     - 0; 4 added (flip-flop, gate, two buffers), 3 removed; 18 nets rerouted
     - 0; 4 added, 3 removed; 15 nets rerouted
     - not applicable (a layout of its own)
     - not applicable (a layout of its own)
   * - tile read, registered address to syndrome input
     - 4 cycles, checked cycle for cycle
     - exactly 4: RTL assertion in every bench run, and the bench-side check in ``make bench-tile`` on the listed runs
     - exactly 4, likewise at two lanes
     - exactly 4, likewise
     - exactly 4, likewise
     - exactly 4, likewise
     - exactly 4, likewise
   * - row throughput, row_cycles x LANES
     - 512 (512, 256 or 171 cycles a row)
     - 512 (512.00 cycles a row)
     - 512 (256.00 cycles a row)
     - 512 (512.00 cycles a row)
     - 512 (256.00 cycles a row)
     - 512 (256.00 cycles a row)
     - 512 (256.00 cycles a row)
   * - bench frame, workload run (core_clk cycles)
     -
     - 133,530
     - 68,250
     - 133,536
     - 68,256
     - 68,256
     - 68,256
   * - 1024-row frame at two lanes
     - 3.5 ms
     - not applicable (about 6.6 ms at one lane)
     - 3.311 ms, projected by sign-off's goal from the workload run
     - not applicable (about 6.6 ms at one lane)
     - 3.311 ms, likewise
     - 3.311 ms
     - 3.311 ms
   * - standard cells (synthesized)
     - 38,000 estimated; 76,000 ceiling
     - 43,737
     - 63,654
     - 43,904 from the patched RTL; the layout is release 1.1's with 4 cells added and 3 removed
     - 63,511 from the patched RTL; likewise
     - 62,568 from the patched RTL, 156 clock gates inferred
     - 62,685 from the patched RTL, 180 clock gates inferred
   * - cell area without fill, taps and macros
     -
     - 622,663 um2
     - 892,366 um2
     - 622,703 um2
     - 892,407 um2
     - 876,912 um2
     - 887,115 um2
   * - utilization after macros and halos
     - 45% at the start
     - 45.3% synthesized, 54.4% placed
     - 44.8% synthesized, 53.9% placed
     - 45.3% synthesized, 54.4% placed (release 1.1's layout)
     - 44.8% synthesized, 53.9% placed (likewise)
     - 43.9% synthesized, 60.6% placed
     - 60.8% placed
   * - outline
     - L, about 1.2:1, 35% x 40% notch, by the 45% rule
     - 2,145.44 x 1,785.74 um (die area goal 3,827,400 to 3,835,000 um2 met)
     - 2,294.48 x 1,916.30 um (die area goal 4,382,000 to 4,401,300 um2 met, a goal since release 1.2)
     - 2,145.44 x 1,785.74 um (die area goal 3,827,400 to 3,835,000 um2 met)
     - 2,294.48 x 1,916.30 um (die area goal 4,382,000 to 4,401,300 um2 met)
     - the two-lane grade's (frozen check on ports, pins, pin order and outline)
     - the two-lane grade's (frozen check on ports, pins, pin order and outline)
   * - die and core area
     -
     - 3.8312 and 2.86585 mm2
     - 4.39691 and 4.34671 mm2
     - 3.8312 and 2.86585 mm2
     - 4.39691 and 4.34671 mm2
     - 4.39691 and 4.34671 mm2
     - 4.39691 and 4.34671 mm2
   * - wire length
     -
     - 2,768.26 mm
     - 3,600.7 mm
     - 2,768.52 mm
     - 3,601.22 mm
     - 3,564.56 mm
     - 3,640.4 mm
   * - timed and excepted endpoints
     -
     - 65,034 and 12,191
     - 92,126 and 13,119
     - 65,041 and 12,196
     - 92,133 and 13,124
     - 93,353 and 12,678
     - 93,679 and 12,690
   * - exceptions, their max delays, period
     -
     - 16, 77.5 ns, 12.5 ns
     - 16, 77.5 ns, 12.5 ns
     - 16, 77.5 ns, 12.5 ns
     - 16, 77.5 ns, 12.5 ns
     - 16, 77.5 ns, 12.5 ns
     - 16, 77.5 ns, 12.5 ns
   * - core_clk insertion delay, ss and ff
     - none (the top balances to it)
     - 3.61 to 3.88 ns, 1.32 to 1.43 ns
     - 3.53 to 3.87 ns, 1.30 to 1.44 ns
     - 3.61 to 3.88 ns, 1.32 to 1.43 ns (release 1.1's tree, which the ECO does not touch)
     - 3.53 to 3.87 ns, 1.30 to 1.44 ns (likewise)
     - 3.59 to 4.04 ns, 1.29 to 1.45 ns (its own tree)
     - 3.48 to 3.71 ns, 1.25 to 1.40 ns (its own tree)
   * - core_clk skew at ss after routing (clock tree report)
     - 250 ps
     - 262 ps
     - 337 ps
     - 262 ps (release 1.1's tree)
     - 337 ps (likewise)
     - 446 ps, missed (listed in ``tb/pending``)
     - 231 ps
   * - clock tree cells
     - the kit's clock buffers and inverters
     - 890, none general-purpose
     - 1,106, none general-purpose
     - 890, none general-purpose; the new flip-flop hangs on an apb_clk leaf
     - 1,106, none general-purpose; likewise
     - 1,235 buffers and inverters and 474 clock gates (156 inferred and 38 of the RTL, with the tree's copies), none general-purpose
     - 1,948 buffers and inverters and 564 clock gates (180 inferred and 47 of the RTL, nine of them memory gates, with the tree's copies), none general-purpose
   * - static IR drop, each rail
     - 3% (0.5% claimed by the block)
     - 0.280% (5.04 mV)
     - 0.351% (6.32 mV)
     - 0.280% (5.04 mV)
     - 0.351% (6.32 mV)
     - 0.348% (6.26 mV)
     - 0.343% (6.18 mV)
   * - power, workload run
     - 110 mW for the low-power grade, 90 mW for the memory clock gating revision, none for the others
     - 102.2 mW, 63.7 mW of it the SRAMs
     - 120.4 mW, 63.7 mW of it the SRAMs
     - 102.2 mW, 63.7 mW of it the SRAMs
     - 120.4 mW, 63.7 mW of it the SRAMs
     - 109.6 mW, 63.7 mW of it the SRAMs
     - 82.4 mW (goal 90 mW), 37.7 mW of it the SRAMs
   * - routing layers
     - signals met1 to met4, grid met4 and met5
     - routing check passes
     - routing check passes
     - routing check passes
     - routing check passes
     - routing check passes
     - routing check passes
   * - DRC, LVS, antennas
     - clean
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
     - 0 markers, clean, 0 violations
   * - clock slew at register pins (typical)
     - 150 ps
     - 128 ps
     - 134 ps
     - 128 ps
     - 134 ps
     - 136 ps
     - 136 ps
   * - coverage, lines and branches
     - 90%
     - 100% and 99.65%
     - 100% and 99.88%
     - 100% and 99.65%
     - 100% and 99.88%
     - 100% and 99.88%
     - 100% and 100%
   * - mutants caught, all and control
     - 85% and 70%
     - 90% and 80%
     - 90% and 75% with release 1.1's bench, 90% and 80% with release 1.2's
     - 90% and 85%
     - 90% and 80%
     - 90% and 80%
     - 93% and 80%
   * - reset nets that switching neighbours could flip
     - none (release 1.0 review)
     - none on the routed layout (``make reset_noise``)
     - none on the routed layout
     - none on the routed layout
     - none on the routed layout
     - none on the routed layout
     - none on the routed layout

``runs/signoff.csv`` keeps more digits of the setup and hold slacks, power,
areas and wire length than the table shows.

Hand-off views
--------------

``make views`` writes the views to the configuration's folder, and ``make
check-views`` checks them against its routed layout. For an ECO or low-power
configuration it also checks that every LEF pin's name, layer and shape
equals those of the grade that the configuration stands for (integration
notes, sections Hand-off views, Two-lane grade, Memory clock gating
revision, ECO 2 hand-offs and One-lane memory clock gating hand-off).

.. list-table::
   :header-rows: 1

   * - configuration
     - views folder
   * - gansu_fec
     - ``build/views``
   * - gansu_fec_lanes2
     - ``build/lanes2/views``
   * - gansu_fec_lp2
     - ``build/lp2/views``
   * - gansu_fec_lanes2_lp2
     - ``build/lanes2_lp2/views``
   * - gansu_fec_lanes2_lp2_eco2
     - ``build/lanes2_lp2_eco2/views``

.. list-table::
   :header-rows: 1

   * - view
     - checked by
   * - GDS (pins on datatypes 16 and 20)
     - sign-off's DRC and LVS; pin shapes compared with the LEF
   * - LEF abstract (the L obstructed on li1 to met4, met5 outside the supply straps, notch open)
     - read back by the router and by KLayout; every pin's name, layer and shape equal to the GDS
   * - Liberty for ss, tt and ff (func mode)
     - every port's setup, hold, clock-to-output, the clock pins' latency and load against flat timing of the routed block, at all three corners
   * - stand-alone SDC for func and shift
     - read with the netlist and libraries alone; every port constrained as by the original constraints
   * - netlist with the SRAMs and the stitched chains, SPEF per corner
     - sign-off's LVS and parasitics checks
   * - scan chain description
     - every link of the eight chains checked on the delivered netlist
   * - memory-release set-up script
     - ``make test-memory-release`` against the installed kit

Checks of each configuration
----------------------------

``make ci`` runs the following for gansu_fec: the memory-release test, the
reference model's self-test, the check that the committed test cases are
current, sign-off's lock, design, bench, coverage and mutant checks, the
listed bench runs with the tile checks bound in and the long bench runs,
synthesis with its equivalence proof, the layout through placement with the
floorplan, placement and equivalence gates, and the early checks on the
placed design. For gansu_fec_lanes2 it runs sign-off's lock, design and
bench checks, the listed bench runs with the tile checks bound in, synthesis
with its equivalence proof, and the same flow through placement with its
gates, equivalence proof and early checks. For gansu_fec_lanes2_lp2_eco2 it
runs sign-off's lock, design and bench checks on the patched RTL and bench.
For gansu_fec_lp2 and gansu_fec_lanes2_lp2 it runs the same checks and their
synthesis with inferred clock gates, with the equivalence proof and its
failing copy (``make equiv-gated``). A step whose name stands in
``tb/pending`` is a known miss.

Everything else runs only in ``make signoff``. For gansu_fec_lanes2 that is
sign-off's coverage and mutant checks and the long bench runs. For the ECO
and the revisions it is everything past the bench and their synthesis: the
revisions' memory gate checks (about four minutes each in both simulators),
ECO 2's failing bench runs (about four minutes each) and the ECO 2 stage's
failing runs (a mapping with a wrong term, about five minutes), which would
take CI past its 20-minute aim.
For all five it is the layout past placement, every check that
reads it, the views and the whole sign-off run. There a failing project
check counts as a known miss only where ``tb/pending`` lists it as
CHECK:GRADE.

The targets below serve particular configurations. Each takes ``GRADE``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``equiv-final``, ``check-irq-driver``
     - an ECO or low-power layout's netlist against the patched RTL, and irq_done's driver
   * - ``equiv-gated``
     - the low-power netlist's proof and its failing copy
   * - ``clock-tree-report``, ``check-clock-skew``
     - the clock tree figures at every corner, and the specification's skew bound, on every configuration (the release 1.1 trees miss it, listed in ``tb/pending``)
   * - ``eco2_bad``, ``bench-eco2-bad``
     - ECO 2's mapping on a wrong term and the splice on an unrouted net, which must fail (the ECO), and ECO 2's bench checks seen failing (the ECO and gansu_fec_lp2)
   * - ``scan-capture``, ``scan-capture-bad``
     - load, capture and unload through clock gates, and its failing copies
   * - ``bench-memory-gates``, ``memory-gate-checks-bad``
     - the memory gate checks in the listed runs, and their failing copies
   * - ``check-memory-paths``
     - the revisions' paths into and out of the memory gates
   * - ``check-placed-bad``
     - the placed-design check on a copy of a revision's placement with its macros on the tree's clock and six spare groups broken
   * - ``readme-picture``, ``readme-spares-picture``
     - a layout's picture for the documents, and a revision's picture with each spare group ringed
   * - ``check-groute-overflow``
     - the gcell edges over capacity after the global route's repair against the specification's bound (gansu_fec_lp2 and the two-lane revision and its ECO), with its failing copies
   * - ``overflow-map``
     - those gcells drawn on the layout with the met4 straps and density boxes

On gansu_fec_lp2 and gansu_fec_lanes2_lp2 the project's checks cover scan shift and the scan
capture through an inferred, an RTL, a bank's and the flag macro's gate, four-state
simulation, clock slew, the floorplan and placed-design gates with the
memory gates' distances, port 1's tie and the spare groups (also on the
final database), the memory paths, the memory gate
checks in every listed run with their failing copies, the bench-side tile
checks and the long runs, the feed points, the reset noise check, the
two-step equivalence proof, the irq_done driver, the clock tree report with
the 250 ps skew bound, and the floorplan stage's reset bypass check with its
failing netlist (``make reset_bypass_bad``).

Open items
----------

These are the open items and estimates of the ECO 4 hand-offs and the frozen
grades. ``tb/pending`` lists the known misses, each with its reason.

- The frozen grades keep release 1.1's trees: gansu_fec 262 ps of core_clk
  skew at ss against the specification's 250 ps, gansu_fec_lanes2 334 ps;
  each is a listed miss of ``check-clock-skew``. Sign-off's own skew check
  between port registers passes on both. Both hand-offs meet the bound
  (232 and 233 ps).
- gansu_fec_lp2's global route ends 49 edges over its adjusted capacity
  after repair by the router's summary, 53 at ``make
  check-groute-overflow``'s larger reading, within the bound of release
  1.1's 58, on placer seed 7. Its settings give a median of 73 over seeds 1
  to 15 on the ECO 4 netlist (78 by the check), so the bound holds on the
  chosen draw alone (run records One-lane via stacks on the met3 tracks and
  One-lane channel box over the junction). Detailed routing ends with no
  marker.
- Sign-off's crossings check does not judge reset-domain crossings. Its
  rows for both hand-offs are pending with a 'tool:' reason, and ``make
  check-reset-crossings`` stands in: it passes on both hand-offs and fails on
  the frozen grades, whose RTL keeps the crossings that ECO 3 mends (listed).

All configurations
~~~~~~~~~~~~~~~~~~

- The global router ends with gcell edges over its adjusted capacity by one
  track each: 58 on gansu_fec, 23 on gansu_fec_lanes2 and 60 on
  gansu_fec_lp2. They lie in the tile channel, in every eighth column of the
  router's gcells, which the met4 straps only nearly follow (taking the
  straps' via stacks out changes neither the router's capacity nor the
  edges), and there is no real shortage of tracks. On gansu_fec_lanes2_lp2 there are 23 edges over by 23 tracks
  after repair on the spare-cell base (24 in release 1.5), in the channel, where release 1.4's layout had 154 over by
  183 tracks in and above the gap between banks 1 and 2, because global
  placement had put the tile's shared logic over that gap (run record
  Memory clock gating hand-off). Detailed routing reaches no
  marker on any of them. At two lanes three well-founded changes (four banks
  in the north row, the routability aim, the row under the notch) took the
  overflow from 560 tracks to between 9 and 23. On the low-power layout a
  lower routability aim and a lower density made it worse (run record
  Low-power layout).
- Timing through the SRAMs, power and IR drop rest on the SRAMs'
  typical-only views and the limits' 4 mW a macro. The notch treatment of
  the LEF was not tried in a real top.
- ``tb/pending`` lists six one-lane mutants argued invisible at the ports,
  and mutant 101 of the tile's write-back hazard, which the bench-side
  service check catches on a patched copy of the RTL while sign-off's mutant
  check still counts it. At two lanes it also lists the mutant of lane 1's
  row timer (bit 5 inverted), argued invisible at the ports: it moves lane
  1's stage 2 by 32 cycles inside its window, which no port shows.
- The bench-side tile checks (read latency and write-back service) run in
  ``make bench-tile`` and CI, not inside sign-off's bench, gate and mutant
  runs, because sign-off's bench may not reach inside the design.

ECO and low-power configurations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An ECO layout's netlist is proved equal to the patched RTL in two steps,
  the patched RTL's synthesis against the RTL and then the netlist against
  that synthesis, because the equivalence checker reaches no verdict on the
  routed netlist against the RTL directly. On a failing copy the second step
  ends with no answer rather than "not equivalent" (Tools, section Notes).
- The metastable case of the old irq_done decode cannot be simulated. ECO 1
  removes it by reading flip-flops only, which the equivalence proofs show.
- The revision holds its lanes in the north arm by a region through
  placement.
- A copy of the low-power netlist with one clock gate held open or shut
  ends with no verdict against the RTL, not a counterexample. Against the
  netlist itself it differs at that gate alone (Tools, section Clock
  gating).

gansu_fec_lanes2_lp2
~~~~~~~~~~~~~~~~~~~~

- The spare cells change the tree that the builder makes even where no sink
  moves, so the base's skew (226 ps at ss) is one draw of four trial
  placements, and its core_clk insertion is 0.66 ns later than release
  1.5's (run record Spare cells).
- No placement setting holds the tile's shared logic west of the gap between
  banks 1 and 2 on every netlist, so a later netlist can bring back release
  1.4's overflow.
- It meets its 90 mW goal with 80.8 mW. The saving on the SRAMs' clock pins
  rests on the kit's typical Liberty, which charges an edge whether or not
  the macro is selected, so much of it is a saving in the model
  (specification, section Memory clock gating revision).
- The scan capture simulation covers one gate of each kind (an inferred
  gate, an RTL gate, bank 0's memory gate and the flag macro's gate), and
  sign-off's mutant check drew no mutant of a memory gate's enable. The
  memory gate checks catch a gate held open on a broken copy. The second and
  third flag words are put into the macro by the testbench, so only the first
  passes through the flag macro's write port.
- The timing views hold the slews behind case analysis at the model
  writer's own sampled point, and constants from tie cells are not freed by
  lifting case analysis (run record Memory clock gating hand-off).

gansu_fec_lp2
~~~~~~~~~~~~~

- Its placement settings (density limits over the channel and the north
  arm's junction, the placer's seed 3) were judged over fifteen draws of the
  seed; a later netlist may land anywhere in that spread (60 to 130 edges).
  Release 1.8's trials of other met4 patterns and settings are in the run
  record One-lane grid over the tile channel.
- It meets its 75 mW goal with 63.7 mW, on the same typical Liberty as the
  two-lane revision, whose charge of every clock edge makes much of the
  SRAMs' saving a saving in the model.
- The ECO stage runs one repair round on a clean layout for the router's
  noise check, which follows the nets' numbering (run record ECO 2 on both
  hand-offs).

ECO 2 configurations
~~~~~~~~~~~~~~~~~~~~

- The used spare flops keep their spare names in the two-lane hand-off's
  netlist; the project's proof renames them in its own copy, and sign-off's
  equivalence check paired them unaided.
- On the two-lane hand-off psel's copy reaches the change over 286 um with
  no spare buffer within reach; the net is within the slew limit in
  sign-off, with no margin recorded for it.
- Of 31 hand-made mutants of the new logic (``make eco2-mutants``), three
  survive the bench on both ECO 2 configurations: two differ only in APB
  sequences that the protocol forbids, and one is equivalent, since the block
  holds apb_pready low through its own APB reset (run record ECO 2 on both
  hand-offs).
- The mapping's own comparison with the patched synthesis is by simulation
  (exact for cones of at most 22 cut points); the proof is the equivalence
  checker's.
