r22: port faults mended, and the four-lane block laid out again from the mended RTL (runs 26 to 28)
====================================================================================================

Ten faults of the RTL were found by tests at the block's ports, against the requirements, Fibre Channel (FC-FS) and the
interface specification. Both blocks share the RTL, so each is in ``a818_xcvr`` and ``a818_xcvr4``. Each mend has a
bench test that fails on the RTL of commit 6aff85a and passes on the mended RTL, and the interface specification states
each rule once. The four-lane base was laid out again from the mended RTL, and its revision made again by the ECO
round. Release 1.1 (three lanes) carries all ten faults.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - mend
   * - CRC word sent high byte first
     - the framer put the ``zlib.crc32`` value into the FIFO word byte [31:24] first, and the deframer compared the
       received word in the same order, so the block's own loopback passed
     - the framer sends the CRC low byte first (the order of the IEEE 802.3 FCS that FC uses) and the deframer checks
       that order
   * - EOFa sent as FC's EOFdt (K28.5 D21.4 D21.4 D21.4)
     - ``EOFA`` in the framer, ``EOFA_WORD`` and the abort detection in the encoder, ``found_eofa`` in the decoder
     - K28.5 D21.4 D21.7 D21.7 (D21.5 from positive disparity) in all four; EOFdt is no delimiter of the block
   * - a commit waiting for a frame start kept a lane from being disabled
     - a queued commit launched only once the pending update was taken, and a unit takes it only at a frame start or
       a good container header
     - a commit queued behind an update in flight sends that direction a cancel (``u_tx_cancel``, ``u_rx_cancel``), and
       the core side drops an update that no unit has begun to load
   * - the container time-out counted frame wraps
     - ``recent`` fell at the second frame wrap once ``position`` exceeded ``LOCK_OFFSET + LOCK_WINDOW``, a sum that can
       exceed the frame; the deframer counted its own two wraps
     - one count of beats from the last arrival, 2 x ``H_TOTAL`` x ``V_TOTAL`` + ``LOCK_WINDOW``, ends the raster, the
       lock and the deframer's container in the same cycle
   * - line statuses of ended containers shown as current
     - a one-bit container tag, and stale statuses dropped only at a line start
     - a good container header empties the status queue and frees the earlier container's words at once; lines whose
       slot has passed are dropped between line starts
   * - at most four lines waiting to be shown
     - a four-entry status queue that dropped a status pushed while full
     - eight entries, each a run of lines extended in place, so a run of good lines takes one entry
   * - ``rst_reg_n`` during a half-taken TX commit left the pixel input open
     - ``pixel_seen`` and ``framer_seen`` were cleared only by the taken pulse or the core reset
     - both marks hold only while an update is pending
   * - a first container after the raster stopped was taken a frame late
     - the RX core_clk gate followed a busy term that left out the timing loop after an arrival
     - the gate stays open from the arrival until the loop has set the raster
   * - every line framed as 0xFFFF after 65,535 lines without ``s_pix_tuser``
     - ``line_number + 1`` wrapped to 0 in 16 bits
     - the line number stops at 0xFFFE
   * - active lines at or above ``RX_LINES`` counted as underflows
     - the unpacker flagged an underflow whenever no status covered the line
     - such lines are not resolved: they show zero pixels and count nowhere

Tests
-----

The new checks run in two sign-off bench runs, ``test=port_tx`` (link words, commits, register resets in a commit) and
``test=port_rx`` (time-out, first arrival, line buffer), each with the block reset between its parts, since sign-off
takes at most 12 bench runs. The bench's monitor, link model and receive checker, and the Python reference model and
its vectors (``model/gen_cases.py``), follow the FC CRC order and EOFa.

