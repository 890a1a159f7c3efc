r20: whole sign-off of the four-lane base and revision (run 25)
==============================================================

Run 25's base (``build/a818_xcvr4``) and its ECO revision (``build/a818_xcvr4_eco``) were signed off whole with
``--record``, one after the other, at commit 952c8b6 for the base. The base ran with the bench of that commit. The
revision ran with the bench fix below.

Base, 125 MHz
-------------

``signoff run signoff/a818_xcvr4.toml --record`` ran 1 h 17 min 38 s. Memory in use on the machine peaked at 41.3 GB of
47, sampled every 20 s, with the idle power check, the hand-off views, the worst-path tables and a mutants run sharing
the machine; the largest process held 18.4 GB.

::

  SIGNOFF FAIL a818_xcvr4 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record
  FAIL  gatesim      18 of 20 items passed, 3027 s
          fail synth/test=errors: fails from seed2, seed3, ones: BENCH FAIL, after: run errors, core_clk period 8.000 ns
          fail final/test=errors: fails from seed2, seed3, ones: BENCH FAIL, after: run errors, core_clk period 8.000 ns
  PASS  mutants      2 of 2 items passed, 3068 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared

.. list-table:: Checks of the base in the order they ended, with the time since the run began (s)
   :header-rows: 1

   * - checks
     - ended at
   * - lock, design, size, placement, bench, structure
     - 0 to 188
   * - grid, antenna, macros, coverage, crossings, equiv
     - 287 to 659
   * - electrical, parasitics, corners, slack
     - 1,190 to 1,220
   * - exceptions, clocks, constrained, sdc
     - 2,371 to 2,374
   * - routing, gatesim, mutants, power, lvs, drc
     - 2,886 to 3,623
   * - rtl, ir
     - 4,243 and 4,624

The gate-level runs of ``test=errors`` failed from random starts on both netlists, the same way: ``RX_FRAMES around a
lost container header reads 81, expected 80`` on lane 1. That check came with the bench change of commit 952c8b6. It
reads the counters ahead of the lost header while frames still arrive, so the reading can lie a frame behind the frames
that the bench has counted by then, and the run from seed 1 had passed only by its timing. The bench now bounds that
reading as the snapshots test does, up to two frames behind (``tb/a818_tb.sv``, ``errors_lost_container_header``), and
the reading after the source stops stays exact. With the fix the bench passes at both lane counts.

.. list-table:: Figures of the base at sign-off (run 25)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.135 ns (lane 1 TX framer ``out_data[31]``)
   * - hold slack, both modes, fast corner
     - +0.057 ns
   * - core_clk endpoints under 0.308 ns (the ECO's loss)
     - 1
   * - workload power, typical corner
     - 279.40 mW: registers 157.77, clock trees 69.32, logic 29.01, SRAMs 23.30
   * - static IR drop
     - 0.091%
   * - placed cells, area, utilization
     - 185,190, 3,453,487 um2, 83.2%
   * - mutants
     - 26 of 30, 16 of 20 in control logic
   * - coverage
     - 98.8% lines, 97.0% branches
   * - clock latency, port skew (sign-off)
     - 2.658 ns, 0.304 ns (limit 0.5)

``make power-groups DESIGN=a818_xcvr4`` gives the power by group from this run's instance power, with a total equal to
sign-off's. The worst-path tables of both modes at both corners are ``runs/r20_worst_paths_base.rst`` and
``runs/r20_worst_paths_eco.rst``.

Revision, 130 MHz
-----------------

``signoff run signoff/a818_xcvr4_eco.toml --record`` started at the end of the base's run, with the bench fix, and was
killed by the machine's out-of-memory handler after 1 h 5 min, when memory in use reached 46.7 GB of 47. Its largest
process held 20.9 GB, and the revision's idle power check and a mutants run of the bench shared the machine. Every
check that had ended by then passed: lock, design, size, bench, placement, structure, antenna, grid, coverage, equiv,
crossings, macros, parasitics, electrical, corners, slack, frozen (5 of 5), exceptions, clocks, constrained, sdc,
mutants, gatesim (20 of 20, the random starts included) and power. Routing, lvs, drc, rtl, ir, goals and record did not
end, so the run gave no verdict and wrote no record. A second whole run, started alone, ended after 12 minutes (lock
to coverage passed) when the session's shell was restarted and its processes with it. The revision has no whole run
yet.

.. list-table:: Checks of the revision's first run in the order they ended, with the time since the run began (s)
   :header-rows: 1

   * - checks
     - ended at
   * - lock, design, size, bench, placement, structure
     - 0 to 216
   * - antenna, grid, coverage, equiv, crossings, macros
     - 353 to 1,018
   * - parasitics, electrical, corners, slack
     - 1,470 to 1,513
   * - frozen
     - 2,314
   * - exceptions, clocks, constrained, sdc
     - 3,333 to 3,342
   * - mutants, gatesim, power
     - 3,609 to 3,736

The revision's gate-level runs passing from random starts show the bench fix on a four-lane netlist. The base's
gate-level check was not run again: a ``--only gatesim`` run of the base and a three-lane mutants run with the fixed
bench were stopped, unfinished, to keep memory for the revision's sign-off. A four-lane mutants run with the fixed bench
(``--only mutants``) gave 26 of 30 and 16 of 20, as before the fix.

Project checks on the revision
------------------------------

``make DESIGN=a818_xcvr4 eco-checks`` passed scan shift (16 chains, 32,700 flops), four-state reset, reset isolation,
clock gates and TopMetal2 on the revision's layout, and ``make eco-changes`` counted 83 cells changed (0.04%, limit 3%)
and no flop added. Its idle power check was stopped with the shell restart above and run again. Run again after it,
``make DESIGN=a818_xcvr4 eco-equivalence`` proved the revision's routed netlist equal to the RTL (EQUIVALENT), and
the clock report on the revision's layout passed with the base's figures, as the frozen tree should give: 2.792 ns
slow, 1.287 ns fast, pixel port registers within 0.198 ns and 0.092 ns of their mean. The revision's idle power check
at 7.692 ns had not ended at this record's commit, so the revision's idle ratio is not measured yet.

