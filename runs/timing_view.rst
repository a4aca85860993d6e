Timing view hold figure run record
==================================

The view check (``make check-timing-views``) holds every figure of each
hand-off's Liberty views within 0.05 ns of flat static timing of the routed
netlist with its SPEF. On gansu_fec_lp2's ECO 3 layout the ss view asked
2.1223 ns of hold at m_axi_arready against core_clk (data rising), where flat
timing asks 2.0664 ns, so the check failed by 6 ps. Every other figure was
within tolerance, and release 1.8's views of the earlier layout passed.

Cause
-----

The view's figure is its table value at zero slew on both axes, which is
where the check reads it, since neither side has a driving cell or a clock
slew at the ports. Clock latency, reconvergence pessimism (none on a path
from a port), derates and the case analysis slews were the same on both
sides: the view written without the case analysis slews has the same figure.
The figure came from another early path. With the view's own session and
constraints, the router's timer finds the worst rising path into
u_mover.arq_rd, with a slack of -2.1723 ns, which less the 0.05 ns of
uncertainty is the view's 2.1223 ns. sta gives that path 2.0633 ns and finds
u_mover.m_axi_arlen[0] worst at 2.0664 ns. The data stages of the two
reports agree to 0.1 ps and the clock paths to 1 ps, except at one cell:

.. code-block:: none

   router's timer   1    0.0025    0.1002    0.1223    1.0269 v u_mover._3340_/Y (sky130_fd_sc_hd__a221oi_1)
   sta              1    0.0025    0.1002    0.1804    1.0850 v u_mover._3340_/Y (sky130_fd_sc_hd__a221oi_1)

``report_dcalc -min`` from B1 to Y gives the same table value in both
(0.1898 and 0.1899 ns at 0.198 ns input slew). The router's timer then
takes 61 ps off it, because A1 of that gate is B1 through an inverter
(u_mover._2095_), and by default it times the inputs of a gate that carry
one signal as switching together (tools README, section Notes). sta times
each input on its own. Here A1 falls as B1 rises, which turns on a pull-up
transistor and cannot speed the falling output, so the flat figure is the
right one and the view was pessimistic. The same setting had put 30 ps onto
apb_paddr[2]'s hold figure at ss.

Fix
---

``flow/timing_view.tcl`` now sources the router's own timer settings for
the views (``VIEW_TIMER_SETTINGS``, set in the Makefile), which time each
input on its own. The setting does not depend on the layout. The check, its
tolerances and the view SDC are unchanged.

Results
-------

Both hand-offs' layouts, netlists and SPEF files were those of the ECO 3
hand-offs' build. Only the Liberty views and the model side of the check were
rebuilt. The table gives the largest hold difference in size (model less
flat, ns) of the 254 at each corner, where m_axi_arready's rising figure was the largest
at one lane and apb_paddr[4]'s at two lanes.

.. list-table::
   :header-rows: 1

   * - corner
     - gansu_fec_lp2 before
     - after
     - gansu_fec_lanes2_lp2 before
     - after
   * - ss_100C_1v60
     - +0.0559 (FAIL)
     - +0.0022
     - +0.0299
     - +0.0011
   * - tt_025C_1v80
     - +0.0313
     - +0.0006
     - +0.0151
     - -0.0007
   * - ff_n40C_1v95
     - +0.0144
     - -0.0003
     - +0.0088
     - -0.0003

m_axi_arready's rising hold figure at one lane is now 2.0673 ns at ss
(flat 2.0664), 1.2062 at tt (1.2058) and 0.8282 at ff (0.8281). Between 157
and 194 hold figures changed at each corner, and two to four setup figures
(m_axi_rvalid's, and at two lanes also apb_paddr[3], apb_paddr[4] or
m_axi_rdata[21]) by at most 2 ps. The clock-to-output figures, latencies and
pin loads did not change.

The one-lane check at ss before and after, and the rest of its run after:

.. code-block:: none

   check_timing_view: ss_100C_1v60: hold                  254 compared, worst difference +0.0559, mean +0.0022, 1 beyond, 0 missing, 0 not compared
   check_timing_view: ss_100C_1v60: FAIL, 1 figures missing or beyond tolerance

   check_timing_view: ss_100C_1v60: hold                  254 compared, worst difference +0.0022, mean +0.0008, 0 beyond, 0 missing, 0 not compared
   check_timing_view: ss_100C_1v60: PASS
   check_timing_view: tt_025C_1v80: PASS
   check_timing_view: ff_n40C_1v95: PASS
   check_timing_view: fast-model-on-slow: FAIL, 1261 figures missing or beyond tolerance

The broken input, the fast model against slow flat timing, still fails
(1,261 figures at one lane, 1,256 at two), and ``make check-timing-views``
passes on both hand-offs.

Not checked
-----------

Only ``check-timing-views`` was run. The other view checks, sign-off and the
frozen grades' views were not run again with the new views. The layout
stages still time joint inputs, which shortens their early arcs and was not
measured.
