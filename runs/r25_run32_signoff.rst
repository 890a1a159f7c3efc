r25: run 32, the line status queue counted from the words, the four-lane levels laid out and signed off again
==============================================================================================================

Run 32 lays out the RTL of commit a2fc622, whose line status queue holds 16 entries in place of eight, with the
committed four-lane flow of run 31, from an empty build folder. Its hold cells pass the area breakdown's limit
(2,329 of 3,000), and its core_clk insertion delay misses the clock report's limit (3.244 ns against 3.0 ns).

RTL
---

RX: the deframer's queue of good-line runs holds ``1,024 / 64`` = 16 entries (design specification, section Line
statuses). Each entry holds at least one good line that waits, and each good line W words of the 1,024, so the
entries in use never exceed the good lines in the buffer; with lines of 64 words or more every line that fits is
kept, whatever the pattern of good, bad and missing lines. With shorter lines a good line is still lost once 17 or
more good lines wait in separate runs (see Not met).

Bench: ``good_runs_case``, three cases of the ``port_rx`` test and the test ``good_runs`` on lane 0: 16 YCbCr 4:2:2
lines of 93 words with lines 2, 4, ... 14 bad (nine good lines in eight runs), 17 lines with lines 1, 3, ... 15 bad
(nine runs), and 31 lines of 64 words with the odd lines bad (16 runs that fill the 1,024 words). Each checks every
active line's beats against its line's data or zero, and ``RX_OVERFLOWS``, ``RX_UNDERFLOWS``, ``CRC_ERRORS``,
``RX_BAD_LINES`` and ``RX_FRAMES``.

::

  make bench-tests BENCH_TESTS=good_runs (three lanes), RTL before the change:
    ERROR lane 0: good line 15 of 93 words shows 186 beats, 186 of them not its data
    ERROR lane 0: RX_OVERFLOWS with 9 good lines of 93 words in separate runs rose by 1, expected 0
    ERROR lane 0: good line 16 of 93 words shows 186 beats, 186 of them not its data
    ERROR lane 0: RX_OVERFLOWS with 9 good lines of 93 words in separate runs rose by 1, expected 0
    ERROR lane 0: good line 16 of 64 words ... good line 30 of 64 words (8 lines) ... not its data
    ERROR lane 0: RX_OVERFLOWS with 16 good lines of 64 words in separate runs rose by 8, expected 0
    12 checks passed, 13 errors  BENCH FAIL
  the same after the change: 15 checks passed, 0 errors  BENCH PASS
  alternating_lines, buffer_bad_lines after the change: BENCH PASS
  port_rx (three lanes) after the change: 715 checks passed, 0 errors  BENCH PASS

Synthesis: 153,814 cells without buffers and ties (run 31: 147,822), 34,237 flops (33,115).

Run 31 rebuilt
--------------

Before the RTL change, ``make DESIGN=a818_xcvr4 route`` at commit 83da86e rebuilt run 31 from an empty build folder in
13 min 13 s with 8 threads. Its tree and routed DEF equal run 31's byte for byte (``4_cts.def`` SHA-256
4783857a..., ``6_final.def`` 6fc413f5...), with the same route check (setup +0.735 ns, hold +0.187 / +0.085 ns).

The hold cells of run 31, read again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Record r24 put run 31's growth in hold cells on loads clocked from the other half of a split side, read from counts.
Tracing paths on the rebuilt run 31 showed otherwise for the largest group. The hold chain into the TX framer's
``hdr_sid[4]`` of lane 3 sits behind that register's load mux, whose other input comes straight from ``tx_held[68]`` of
the lane's register block, on reg_clk. The functional mode does not time that crossing (no path through the input),
so the chain was inserted for the shift mode, which times every path between the three trees. Counted by the module
and pin of the register that each chain ends on (laypnr on the routed database of each layout):

