r24: runs 30 and 31, the last port faults mended, the core_clk branches split, the four-lane levels signed off
==============================================================================================================

Run 30 lays out the RTL with the three remaining port-fault mends (a disable behind a half-taken TX commit, line
statuses among bad lines, the first line after a header inside the active area) and three changes to the four-lane
clock flow. Both of its levels passed whole sign-off, but its clock report read 3.149 ns of core_clk insertion delay
against 3.0 ns. Run 31 is run 30's placement with one more clock change, a split of the deep side branches at each
root gate, which brings the clock report to 2.964 ns.

RTL
---

- TX: a commit that disables TX, or replaces a pending one, behind an update that the pixel input has loaded and the
  framer not yet, withdraws that update by closing both units as a disable does (EOFa, line buffer flushed). Each
  direction is marked when its registers are written; the copy into the held registers is made at the ``COMMIT`` write,
  and its ``csr_ack`` comes only after the copy, so no register written after the ``COMMIT`` reaches it. Bench:
  ``test=port_tx`` cases ``disable_behind_half_taken`` (a and b), ``rx_disable_behind_half_taken`` and
  ``commit_behind_half_taken``; the RTL before the mend gave 2,633 errors there. Synthesis: 143 cells and 6 registers
  more.
- RX: the status queue holds eight entries of 35 bits, each a run of good lines; bad lines and lines without words take
  no entry, and the unpacker keeps a floor and treats the lines below the next run as a gap. The eight entries hold eight
  separate good runs, so every line that fits the buffer is kept for ``RX_LINES`` up to 15 or lines of 128 words or
  more; with 16 lines or more of at most 127 words a good line can still be lost (see Not met). Registers: 33,105
  against 33,427.
- RX: after a container header inside the active area, the drop of the new container's lines runs on up to the
  current line as they close, from 8 core_clk cycles after the arrival (32 when the header takes a commit), so that the
  first resolve after the header is decided in time.

``make bench-tests BENCH_TESTS="buffer_bad_lines alternating_lines header_in_active"`` at four lanes on this RTL gave
BENCH PASS for all three; ``buffer_bad_lines``, which failed on run 29's RTL, shows 27 lines of 2 containers with 5
of zero pixels, as its CRC errors ask.

Clock flow of run 30
--------------------

Three changes, each tied to the four-lane configuration, judged on run 29's placement before run 30 was made:

- Strip branches: the sinks of each strip between two bank rows get a branch buffer of their own at the strip's point
  nearest the root gate (16 sinks or more), so that no tree net has pins both inside a strip and outside it, which the
  router took round the banks.
- Early SRAM clocks (``SRAM_CLOCK_EARLY`` 1.0 ns) with each bank's ``A_CLK`` on a buffer of its own
  (``SRAM_CLOCK_DRIVER`` = ``sg13g2_buf_8``) beside the chosen net's driver; every target is computed before any pin
  moves.
- Spare trim (``SPARE_CLOCK_TRIM``): one-load buffers ahead of a spare tap are taken out on global routes until the
  spare flops lie within half a stage of the latest functional register.

.. list-table:: Trials on run 29's placement (four lanes, slow corner)
   :header-rows: 1

   * - trial
     - core_clk after global routing (ns)
     - clock report (ns)
     - hold cells
   * - strips only
     - 2.192 to 3.057
     - 3.099
     - 3,659
   * - strips, SRAM pins moved 1.0 ns early without a buffer
     - not routed
     - not run
     - 3,063 hold buffers at the tree stage alone
   * - strips, buffered early SRAM clocks
     - not recorded
     - 3.406 (spare flops of lane 1)
     - 1,636
   * - the same with the spare trim (kept)
     - not recorded
     - 3.014 (lane 1 RX read data)
     - 1,594
   * - the same with the gate taps on their own buffers
     - not recorded
     - 3.175
     - 2,310

Strip branches on the lane and spare taps as well made global routing later (3.136, 3.219 and 3.642 ns) and were not
kept. A bank pin on a net near the root gate slowed every register behind that net by up to 0.5 ns, which is why each
early SRAM clock hangs on a buffer of its own.

Run 30
------

Synthesis gave 147,822 cells without buffers and ties; the flow took 12 minutes from synthesis to the ECO round with
8 threads and the largest process held 7.4 GB.

