r15: final sign-off of both revisions and release 1.1
=====================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 669be20, with an empty build folder, on 8
threads. It rebuilt the base from the RTL to GDS, byte for byte the DEF of run 21 (r14), ran the base's whole sign-off
and recorded its figures, and beside that run the project's checks and the equivalence check of the base, the ECO round
on it with its change count, the revision's checks and equivalence check, and the hand-off views of both revisions.
The revision's whole sign-off was started by hand once its layout existed, with make's own command and ``--out
build/signoff_eco_record``, so that it ran beside the revision's checks and not after them; make's own call of it was
stopped as it began, so make ended with a failure. Make then wrote the worst-path tables, the area breakdown and the
base's power table; its table of the revision's power failed for want of the stopped run's folder, and was made again
with ``make eco-power-groups SIGNOFF_ECO_OUT=build/signoff_eco_record``.
The release runs of both configurations, with every check and the release bars, ran at commit 0cce17d, which
holds the record of the clean run, on the layouts of the clean build.

Targets
-------

The three targets of release 1.1 were first run on release 1.0's layout (run 15), where each failed:

::

   signoff run signoff/a818_xcvr.toml --only size,placement,goals
           fail cell_area_um2: 2.6116e+06 (at most 2.585e+06)
   signoff run signoff/a818_xcvr.toml --only power,goals
           fail power_mw: 202.18 (at most 202.18)
   make area-breakdown
   FAIL 6_final: 5,377 hold cells (limit 3,000)

The power figure there is 202.183 mW, over its own value rounded to the target. The goals that those partial runs did
not measure (``bench_lane_mpixel_s``, ``die_area_um2``) were reported as not measured, not as passed.

Base, 125 MHz
-------------

Lines of the whole sign-off of the clean run (``signoff run signoff/a818_xcvr.toml --record``):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  bench        15 of 15 items passed, 89 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  structure    7 of 7 items passed, 235 s
   PASS  antenna      1 of 1 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  macros       7 of 7 items passed, 317 s
   PASS  crossings    11 of 11 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 456 s
   PASS  electrical   19 of 19 items passed, 544 s
   PASS  parasitics   3 of 3 items passed, 546 s
   PASS  corners      12 of 12 items passed, 607 s
   PASS  slack        42 of 42 items passed, 609 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  exceptions   3 of 3 items passed, 1270 s
   PASS  clocks       16 of 16 items passed, 1295 s
   PASS  constrained  19 of 19 items passed, 1297 s
   PASS  sdc          24 of 24 items passed, 1306 s
   PASS  gatesim      20 of 20 items passed, 1725 s
   PASS  power        5 of 5 items passed, 1752 s
   PASS  routing      6 of 6 items passed, 1801 s
   PASS  lvs          10 of 10 items passed, 2275 s
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  ir           2 of 2 items passed, 2428 s
   PASS  rtl          7 of 7 items passed, 2605 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=2.5502e+06 wire_length_um=7.802e+06 power_mw=201.73 period_ns=8 setup_slack_ns=0.062344 hold_slack_ns=0.010525 ...
   SIGNOFF PASS a818_xcvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision, 130 MHz
-----------------