.. list-table:: Port tests on the RTL of commit 6aff85a and on the mended RTL (Verilator, four lanes)
   :header-rows: 1

   * - test
     - RTL of 6aff85a
     - mended RTL
   * - ``port_link`` (CRC characters 86 d6 e5 e9 of the fault's example, FC EOFa in both forms, FC frames received,
       66,000 lines after ``TX_LINES``)
     - fails every check (58 passed, 3,885 errors)
     - passes
   * - ``port_commit`` (a disable behind a waiting commit, TX and RX, within 300 ns of ``csr_ack``; D_ID moved by a
       disable and an enable; ``rst_reg_n`` in a half-taken commit, three trials)
     - fails every case (133 passed, 323 errors)
     - passes
   * - ``reset_in_commit``
     - fails (89 errors)
     - passes
   * - ``port_timeout`` (LOCK_OFFSET 1584, 1595, 0 and 1; a header alone after a stop; the block's own TX at
       1080p60 in 45-line frames)
     - fails: outputs never stop at 1584 and 1595, stop 9 and 21 beats early at 0 and 1, no hsync after a lone header
     - passes (137 checks)
   * - ``port_buffer`` (bursts of 8 x 63, 5 x 200, 6 x 160 and 20 x 48 words; the two container cases of the fault;
       lines beyond ``RX_LINES``)
     - fails: RX_OVERFLOWS 12, 4, 8 and 63 in the bursts, 13 and 6/7 in the container cases, underflows beyond
       ``RX_LINES``
     - passes (437 checks)
   * - ``buffer_bad_lines`` (16 lines of 48 words, lines 1 to 9 odd lost to CRC errors)
     - fails
     - fails: good lines 8 and 10 to 15 show zero, RX_OVERFLOWS 7 (a listed miss, in no sign-off run)

``port_tx`` took 12.3 s with the held-reset cases of review finding F1 and ``port_rx`` 8.7 s of Verilator wall time at
four lanes, and sign-off's bench check passed 17 of 17 items with its 12 runs in 189 s.

Run 26: the first layout of the mended RTL
------------------------------------------

Run 26 rebuilt the four-lane block from an empty build folder with the mended RTL, in 9 min 34 s to the route check
on this machine (8 threads). The floorplan solved a new die from the larger netlist, 2367.68 x 3078.02 um, since
the script took the outline from the utilization target; the fixed outline of the specification's limits is
2346.08 x 3051.56 um. Sign-off's slack, clocks, size and structure checks passed on it (``--only``), and electrical
failed on three scan-enable pins:

::

  FAIL  electrical   17 of 19 items passed, 417 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_xcvr.u_lane[1].u_lane.u_rx.u_aligner.received[0][20]$_DFF_PP0_/SCE 2.527 ns (at most 2.507)
  PASS  slack        42 of 42 items passed, 419 s
  PASS  clocks       16 of 16 items passed, 1006 s

The routed repair passes over the nets behind the constants on ``scan_en`` and ``test_mode``. The route stage now
repairs slew and load once more on extracted wires with the two inputs set free, and electrical passed 19 of 19 on
the route stage run again. The clock report gave 3.392 ns of core_clk insertion at the slow corner, at a lane 1 TX
buffer flop, against the plan's 3.0 ns, and the area breakdown 3,068 hold cells against the limit of 3,000. The ECO
round changed 4,515 cells (2.35%), 3,708 of them hold buffers on paths that start at the register copies in reg_clk.

Run 27: the fixed outline
-------------------------

The floorplan takes the die from the configuration's ``OUTLINE`` where one is set, and the floorplan check holds the
starting utilization at no less than the 62% that the outline was sized for (63.98% by the check's row area; the
check failed at 60.17% with a smaller netlist area given to it). Run 27 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (RTL of release 1.1)
     - run 26 (solved die)
     - run 27 (fixed outline)
   * - die
     - 2346.08 x 3051.56 um
     - 2367.68 x 3078.02 um
     - 2346.08 x 3051.56 um
   * - synthesized cells (without buffers and ties)
     - 153,615 (142,774)
     - 158,377 (147,821)
     - 158,377 (147,821)
   * - route check setup, func slow
     - +0.133 ns
     - +0.120 ns
     - +0.048 ns
   * - route check hold, func fast
     - +0.057 ns
     - +0.056 ns
     - +0.058 ns
   * - utilization after routing (flow)
     - 83.2%
     - 83.4%
     - 84.8%
   * - core_clk register arrival, slow, flow's extraction
     - 1.942 to 2.660 ns
     - 2.345 to 3.207 ns
     - 2.410 to 3.372 ns
   * - hold cells (area breakdown)
     - 1,750
     - 3,068
     - 2,567
   * - ECO cells changed at 7.692 ns
     - 83
     - 4,515
     - 592

