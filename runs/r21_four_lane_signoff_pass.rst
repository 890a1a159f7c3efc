r21: four-lane base and revision signed off whole (run 25, make signoff)
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit af35019, with the build folder of runs 24
and 25 kept. Every flow stage's inputs had the content that they had in run 25, so synthesis, the floorplan,
placement, the clock trees, both routings and the ECO round were not run again, and the layouts that were signed off
are run 25's (record r19). The route check, the views' extraction rules and the GDS streams of both revisions were
made again, since make judges those by date; the streams hold the same layout. This is therefore not the record run
from an empty build folder that release 2.0 asks for: that run, which rebuilds the four-lane block from its RTL, is
still to come.

In the clone no lock folder stands beside the checkout, so sign-off's lock check was not applicable there, as in CI.
A run of the same configuration started in the working checkout had passed the lock check (2 of 2) before it was
stopped after a few minutes to start this one.

Base, 125 MHz
-------------

``signoff run signoff/a818_xcvr4.toml --record`` in ``make signoff``:

::

  SIGNOFF PASS a818_xcvr4: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  bench        15 of 15 items passed, 186 s
  PASS  slack        42 of 42 items passed, 1700 s
  PASS  gatesim      20 of 20 items passed, 4364 s
  PASS  mutants      2 of 2 items passed, 4181 s
  PASS  ir           2 of 2 items passed, 6448 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared

The run took 1 h 48 min 15 s. Memory in use on the machine peaked at 41.4 GB of 47, sampled every 20 s with nothing
else running, between 25 and 50 minutes into the run (constraints, clocks, LVS, gate-level simulation and mutants);
from the power check on it stayed near 17 GB. Its largest process held 18.4 GB. The 18 figures that it wrote to
``runs/signoff.csv`` are those that run 25's first record run wrote, so the file did not change.

.. list-table:: Checks of the base in the order they ended, with the time since the run began (s)
   :header-rows: 1

   * - checks
     - ended at
   * - design, size, placement, bench, structure
     - 4 to 254
   * - grid, antenna, macros, coverage, equiv, crossings
     - 425 to 838
   * - parasitics, electrical, corners, slack
     - 1,672 to 1,700
   * - exceptions, clocks, constrained, sdc
     - 3,300 to 3,307
   * - lvs, routing, mutants, drc, gatesim
     - 4,020 to 4,364
   * - power, rtl, ir
     - 4,834, 5,190 and 6,448

Its figures are run 25's (record r20): setup slack +0.135 ns (lane 1 TX framer ``out_data[31]``), hold slack
+0.057 ns, workload power 279.40 mW, IR drop 0.091%, 185,190 placed cells with 3,453,487 um2 at 83.2%, mutants 26 of
30 and 16 of 20 in control logic, 98.8% of lines and 97.0% of branches covered.

Project checks on the base
--------------------------

``make signoff`` then ran ``make checks equivalence area-breakdown power-groups`` on the base, and each passed:

::

  SCAN_SHIFT chains 16 flops 32700 length 2043..2044 PASS
  XCHECK PASS 1686 samples of the control outputs over 6000 ns after reset
  GDS_LAYERS a818_xcvr4 TopMetal2 0 TopVia2 0 TopMetal1 33546 PASS
  IDLE_RATIO 0.111 limit 0.15 PASS
  PASS slow: core_clk insertion delay 2.792 ns at spare_lane1_009_flop/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.198 ns of their mean arrival 2.567 ns (limit 0.30)
  PASS fast: core_clk insertion delay 1.287 ns at u_xcvr.u_lane[2].u_lane.u_rx.u_timing.v_active_start[3]$_DFFE_PP0P_/CLK (limit 3.00)
  PASS fast: pixel port registers within 0.092 ns of their mean arrival 1.155 ns (limit 0.30)
  Verdict: EQUIVALENT
  PASS 6_final: 1,750 hold cells (limit 3,000)

