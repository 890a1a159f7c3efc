r09: ECO round 1 to 130 MHz on run 14
======================================

The revision at 130 MHz is one scripted round (``make eco``) on the routed database of run 14. The round times core_clk
at 7.692 ns with its setup uncertainty kept at 0.24 ns, extracts with the kit's rules at 1.12 times their capacitance
(the slow corner's maximum RC, as sign-off reads it), locks the 4,509 cells that drive clock nets, and repairs setup and
hold by sizing and buffering only. Its first try, before the clock cells were locked, moved one clock buffer by
0.48 um, which the frozen clock tree of the revision's sign-off failed. That try's sign-off, limited to layout and
timing, also showed that the revision needs its own constraints for the 0.24 ns uncertainty and its workload at
7.692 ns for power and IR.

On the scaled extraction the round took the slow-corner setup slack from -0.206 ns (16 endpoints under 0.3 ns) to
+0.138 ns, with hold at +0.114 ns. It added 534 cells, resized 40 and moved 62: 636 of the base's 141,351 standard
cells, 0.45% against the limit of 3%, with no flop or latch added (``make eco-changes``). Its second and third repair
rounds changed nothing. Routing had no violation and no antenna violation.

The whole sign-off of the revision (``signoff run signoff/a818_xcvr_eco.toml --record``):

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN a818_xcvr_eco (not signed off): 29 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 14, 8.0 ns)
     - revision (7.692 ns)
   * - setup slack, slow corner
     - +0.146 ns
     - +0.203 ns
   * - hold slack
     - +0.043 ns
     - +0.042 ns (shift mode, fast corner)
   * - workload power
     - 202.50 mW
     - 207.25 mW
   * - static IR drop
     - 0.08%
     - 0.09%
   * - placed cells without fill
     - 141,351
     - 141,885

The frozen check counts 534 cells added, 40 resized and 72 moved, against the 62 moves of ``make eco-changes``, which
compares only names, masters, places and orientations. The one open item is the mutation check's draw over all
modules, as for the base: the revision has the base's RTL and bench.

The project checks on the revision's layout (``make eco-checks``) all passed: scan shift through 16 chains of 1,526 to
1,527 flops, the four-state reset and the reset isolation bench (same RTL), no TopMetal2 shape, the idle ratio 0.100 at
7.692 ns (16.82 over 167.52 mW), a core_clk insertion delay of 2.964 ns slow and 1.580 ns fast, and pixel-port register
spreads of 72 and 95 ps. ``make eco-equivalence`` proved the routed netlist equal to the RTL. ``make eco-views`` wrote
its hand-off views.