The ECO round on run 27 started from +0.129 ns of setup slack at 7.692 ns on its own extraction and added 514 hold
buffers. Its whole base sign-off in ``make signoff SIGNOFF_FLAGS=--record`` was stopped after 11 minutes to free the
machine for the trial of the tie grouping below, once the design review had found fault F1, whose mend needs a new
layout. These checks had ended:

::

  PASS  bench        17 of 17 items passed, 258 s
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  crossings    11 of 11 items passed, 346 s
  PASS  coverage     3 of 3 items passed, 467 s
  FAIL  electrical   15 of 19 items passed, 664 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _144222_/Y 304 fF (at most 300)
        fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_xcvr.u_lane[1].u_lane.u_rx.u_buffer.g_bank[0].u_sram.u_macro/A_BIST_DIN[63] 0.3829 ns (at most 0.38)
  PASS  slack        42 of 42 items passed, 683 s

The SRAM pins hang on one tie cell, placed at (552, 2506) um, whose group holds pins of lane 0's RX bank 1, lane 1's
RX bank 0 and lane 1's TX bank 0: the tie grouping cuts its sorted pins at multiples of the group size, which can
join pins of banks far apart, and the tie nets are kept from repair. A grouping that also cuts at the widest gap of
any group over 100 um was tried on run 27's netlist: it made 1,983 tie cells against 1,369, and moved the placement
enough that a functional-mode path from ``scan_in[14]`` to its chain's first flop (lane 0 RX aligner, link_clk)
missed its 7.5 ns bound between clocks by 0.134 ns. That change was not kept.

The core_clk trunk from the pin to the lane taps has five buffer levels in runs 26 and 27 against three in run 25,
and the tree's path depth is 13 to 16 against 11 to 13. The latest sink in run 26 was reached through
1.43 ns of trunk and 1.69 ns from the lane tap. The cause is not settled.

Review of the mends, and run 28
-------------------------------

A review of the mended commit path, time-out, status queue, CRC order and EOFa, by a reader who had no part in the
mends, found two faults and showed both in simulation (review table, F1 and F2). F1: ``rst_reg_n`` held low for
longer than about 1 us left every lane enabled, since the core side reads the held copies only while an update is
pending and the forced update comes only after the release. Held 20 us, a paced loopback took 96 beats and started
15 frames; held 150 us behind a half-taken TX commit, the framer sent a 32-pixel container header with 48-pixel lines.
The core side now loads the held reset configuration as a forced update while the register side is in reset, once
the held reset has reached core_clk through a synchronizer (a new crossing, listed). ``test=port_tx`` holds
``rst_reg_n`` 20 us and 150 us on every lane: on the RTL before this mend it failed with 52 errors (four lanes) and 39
(three lanes), and it passes after it (573 checks, 12.3 s). The bench probe measured ``s_pix_tready`` at 0 within
109 ns of the fall and the RX outputs at 0 within 216 ns. F2 (minor, open): the first active line after a container
header that arrives inside the active area can show zero pixels when more than four of its lines have closed.

Run 28 is run 27 with the F1 mend, from an empty build folder, 16 min 54 s with 8 threads to the end of the ECO
round:

::

  worst slack of a818_xcvr4 (ns)
  func   slow    setup  +0.202
  func   fast    hold   +0.058
  route check: all passed
  PASS 321 cells changed, 0.17% of the start, at most 3.00%
  core_clk: 24094 register clock pins, arrival 2.195 to 3.749 ns
  pixel port registers: 432, mean arrival 2.735 ns, farthest 0.570 ns from the mean

``make clock-report`` on run 28, slow corner (the fast corner did not run after the slow one failed):

::

  FAIL slow: core_clk insertion delay 3.960 ns at u_xcvr.u_lane[1].u_lane.u_csr.g_irq_event[2].g_core.u_event_sync.u_seen_sync.stage1$_DFF_PP0_/CLK (limit 3.00)
  FAIL slow: pixel port registers within 0.635 ns of their mean arrival 2.842 ns (limit 0.30)

``signoff/pending`` lists both misses under the key ``clock-report``, and the electrical miss below under
``a818_xcvr4:electrical``. The route check's reader of that file had
refused a key without a colon; it now leaves such rows to the project's other scripts, and still fails on a row
without a reason (seen on a bad file).

Sign-off's checks run alone on run 28 (``--only``, stopped in its clocks check to free the machine for CI):

::

  PASS  size         2 of 2 items passed, 32 s
  PASS  placement    3 of 3 items passed, 48 s
  PASS  structure    7 of 7 items passed, 67 s
  FAIL  electrical   11 of 19 items passed, 609 s
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_xcvr.u_lane[1].u_lane.u_rx.u_buffer.g_bank[0].u_sram.u_macro/A_BM[44] 0.9677 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.bank_stage1$_DFF_PP0_/Q 304.5 fF (at most 300)
  PASS  slack        42 of 42 items passed, 612 s

The core_clk arrival range was 2.005 to 3.009 ns after the tree stage and 2.253 to 3.750 ns after global routing, and
the pixel-port spread went from 0.073 to 0.452 ns in the same step. The latest sinks are lane 1's register-block flops
behind its lane tap, at 3.70 ns by sign-off's extraction rules. Runs 26 and 27 show the same step of about 0.7 ns at
global routing. Its cause, and whether the clock nets of a lane tap are routed round congestion, is the next question
for the tree; the plan's hand-built trunk has not been tried.

Mutants
-------

``signoff run --only mutants`` on the mended RTL with the port tests (20 min 14 s, 7 threads) meets the bar of the draw
over all modules and misses that of the control draw with 13 of 20 (bar 14). The draw was the same before and after
the F1 mend. ``signoff/pending`` lists it with the survivors.

CI
--

``.ci/run`` in a fresh clone with an empty HOME: at commit 9246ccf every job passed but the three-lane bench, whose
``test=port_rx`` ran into the 2 ms watchdog at three lanes (2.15 ms of simulated time). The run list gives port_rx a
5 ms watchdog from commit e8d10e6, and at commit d61ffd7 CI passed whole in 1,329 s, with the four-lane mutants open
as ``signoff/pending`` lists them.

Not run, or not passed
----------------------

- No whole sign-off of the mended RTL at either level, no record run and no release run. ``runs/signoff.csv`` still
  holds run 25's figures for the four-lane levels, so the next whole runs need ``--record``.
- On run 28: the clock report at the fast corner, area breakdown, power by group and the hand-off views. Its idle
  ratio is 0.112 against the limit of 0.15 (``make idle-power``: 25.42 mW idle, 226.65 mW workload, standard cells).
  The revision's sign-off and its checks. Run 28 passed ``make scan-shift`` (16 chains, 2,101 to 2,102 flops,
  33,629 in all), ``make gds-layers`` (no TopMetal2 or TopVia2 shape), ``make equivalence`` (EQUIVALENT) and
  ``make check-floorplan``.
- The three-lane block with the mended RTL: no layout and no sign-off; its bench passes every sign-off run.
- The tie grouping that cuts at the widest gap (tried on run 27's netlist, not kept) and the clock trunk by hand.