Reset isolation (tests ``resets`` and ``registers``) and the clock gates (tests ``idle``, ``counters`` and ``cuts``)
gave BENCH PASS. Power by group equals run 25's: clock trees 69.32 mW, registers 157.77, combinational logic 29.01,
SRAMs 23.30.

Revision, 130 MHz
-----------------

``signoff run signoff/a818_xcvr4_eco.toml --record`` followed in ``make signoff``, on run 25's ECO round (83 cells
changed, 0.04%, no flop added, counted again by ``make eco-changes``):

::

  SIGNOFF PASS a818_xcvr4_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 1489 s
  PASS  slack        42 of 42 items passed, 1556 s
  PASS  frozen       5 of 5 items passed, 2785 s
  PASS  gatesim      20 of 20 items passed, 4738 s
  PASS  ir           2 of 2 items passed, 7356 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared

The run took 2 h 3 min 20 s. Memory in use peaked at 44.5 GB of 47, between 60 and 80
minutes into the run (gate-level simulation, routing, LVS and DRC), with only its own idle power check beside it
until 60 minutes before that; its largest process held 21.3 GB. It wrote the revision's 19 figures to
``runs/signoff.csv`` for the first time: setup slack +0.225 ns at 7.692 ns, hold slack +0.057 ns, workload power
285.99 mW at 7.692 ns, IR drop 0.095%, 185,250 placed cells with 3,454,003 um2, and an ECO change share of 0.00047
(goal at most 0.03). Its mutants draw caught 26 of 30, and 15 of 20 in control logic (bar 14 of 20).

.. list-table:: Checks of the revision in the order they ended, with the time since the run began (s)
   :header-rows: 1

   * - checks
     - ended at
   * - design, size, placement, bench, structure
     - 3 to 272
   * - grid, antenna, macros, coverage, equiv, crossings
     - 438 to 928
   * - mutants, parasitics, electrical, corners, slack
     - 1,489 to 1,556
   * - frozen
     - 2,785
   * - exceptions, clocks, constrained, sdc
     - 3,164 to 3,192
   * - gatesim, routing, lvs, drc
     - 4,738 to 5,196
   * - power, rtl, ir
     - 5,386, 6,168 and 7,356

Project checks on the revision
------------------------------

The revision's idle power check at 7.692 ns was started by hand beside ``make signoff`` once the base's sign-off had
ended, since in make's order it would have come after the revision's sign-off; it passed with an idle ratio of 0.109
(limit 0.15), 24.87 mW of standard-cell power idle against 228.68 mW in the workload at 7.692 ns. ``make signoff``
was stopped once the revision's sign-off had ended, and the revision's scan shift, four-state reset, TopMetal2 and
clock report, and its equivalence, were started by hand when memory in use had fallen after the sign-off's peak:

::

  SCAN_SHIFT chains 16 flops 32700 length 2043..2044 PASS
  XCHECK PASS 1686 samples of the control outputs over 6000 ns after reset
  GDS_LAYERS a818_xcvr4 TopMetal2 0 TopVia2 0 TopMetal1 33546 PASS
  PASS slow: core_clk insertion delay 2.792 ns at spare_lane1_009_flop/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.198 ns of their mean arrival 2.567 ns (limit 0.30)
  PASS fast: core_clk insertion delay 1.287 ns at u_xcvr.u_lane[2].u_lane.u_rx.u_timing.v_active_start[3]$_DFFE_PP0P_/CLK (limit 3.00)
  PASS fast: pixel port registers within 0.092 ns of their mean arrival 1.155 ns (limit 0.30)
  Verdict: EQUIVALENT
  PASS 83 cells changed, 0.04% of the start, at most 3.00%
  PASS no flop or latch added

The revision's reset isolation and clock gates checks were not run again in this record: both run the bench on the
RTL, which is the base's, and passed above. ``make signoff``'s last parts, ``make eco-power-groups``, the hand-off
views, the worst-path tables and the three-lane rebuild with ``make release-compare``, did not run in this record;
run 25's views, worst-path tables and the three-lane comparison are those of records r19 and r20, on the same
layouts.