::

  4_cts: setup wns 1.062 tns 0.000, hold wns 0.050, 0 endpoints under 0.30 ns, 188828 instances, utilization 84.1%
  5_global_route: setup wns 0.090 tns 0.000, hold wns -0.068, 4 endpoints under 0.30 ns, 191142 instances, utilization 84.4%
  6_final: setup wns 1.196 tns 0.000, hold wns 0.048, 0 endpoints under 0.30 ns, 317946 instances, utilization 84.5%
  route check: setup +0.936, hold +0.136 (slow) +0.073 (fast); shift setup +11.750, hold +0.136 / +0.061; all passed
  eco changes: 154 added, 0 removed, 21 resized, 0 moved (175 cells, 0.09%), no flop or latch added
  PASS 6_final: 1,831 hold cells (limit 3,000)
  FAIL slow: core_clk insertion delay 3.149 ns at spare_lane2_096_flop/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.185 ns of their mean arrival 2.928 ns (limit 0.30)

Whole sign-off of run 30, one run at a time with the machine to itself, each with ``--record``:

::

  base, at commit 2ae4d54:   SIGNOFF PASS a818_xcvr4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  revision, at commit e9cf0ae: SIGNOFF PASS a818_xcvr4_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Run 30 at sign-off
   :header-rows: 1

   * - figure
     - base, 8.0 ns
     - revision, 7.692 ns
   * - setup slack (ns)
     - +0.937
     - +0.629
   * - hold slack (ns)
     - +0.061
     - +0.061
   * - workload power (mW)
     - 281.47
     - 288.15
   * - cell area (um2)
     - 3,545,539
     - 3,546,710
   * - wire length (um)
     - 1.088e7
     - 1.088e7
   * - run time, largest process
     - 1 h 13 min 25 s, 17.6 GB
     - 1 h 12 min 46 s, 21.8 GB

The base's memory in use peaked at 38.7 GB of 47. Commit e9cf0ae differs from 2ae4d54 only in the bench's RX checker,
which now starts over when a receiver is enabled after a disable cut its raster; the revision's bench passed 17 of 17
with it. Both figure sets are in ``runs/signoff.csv`` as that run wrote them.

Why run 30 missed 3.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Read from run 30's routed database with the clock report's own slow extraction: 3,377 of the core_clk sinks lie above
3.0 ns, not only spare flops (125 of them). The four lane taps arrive at 1.260 to 1.449 ns and the latest register
behind each lies 1.655 to 1.739 ns after its tap; the spare taps arrive at 2.159 to 2.414 ns with 0.73 to 0.96 ns
behind them. The deepest trees are the side branches of the root gates that reach far north and south: lane 3's TX
east branch (1,716 sinks over 1,217 um of height) took 1.178 ns from its buffer to its latest register, and its path
ran from the gate at x = 1,202 um east to the tree's root at 1,951 um and back west to 1,342 um before its leaves.
Lanes 0 to 2 arrive 0.09 to 0.19 ns after lane 3 at their taps after routing.

Trials on run 30's placement
----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - core_clk, tree stage (flow, ns)
     - core_clk, global routing (flow, ns)
     - clock report, slow (ns)
   * - run 30
     - 1.748 to 2.778
     - 2.034 to 3.210
     - 3.149
   * - A: side branches over 500 um of height split at their median height
     - 1.578 to 2.612
     - 1.753 to 2.990
     - 2.964
   * - B: A, and the port's tree to the taps replaced by a trunk by hand, padded per tap
     - 1.584 to 2.959
     - not run
     - not run

Trial B took out the tree builder's 50 buffers between the port and the taps, built a root and two express buffers
down the centre column, each with a local buffer for its own taps, put the 31 registers that the port's tree clocks
directly on four taps of their own, and padded every tap to the slowest lane. Behind the builder's trunk the four lanes
already lay within 22 ps of each other on the placement estimate (2.469 to 2.491 ns), the hand trunk reached lane 3 only 65 ps
sooner, and the tree stage ended later; the cause of its 2.959 ns was not read, and the trunk was not kept. Trial A
became run 31.

Run 31
------

Run 31 is trial A, rebuilt from the committed flow at commit 0e295fe into an empty build folder that held run 30's
synthesis, floorplan and placement, whose inputs had not changed in content. Its tree and routed DEF equal trial A's
byte for byte (4_cts.def SHA-256 4783857a..., 6_final.def 6fc413f5...). The tree stage to the ECO round took 11 min
56 s with 8 threads, the largest process 7.9 GB.