.. list-table:: Hold buffers by endpoint, on run 31's placement
   :header-rows: 1

   * - endpoint
     - run 31
     - trial A (no split)
     - trial C (split over 1,000 um)
   * - TX framer, D
     - 782
     - 54
     - 209
   * - RX timing generator, D
     - 626
     - 7
     - 117
   * - TX buffer SRAMs, A_DIN
     - 488
     - 378
     - 365
   * - TX pixel input, SCD
     - 419
     - 11
     - 11
   * - RX buffer SRAMs, A_DIN
     - 304
     - 589
     - 532
   * - TX pixel input, D
     - 277
     - 159
     - 201
   * - RX aligner, D
     - 263
     - 80
     - 60
   * - register block, SCD / RESET_B
     - 262 / 255
     - 43 / 0
     - 49 / 0
   * - all endpoints
     - 6,318
     - 1,812
     - 2,043

(The counts follow hold buffers to every register that they feed, so a buffer ahead of several counts for each.)

Trials on run 31's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two trials, each from the tree stage on the rebuilt run 31's placement in a worktree of its own, with 4 threads (the
committed flow pins 8, so their routed layouts are not those that 8 threads give):

.. list-table::
   :header-rows: 1

   * - trial
     - route check setup / hold fast (ns)
     - hold cells
     - clock report, slow (ns)
   * - A: no side branch split (run 30's tree)
     - +0.936 / +0.073
     - 1,831
     - 3.149 (spare flops of lane 2)
   * - C: sides split only over 1,000 um of height
     - +0.970 / +0.067
     - 2,285
     - 3.291 (a scan lockup latch)
   * - run 31: sides split over 500 um
     - +0.735 / +0.085
     - 5,949
     - 2.964

Trial A repeats run 30's figures. On trial A's routed database 3,377 core_clk sinks lie above 3.0 ns at the slow
corner, and 33 of the 45 latest are spare flops; trial C's whole tree came out later. Neither was kept.

Run 32
------

``make DESIGN=a818_xcvr4 route`` at commit a2fc622 with 8 threads, on the build folder of the rebuilt run 31 (every
stage ran again, since the RTL changed): synthesis to placement 59 s, tree stage to the route check 8 min 47 s, GDS
and the ECO round 1 min 39 s.

::

  4_cts: setup wns 0.995 tns 0.000, hold wns 0.050, 0 endpoints under 0.30 ns, 195695 instances, utilization 85.8%
  5_global_route: setup wns 0.773 tns 0.000, hold wns -0.117, 0 endpoints under 0.30 ns, 197841 instances, utilization 86.2%
  6_final: setup wns 1.061 tns 0.000, hold wns 0.072, 0 endpoints under 0.30 ns, 307533 instances, utilization 86.4%
  route check: setup +0.843, hold +0.145 (slow) +0.073 (fast); shift setup +13.391, hold +0.145 / +0.068; all passed
  core_clk: 24911 register clock pins, arrival 1.745 to 3.099 ns (flow's extraction)
  eco changes: 305 added, 0 removed, 32 resized, 8 moved (345 cells, 0.17%), no flop or latch added
  PASS 6_final: 2,329 hold cells (limit 3,000)
  FAIL slow: core_clk insertion delay 3.244 ns at u_xcvr.u_lane[2].u_lane.u_tx.u_framer.prefetch[0][31]$_DFFE_PP_/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.228 ns of their mean arrival 2.979 ns (limit 0.30)
  PASS fast: core_clk insertion delay 1.492 ns at the same register (limit 3.00)
  PASS fast: pixel port registers within 0.144 ns of their mean arrival 1.344 ns (limit 0.30)

The second repair on routed wires, which reads them with 20% more capacitance, read setup slack -1.346 ns when it
began and ended at the same figure; the route check on the kit's rules reads +0.843 ns.

Why run 32 misses 3.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-budget`` on run 32 (the clock report's slow extraction): the tree builder's trunk from the port reaches
lane 3's root gates, 2,786 um away, at 1.217 and 1.325 ns in four or five stages, and lane 0's, 265 um away, at 1.232
ns, but lane 1's at 1.488 ns and lane 2's at 1.657 ns, through a buf_8 with a 0.20 ns slew and, for lane 2, a sixth
stage. By branch, lane 2's registers lie latest (its TX east branches at a mean of 3.167 ns, the latest at 3.244 ns),
against lane 0's at 2.78 to 2.93 ns. The lanes share only a few core_clk paths, so each lane tap could arrive as early
as its own trunk allows; a trunk that feeds each lane tap by its shortest chain was not built in this round.

Whole sign-off of run 32
------------------------

Each level by ``signoff run CONFIG --record -j N --out build/signoff_NAME`` (N = 8 for the base, 6 for the revision), with ``/usr/bin/time -v``. The base ran at
commit a2fc622. The revision ran at commit 9a89f5e, which differs from a2fc622 in the design specification only; it
was started 1 h 38 min into the base's run, when the base had passed every check but gatesim, mutants and rtl, and
the two then ran side by side for 13 minutes, in which the memory in use reached 46.4 GB of 47; neither run was
stopped.

::

  base:     SIGNOFF PASS a818_xcvr4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  revision: SIGNOFF PASS a818_xcvr4_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Run 32 at sign-off
   :header-rows: 1

   * - figure
     - base, 8.0 ns
     - revision, 7.692 ns
   * - setup slack (ns)
     - +0.845
     - +0.537
   * - hold slack (ns)
     - +0.068
     - +0.068
   * - workload power (mW)
     - 294.15
     - 301.29
   * - cell area (um2)
     - 3,682,180
     - 3,684,600
   * - wire length (um)
     - 1.144e7
     - 1.144e7
   * - static IR drop, VDD / VSS
     - 0.07% / 0.06%
     - 0.07% / 0.06%
   * - mutants, all modules / control
     - 26 of 30 (bar 85%) / 17 of 20 (bar 70%)
     - 26 of 30 / 17 of 20 (three runs ended as hung)
   * - run time, largest process
     - 1 h 52 min 5 s, 17.0 GB
     - 2 h 55 min 36 s, 20.1 GB

The bench passed 17 of 17 (its runs took 49 s in all). The survivors of the draw over all modules are 4, 11, 26 and
31, those of record r24, and of the control draw 97, 102 and 112; 112 is new: in the deframer's status queue the
compare that picks the last entry for an extension, stuck at 1, writes an extension's last line into every entry. No
bench case extends a run of good lines while an earlier run waits in another entry, so none catches it. No test was
written for the survivors in this round. The revision's draws left the same survivors. Both figure sets are in ``runs/signoff.csv`` as the runs wrote them.

Project checks on run 32
------------------------

On the base, beside the revision's sign-off run, with ``CHECK_THREADS=4``:

::

  make equivalence:    Verdict: EQUIVALENT (exit 0)
  make area-breakdown: PASS 6_final: 2,329 hold cells (limit 3,000)
  make clock-report:   FAIL slow: core_clk insertion delay 3.244 ns (limit 3.00); the fast corner passes (above)
  make scan-shift:     SCAN_SHIFT chains 16 flops 34439 length 2152..2153 PASS
  make reset-x:        XCHECK PASS 1686 samples of the control outputs over 6000 ns after reset
  make reset-isolation: BENCH PASS (tests resets and registers)
  make clock-gates:    BENCH PASS (tests idle, counters and cuts), 0 failures where the trees stop
  make gds-layers:     GDS_LAYERS a818_xcvr4 TopMetal2 0 TopVia2 0 TopMetal1 33546 PASS
  make idle-power:     IDLE_RATIO 0.110 limit 0.15 PASS (25.97 mW idle, 236.69 mW workload, standard cells, typical)

On the revision's layout no project check, equivalence check or clock report was run.

Hand-off views
~~~~~~~~~~~~~~

``make DESIGN=a818_xcvr4 views`` (6 min 1 s) and ``eco-views`` wrote 13 and 14 files with their manifests, beside the
base's sign-off run. Each timing model lies within the 10 ps tolerance of the netlist on 414 outputs: slow latest -1
to +8 ps, slow earliest -3 to +2 ps, fast latest -1 to +3 ps, fast earliest -1 to +1 ps, for both revisions.

Not met
-------

- core_clk insertion delay 3.244 ns against the clock report's 3.0 ns (``signoff/pending``). Run 31's tree met it on
  the RTL before the queue change and missed the hold cells; no layout yet meets both.
- The line status queue keeps every line that fits only for lines of 64 words or more (design specification, section
  Line statuses); with shorter lines and 17 or more good lines waiting in separate runs, a good line is lost.
- On the revision's layout no project check, equivalence check or clock report was run.
- Release 2.0 is not made, and CI was not run on this RTL.