The ECO round on the new base started at -0.281 ns of setup at 7.692 ns on wires extracted with 1.12 times the
capacitance (9 core_clk endpoints under 0.30 ns), and ended at +0.109 ns with hold at +0.080 ns. It added 38 cells,
resized 18 and moved 5: 61 of the base's 135,666 standard cells (0.04%), with no flop or latch added
(``make eco-changes``). Lines of its whole sign-off (``signoff run signoff/a818_xcvr_eco.toml --record``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    3 of 3 items passed, 93 s
   PASS  bench        15 of 15 items passed, 99 s
   PASS  structure    7 of 7 items passed, 148 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  macros       7 of 7 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  crossings    11 of 11 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 551 s
   PASS  electrical   19 of 19 items passed, 553 s
   PASS  corners      12 of 12 items passed, 574 s
   PASS  slack        42 of 42 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 761 s
   PASS  exceptions   3 of 3 items passed, 1369 s
   PASS  constrained  19 of 19 items passed, 1392 s
   PASS  clocks       16 of 16 items passed, 1393 s
   PASS  sdc          24 of 24 items passed, 1417 s
   PASS  frozen       5 of 5 items passed, 1495 s
   PASS  gatesim      20 of 20 items passed, 1710 s
   PASS  routing      6 of 6 items passed, 1795 s
   PASS  power        5 of 5 items passed, 1835 s
   PASS  lvs          10 of 10 items passed, 2325 s
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  ir           2 of 2 items passed, 2610 s
   PASS  rtl          7 of 7 items passed, 2822 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... cell_area_um2=2.5506e+06 wire_length_um=7.8011e+06 power_mw=206.41 period_ns=7.692 setup_slack_ns=0.18751 hold_slack_ns=0.0104 eco_change_share=0.00047912 ...
   SIGNOFF PASS a818_xcvr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - revision
   * - ``make scan-shift``
     - 16 chains of 1,526 or 1,527 flops, 24,418 in all, pattern through each
     - the same
   * - ``make reset-x``
     - XCHECK PASS, 1,686 samples of the control outputs over 6,000 ns after reset
     - the same
   * - ``make reset-isolation``
     - BENCH PASS for both tests
     - BENCH PASS for both tests
   * - ``make gds-layers``
     - no TopMetal2 or TopVia2 shape, 25,537 on TopMetal1
     - the same
   * - ``make idle-power``
     - idle ratio 0.097 (limit 0.15)
     - 0.094 at 7.692 ns
   * - ``make clock-report``
     - core_clk insertion delay 2.851 ns slow, 1.364 ns fast; pixel-port registers within 0.118 ns (slow) and 0.078 ns
       (fast) of their mean
     - 2.851 and 1.364 ns; 0.115 and 0.079 ns
   * - ``make equivalence``, ``make eco-equivalence``
     - EQUIVALENT
     - EQUIVALENT
   * - ``make area-breakdown``
     - PASS, 1,249 hold cells (limit 3,000)
     - not run on the revision
   * - model check in ``make handoff``
     - PASS at both corners: 319 outputs, model 0 to +8 ps from the netlist (slow, latest), within 2 ps otherwise
     - PASS: 0 to +9 ps (slow, latest), within 2 ps otherwise

Before and after
----------------

.. list-table:: Standard cells of the base by class (``make area-breakdown``)
   :header-rows: 1

   * - class
     - release 1.0 cells
     - release 1.0 um2
     - release 1.1 cells
     - release 1.1 um2
   * - synthesized cells removed
     - -9,435
     - -84,043
     - -8,686
     - -77,674
   * - scan flops (24,418 swapped in place)
     - 0
     - 354,432
     - 0
     - 354,432
   * - clock tree (buffers, clock gates, the root chains)
     - 4,440
     - 81,078
     - 4,525
     - 77,845
   * - hold buffers and resizing to delay cells
     - 5,377
     - 64,908
     - 1,249
     - 15,994
   * - timing buffers of placement
     - 19,360
     - 134,413
     - 18,705
     - 128,258
   * - design-rule repair
     - 2,304
     - 19,485
     - 2,997
     - 25,525
   * - tie cells added
     - 2,484
     - 18,028
     - 1,029
     - 7,468
   * - other classes (lockup, scan output, remap, resizing, ports, antennas)
     - 1,329
     - 12,156
     - 842
     - 7,232
   * - placed standard cells
     - 140,864
     - 2,611,615
     - 135,666
     - 2,550,237

.. list-table:: Workload power of the base by group (mW), typical corner, from each sign-off run's instance power
   :header-rows: 1

   * - group
     - release 1.0
     - release 1.1
   * - clock tree: core_clk, link_clk, reg_clk
     - 36.97, 9.67, 0.66
     - 37.17, 9.46, 0.58
   * - registers: core_clk, link_clk, reg_clk
     - 94.18, 22.35, 0.64
     - 94.16, 22.31, 0.64
   * - combinational
     - 20.24
     - 19.95
   * - SRAMs
     - 17.47
     - 17.47
   * - total
     - 202.18
     - 201.73

.. list-table:: Timing and clocks
   :header-rows: 1

   * - figure
     - release 1.0 base
     - release 1.1 base
     - release 1.0 revision
     - release 1.1 revision
   * - setup slack (sign-off)
     - +0.130 ns at 8.0 ns
     - +0.062 ns at 8.0 ns
     - +0.143 ns at 7.692 ns
     - +0.188 ns at 7.692 ns
   * - hold slack (sign-off)
     - +0.070 ns
     - +0.011 ns
     - +0.081 ns
     - +0.010 ns
   * - core_clk insertion delay, slow and fast
     - 2.695, 1.302 ns
     - 2.851, 1.364 ns
     - 2.699, 1.305 ns
     - 2.851, 1.364 ns
   * - mean register arrival at the port registers, slow corner: core_clk, link_clk, reg_clk
     - 2.360, 2.169, 1.906 ns
     - 2.391, 2.426, 2.411 ns
     - the base's tree
     - the base's tree
   * - the same, fast corner
     - 1.076, 1.020, 0.842 ns
     - 1.070, 1.092, 1.059 ns
     - the base's tree
     - the base's tree
   * - ECO changes
     - not applicable
     - not applicable
     - 796 (0.57%)
     - 61 (0.04%)
   * - static IR drop, VDD
     - 0.074%
     - 0.098%
     - 0.075%
     - 0.102%

The saving in area comes from the hold cells (-48,914 um2) and the tie cells (-10,560 um2). The power saving is
0.46 mW, most of it in combinational power (hold buffers) and in the link_clk and reg_clk trees; registers and the
core_clk tree, four fifths of the total, are as they were (r14). The clock chains put the link_clk and reg_clk registers
later, and the core_clk insertion delay rose by 0.156 ns, within its 3.0 ns limit. The base's setup slack at sign-off
fell from +0.130 to +0.062 ns and its hold slack from +0.070 to +0.011 ns.

Cost of the clock chains
------------------------

The chains at the link_clk and reg_clk roots (3 and 5 sg13g2_buf_4) moved the mean arrival at those clocks' port
registers from 2.169 to 2.426 ns (link_clk) and from 1.906 to 2.411 ns (reg_clk) at the slow corner, and from 1.020 to
1.092 ns and 0.842 to 1.059 ns at the fast corner, while core_clk's stayed at 2.391 and 1.070 ns (2.360 and 1.076 ns
before). The SerDes and register port budgets count from those means, and sign-off's slack, constrained and sdc checks
pass with them in both modes (42 of 42, 19 of 19, 24 of 24). The bounds of 7.5 ns between the clocks ignore clock
latency, and the exceptions check passes (3 of 3). Scan stitching precedes the trees, so the chains keep their two
lockup latches. The clocks check, which judges slew and skew at the port registers, passes 16 of 16.

Release runs
------------

Both release runs ran at commit 0cce17d in a clone whose build folder held the clean build's layouts, the base's first
and the revision's after it, each with ``--release`` and every check. Each compared its figures with
``runs/signoff.csv``, where the clean run had written them, and found them within 2%.

::

   signoff run signoff/a818_xcvr.toml --release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS a818_xcvr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/a818_xcvr_eco.toml --release
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS a818_xcvr_eco: 31 passed; not applicable: rebuilt, levels, faults

Not checked here
----------------

The area breakdown was run on the base only. The revision's sign-off was started by hand, as described above. The
hold margin of the base, +0.011 ns, is thin; it is a sign-off figure on the extraction that sign-off makes.
