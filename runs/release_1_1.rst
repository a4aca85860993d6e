One-lane grade, release 1.0 against release 1.1
================================================

Release 1.1 lays out the one-lane grade again on its frozen RTL and outline,
with three changes to the flow: clock trees of clock cells only (clock cells
run record), strong receivers and spaced wires for the reset and scan_mode
ports (reset network run record), and the floorplan and crossing checks
reading the built geometry. The fourth flow change of the release, the
rebuilt reset bypass, finds no gate to rebuild at one lane, and the one-lane
netlist is byte for byte release 1.0's. Layout run 7 is release 1.0's
layout (``make signoff`` on a clean checkout of ec462f2), and layout run 8
is release 1.1's, signed off with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - layout run 7
     - layout run 8
   * - setup slack, func, ss (ns)
     - +2.109
     - +1.769
   * - setup slack, shift, ss (ns)
     - +3.303
     - +3.787
   * - hold slack, ff (ns)
     - +0.111
     - +0.107
   * - clock skew, port skew (ps, sign-off)
     - 156, 81
     - 293, 198
   * - clock slew at register pins, typical (ps)
     - 124
     - 128
   * - core_clk insertion delay, ss and ff (ns, clock tree report)
     - 3.02 to 3.23, 1.08 to 1.20
     - 3.61 to 3.88, 1.32 to 1.43
   * - core_clk tree cells, of them general-purpose
     - 748, 267
     - 890, 0
   * - router warning on set or reset nets (placement, clock tree, global route)
     - 0.64 to 0.67 of the supply on core_rst_n
     - none; the check on the extracted routed layout passes
   * - global route overflow after repair (gcell edges)
     - 66
     - 58
   * - static IR drop, worst rail
     - 0.279% (5.03 mV)
     - 0.280% (5.04 mV)
   * - power, workload run (mW)
     - 101.8
     - 102.2
   * - cell area (um2)
     - 621,574
     - 622,663
   * - detailed routing markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

The setup slack fell by 0.34 ns. Its worst path runs from m_axi_awready into
the mover, where hold repair at the fast corner now uses a delay cell on the
port's input buffer, because the clock-cell tree reaches the port registers
later than run 7's did. The port skew rose to 198 ps against the 250 ps that
sign-off allows between port registers. The crossing counts of run 7 were
recounted by the corrected crossing check (floorplan run record, section
Crossings of the bank rows): 126 nets on the north row against the 124 that
the nominal notch gave, and 158 on the south row against 450, since the
south banks' pins on the channel edge no longer count as crossing.

Release 1.1 also signs off the two-lane grade, gansu_fec_lanes2, on
two-lane layout run 1 with ``--record`` (Sign-off run record, two-lane
grade). The record Configurations gives both grades' recorded figures.

Release run
-----------

``make signoff`` on a clean checkout of commit 2734084 rebuilt both grades and
ran the whole sign-off and every project check on each, in 63 minutes (a CI
run shared the machine for its first 12). Both recorded runs repeated within
the record's bounds. Lines of its log:

.. code-block:: none

   PASS  slack        45 of 45 items passed, 184 s
   PASS  ir           2 of 2 items passed, 566 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        45 of 45 items passed, 230 s
   PASS  ir           2 of 2 items passed, 712 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gansu_fec_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   lanes: PASS (3 runs, 12.5 ns a cycle)