::

  4_cts: setup wns 1.172 tns 0.000, hold wns 0.050, 0 endpoints under 0.30 ns, 188984 instances, utilization 84.2%
  5_global_route: setup wns 0.783 tns 0.000, hold wns -0.216, 0 endpoints under 0.30 ns, 191142 instances, utilization 84.5%
  spare clock: 0 buffers taken out on any spare tap (spares 2.782 to 2.874 ns, functional 2.997 ns at global routing)
  6_final: setup wns 0.869 tns 0.000, hold wns 0.098, 0 endpoints under 0.30 ns, 318047 instances, utilization 85.2%

  worst slack of a818_xcvr4 (ns)
  mode   corner  check  slack
  func   slow    setup  +0.735
  func   slow    hold   +0.187
  func   fast    hold   +0.085
  shift  slow    setup  +10.480
  shift  slow    hold   +0.187
  shift  fast    hold   +0.085
  route check: all passed

  core_clk: 23789 register clock pins, arrival 1.608 to 2.849 ns (flow's extraction)
  eco changes: 0 added, 0 removed, 0 resized, 0 moved

The clock report on trial A's routed database, which run 31 equals:

::

  PASS slow: core_clk insertion delay 2.964 ns at u_xcvr.u_lane[1].u_lane.u_tx.taken_wait$_DFFE_PP0P_/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.165 ns of their mean arrival 2.769 ns (limit 0.30)
  PASS fast: core_clk insertion delay 1.377 ns at u_xcvr.u_lane[3].u_lane.u_tx.u_pixel_in.queue[0][38]$_DFFE_PP_/CLK (limit 3.00)
  PASS fast: pixel port registers within 0.123 ns of their mean arrival 1.270 ns (limit 0.30)

The ECO round changed no cell: the base already meets 7.692 ns with the ECO's margin on its own extraction.

Three-lane block
----------------

The three-lane block was built once from the mended RTL with its own configuration (no spine, no taps), in 9 min 31 s
from synthesis to routing with 8 threads: 110,934 cells without buffers and ties (release 1.1: 107,191), 83.9%
utilization after routing. Its route check failed on one endpoint: hold in shift mode at the fast corner, -0.013 ns,
a removal check from ``rst_reg_n`` to the reset pin of lane 0's ``link_snapshot[16]``; setup +0.205 ns, functional
hold +0.250 ns (slow) and +0.033 ns (fast). No GDS, ECO round or sign-off followed, so release 1.1 carries the port
faults.

Whole sign-off of run 31
------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 0e295fe (the later commit c01df71 changes documents only), on the build folder of run 31 (every stage's inputs matched
in content, so none ran again), one sign-off run at a time with the machine to itself; the base's hand-off views and
the revision's were written beside the project's checks, between the two sign-off runs.

::

  base:     SIGNOFF PASS a818_xcvr4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  revision: no verdict; the run ended after 30 min 39 s (see below), with 17 checks passed

.. list-table:: Run 31 at sign-off
   :header-rows: 1

   * - figure
     - base, 8.0 ns
     - revision, 7.692 ns
   * - setup slack (ns)
     - +0.736
     - met (slack 42 of 42)
   * - hold slack (ns)
     - +0.085
     - met (slack 42 of 42)
   * - workload power (mW)
     - 287.02
     - not reached
   * - cell area (um2)
     - 3,594,216
     - not reached
   * - wire length (um)
     - 1.104e7
     - not reached
   * - static IR drop, VDD / VSS
     - 0.078% / 0.106%
     - not reached
   * - mutants, all modules / control
     - 26 of 30 (bar 85%) / 18 of 20 (bar 70%)
     - not reached
   * - run time, largest process
     - 1 h 16 min 33 s, 17.1 GB
     - ended after 30 min 39 s, 22.3 GB

The base's memory in use peaked at 42.8 GB of 47, 25 minutes in. The revision's run, with nothing else running,
rose to 47.1 GB 28 minutes in, and the kernel stopped its main process (19.7 GB resident) for lack of memory; the run
then ended without a verdict line, and ``/usr/bin/time`` read its exit status as 0. By then lock, design, size,
placement, antenna, grid, structure, crossings, macros, equiv, bench (17 of 17), parasitics, electrical (19 of 19),
corners, slack (42 of 42), frozen (5 of 5) and coverage had passed; drc, lvs, routing, power, mutants, gatesim, rtl, ir
and the goals did not report. The revision of run 31 is therefore not signed off; the figures for
``a818_xcvr4_eco`` in ``runs/signoff.csv`` are still run 30's revision's. The bench passed 17 of 17 (its runs took 55 s in
all). The mutant survivors of the draw over all modules are 4 (``tx_update_busy`` stuck at 0 in the TX update request
of ``lane_csr``), 11 (``!pixel_enable`` stuck at 0 in the TX line information clear), 26 (the RX timing busy term stuck
at 1 in ``rx_core_busy``) and 31 (the increment of the deframer's expected line), and those of the control draw 97 (the
deframer's busy term inverted) and 102 (lane 1's ``tx_core_running`` never reset). No test was written for them in
this round.

Project checks on run 31's base
-------------------------------

``make -k checks equivalence area-breakdown power-groups``, from ``make signoff``:

::

  SCAN_SHIFT chains 16 flops 33317 length 2082..2083 PASS
  XCHECK PASS 1686 samples of the control outputs over 6000 ns after reset
  GDS_LAYERS a818_xcvr4 TopMetal2 0 TopVia2 0 TopMetal1 33546 PASS
  IDLE_RATIO 0.114 limit 0.15 PASS
  PASS slow: core_clk insertion delay 2.964 ns at u_xcvr.u_lane[1].u_lane.u_tx.taken_wait$_DFFE_PP0P_/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.165 ns of their mean arrival 2.769 ns (limit 0.30)
  PASS fast: core_clk insertion delay 1.377 ns at u_xcvr.u_lane[3].u_lane.u_tx.u_pixel_in.queue[0][38]$_DFFE_PP_/CLK (limit 3.00)
  PASS fast: pixel port registers within 0.123 ns of their mean arrival 1.270 ns (limit 0.30)
  Verdict: EQUIVALENT
  FAIL 6_final: 5,949 hold cells (limit 3,000)

Reset isolation (tests ``resets`` and ``registers``) and the clock gates (tests ``idle``, ``counters`` and ``cuts``)
gave BENCH PASS. The idle ratio is 26.36 mW idle against 231.10 mW of workload standard-cell power, typical corner.
Power by group of the base's sign-off run: clock trees 75.49 mW, registers 161.47, combinational logic 26.76, SRAMs
23.30 (run 30's base: 281.47 mW in all).

The hold cells
~~~~~~~~~~~~~~

Run 30 held 1,831 hold buffers and run 31 5,949, on the same placement; both had about 1,250 after the tree stage. The
difference came in the first repair on routed wires: run 31's routing read hold slack -0.201 ns with 1,097 endpoints
below 0, and the repair inserted 4,690 hold buffers (global routing had read -0.216 ns, against -0.068 ns on run 30).
Counted by the register that each chain of hold buffers ends on, with the DEFs of both runs, the growth is on paths
into the TX framer's header registers (``hdr_sid``, ``hdr_did``, ``hdr_xid``: 507, against 14 or fewer each on run 30), the RX
timing generator's configuration registers (``nco_nominal``, ``lock_window``, the H and V positions: 456, against
fewer than 13 each), scan inputs of the pixel input queue (285) and the aligner's received words (263 against 80). These
are loads from registers clocked on another side or half of the split branches, so the two halves of a split side,
each balanced by the tree builder on its own, now differ in arrival after routing where run 30's single tree shared its
upper levels. This was read from the counts and not traced path by path. The area breakdown's limit of 3,000 hold
cells is missed, and ``signoff/pending`` lists it.

The revision
~~~~~~~~~~~~

The revision's routed DEF differs from the base's only in the order of the pins that 49 nets list, since its ECO round
changed no cell. ``make signoff`` went on after the revision's run ended and began ``make eco-checks``; it was stopped
during the revision's idle-power build, so that the record could land. By then scan shift (16 chains, 33,317 flops),
the four-state reset check (XCHECK PASS), reset isolation and the clock gates (BENCH PASS) had passed on the revision's
layout, and TopMetal2 held no shape (GDS_LAYERS PASS). ``make eco-equivalence`` then gave EQUIVALENT. Idle power at 7.692 ns and the clock report did not run
on the revision, and ``make eco-power-groups`` has no sign-off power table to read.

Hand-off views
~~~~~~~~~~~~~~

``make DESIGN=a818_xcvr4 views`` (5 min 39 s) and ``eco-views`` wrote 13 and 14 files with their manifests. Each
timing model, written in a session that holds its corner alone, lies within the 10 ps tolerance of the netlist on 414
outputs: slow latest 0 to +8 ps (``s_pix_tready[2]``), slow earliest -5 to +2 ps (``csr_ack``), fast latest -2 to +3 ps,
fast earliest -2 to +1 ps, for both revisions.

Worst paths
~~~~~~~~~~~

``make worst-paths`` on run 31's views wrote ``runs/r24_worst_paths_base.rst`` and ``runs/r24_worst_paths_eco.rst``.
The worst functional setup path of the base at the slow corner, +0.736 ns, runs from the link-domain reset
synchronizer ``u_core_link_link_reset.clear_n`` to a reset pin of lane 1's RX FIFO read synchronizer, 7.164 ns of it
in logic and buffers.

Not run, or not met
-------------------

- The hold-cell limit of 3,000 (run 31: 5,949); run 30, which met it (1,831), missed the insertion delay limit.
- Tests for the mutant survivors named above.
- The release runs of both levels, and release 2.0.
- The three-lane block's layout past its route check, and its sign-off with the mended RTL.
- The mutant check at three lanes with this bench.
- A second repair round for the route check's shift-mode hold on the three-lane block.
