r08: run 14, the RTL at freeze, and its whole sign-off
======================================================

Run 14 is the first layout of the RTL at freeze. It took two changes. The crossing resets of design-review case C2
isolate each side of a FIFO or handshake and clear it a fixed number of its own cycles later, and every reset is
retimed on assertion as well as release. The channel halo at the SRAM pin edges grew from 2 to 3 um, against the NW.b1
markers of run 12. Synthesis gave 107,191 cells without buffers and ties and 2,011,157 um2 of standard-cell area, so
the outline at 62% is 2033.60 x 2643.32 um (die_area_um2 5,375,455.552). The flow read setup WNS +0.677 ns and hold
WNS +0.113 ns at 8.0 ns, with no endpoint under its 0.3 ns margin, no router violation and no antenna violation, at
84.0% utilization.

The whole sign-off of run 14, with ``--record``:

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      0 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row a818_xcvr:record: remove the row
   SIGNOFF FAIL a818_xcvr (not signed off): 28 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 14
   * - setup slack, slow corner, 8.0 ns
     - +0.328 ns
     - +0.146 ns
   * - hold slack
     - +0.058 ns
     - +0.043 ns
   * - workload power
     - 202.47 mW
     - 202.50 mW
   * - static IR drop, VDD
     - 0.18%
     - 0.08%
   * - DRC markers
     - 4 (NW.b1)
     - 0
   * - core_clk insertion delay, slow corner (``make clock-report``)
     - 2.628 ns
     - 2.960 ns
   * - pixel-port register spread, slow and fast
     - 86 and 86 ps
     - 72 and 95 ps
   * - idle ratio (``make idle-power``)
     - 0.104
     - 0.103 (16.72 over 162.71 mW)

The record row was only stale, and is removed, so the one real miss is mutants. The new RTL moved the draw, and most
of the new survivors lie in the crossing resets and clock-gate enables. Two directed tests were added afterwards (a
register reset swept across a counter read, and a second commit that meets the receiver's first), which catch
survivors 104 and 105: the bench then caught 25 of 30 and 14 of 20 (``signoff run --only mutants`` on that bench).
Survivors 20, 26, 101 and 106 change only clock-gate enables, 23 only the margin of a crossing reset's clear delay at
the specified clock periods, and 18, 92, 93 and 95 registers that no port shows at that point; mutant 102 (the link
counter snapshot retaken in every cycle) needs a bound on when the snapshot is taken, which the interface specification
now gives (Counters).

The project checks on run 14 all passed: scan shift through 16 chains of 1,526 to 1,527 flops, the four-state reset,
the reset isolation bench, no TopMetal2 shape, the idle ratio and the clock report. The insertion delay of 2.960 ns is
40 ps under its 3.0 ns limit (run 12: 2.628 ns). The latest sink is lane 1's framer timer. Why the tree grew by
0.33 ns was not analysed, and the tree was not rebuilt, since it is frozen for the ECO.
