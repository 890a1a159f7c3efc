Design review
=============

The plan was reviewed before design work by readers who had the requirements and the plan alone. Each finding below
gives the failing case, its severity, the fix that the design took, and the test or run that covers it. Findings R1 to
R10 come from the first review. C1 to C5 come from a second reading of the plan, each of which held for the plan as it
then stood. D1 to D5 come from a review of the four-lane configuration, and E1 to E7 from a review of the plan's
closure and release sections after the four-lane block's first full pass. F1 and F2 come from a review of the
mended commit path, container time-out, line status queue, CRC order and EOFa, by a reader who had no part in the
mends. Bench runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The packer writes three words in four cycles and the framer reads every second cycle. A single in-order queue
       of two writes meets the read bank at every read and fills within seven cycles, so the drain falls to half a
       word a cycle against 0.75 arriving.
     - serious
     - One holding register per bank, written in the next cycle that its bank is not read.
     - line-buffer model (variant with one queue fails, per-bank registers pass); bench ``test=workload`` phase 1,
       saturated RGB888 input
   * - R2
     - An unpaced transmitter sends a line every 13.98 us while the receiver shows one every 14.81 us, so a one-line
       receive buffer overflows within about 24 lines.
     - serious
     - Line pacing in the framer (``TX_LINE_PERIOD``, 0 = unpaced). The throughput figure is taken at the SerDes
       output with pacing off; loopback runs are paced.
     - bench ``test=workload`` (both phases), ``test=lock`` (full frame height of a small format)
   * - R3
     - Root gating stops the RX timing generator in vertical blanking, because no frame arrives for 45 lines.
     - serious
     - The timing generator and the sync outputs run while RX is enabled and a container arrived within the
       container time-out (interface specification, section Timing regeneration).
     - bench ``test=lock`` (sync outputs through blanking, lock held across frames), ``test=port_rx`` (the
       time-out whatever ``LOCK_OFFSET``)
   * - R4
     - The port register of ``s_pix_tvalid`` and the RX FIFO's pointer synchronizer sit behind the gates that they
       must open, so the first beat of a frame after idle is lost.
     - serious
     - An ungated branch per root for port valid and ready registers, pointer and reset-state synchronizers, toggles
       and gate enables; ``s_pix_tready`` stays 0 until the tree runs.
     - bench ``test=idle`` (first beat of a frame after idle, every lane)
   * - R5
     - A gated reg_clk misses a loss of synchronization during idle, and a counter read during idle sends its snapshot
       request into a stopped tree.
     - serious
     - Free-running reg_clk branch for the request register, status synchronizers and the interrupt; pending
       snapshots and updates are in every gate enable.
     - bench ``test=idle`` (``csr_irq`` on loss of synchronization, counter reads during idle)
   * - R6
     - ``rst_link_n`` clears the TX FIFO's read pointer while the core side keeps its write pointer, and the link side
       then sends stale words.
     - serious
     - Either domain's reset asserts both sides of each FIFO and handshake; each side is released by its own
       synchronizer; a partner in reset opens the gate.
     - bench ``test=resets`` (each reset alone at minimum length, swept across a link word)
   * - R7
     - After ``rst_core_n`` alone the core copy of the configuration holds reset values while the registers read back
       the written format.
     - serious
     - The register side sends the whole configuration again when a partner leaves reset; ``rst_reg_n`` forces reset
       values into both copies.
     - bench ``test=resets`` (configuration written, each reset alone, read-back against behaviour)
   * - R8
     - A base repaired against 8.0 ns leaves every core_clk path 0.299 ns short at 130 MHz, too many for a 3% ECO.
     - serious
     - Synthesis and repair with 0.3 ns of setup margin on core_clk; the base run records the endpoints under 0.3 ns.
     - base run record in runs/
   * - R9
     - Two SRAM pairs side by side need 2,090 um of width, more than a smaller outline gives.
     - minor
     - With fewer lanes the floorplan puts each TX pair above its RX pair.
     - first synthesis (LANES = 4 kept)
   * - R10
     - Figures of the plan: A_WEN setup, the port-register window, the trunk's insertion delay, the centre column's
       track count.
     - minor
     - Corrected in the plan; A_BM is tied off.
     - placed and routed timing, the insertion-delay script, the congestion map
   * - C1
     - An EOF needs the form that matches the running disparity, which only the encoder knows; a fixed form leaves
       the link at positive disparity and a conforming receiver rejects the next IDLE and SOF.
     - serious
     - The framer passes EOF through the TX FIFO as a kind; the encoder chooses D21.4 or D21.5 by its running
       disparity, also for EOFa; the decoder accepts both forms.
     - bench ``test=formats`` (SerDes words against the reference model), ``test=errors`` (both EOF forms
       received)
   * - C2
     - A reset of one domain asynchronously clears the far side of a FIFO while the other domain's logic samples it,
       so some of that logic's flops can take changing values.
     - serious
     - Every reset is now retimed on assertion as well as release, so no register changes between two edges of its
       own clock. Each side of a crossing isolates first (its outputs to its own domain held idle) and clears a fixed
       number of its own cycles later, once the other side is sure to be isolated. The minimum reset length rose to
       120 ns to cover the slowest side.
     - bench ``test=resets`` with the reset isolation checks: reset and isolation signals change only at an edge of
       their clock, a crossing register cleared by a reset finds the other side isolated, and a Gray pointer that a
       running side samples moves by one bit
   * - C3
     - A configuration written in separate accesses in the middle of a line changes the packer and the framer at
       different points, so lines are cut and shifted.
     - serious
     - Registers take effect together on ``COMMIT``, at the next frame start of each unit, or at once while disabled.
     - bench ``test=registers`` (change in mid-line takes effect at the next frame)
   * - C4
     - Received payload could be shown before its CRC is known, so a corrupted offset places bad data over a good
       frame's place.
     - serious
     - Payload and line status are released to the reader only after a good CRC; the output of a line starts at least
       one line period after it began to arrive (``LOCK_OFFSET``); bad lines show zero pixels.
     - frame-sequence model; bench ``test=errors``
   * - C5
     - A link or core reset during a counter read loses the snapshot handshake, and ``csr_ack`` never comes.
     - serious
     - The register side keeps the pending read and takes the snapshot again once the counting domain is out of
       reset; ``csr_ack`` waits.
     - bench ``test=registers`` (counter read during a link reset)
   * - D1
     - At four lanes the longest core_clk path from the pin at the middle of the north edge is 3,050 + 1,175 =
       4,225 um, against 3,660 um in the three-lane block. The three-lane routed tree ends at 2.851 ns, so the same
       buffering gives 3.05 to 3.3 ns, over the 3.0 ns limit.
     - serious
     - The tree is designed from a budget. The three-lane routed tree is split into the delay per mm from the pin to
       the root gates and the delay from the root gates to the leaves, buffer sizes, spacing and wire widths come from
       the kit's tables, and the first four-lane run is a routed trial.
     - the clock trial's clock report on the extracted database at the slow corner and maximum RC, with the latency to
       the sinks at the south corners (run record r17), and the clock report after the tree stage and on the routed
       database of every later run (run 25: 2.792 ns slow, run record r19)
   * - D2
     - Two full-size flows in CI, 267,618 synthesized cells together, cannot stay near 30 minutes.
     - serious
     - CI checks the four-lane block in full, with the functional checks, the flow through detailed routing, the early
       sign-off, the floorplan check and the equivalence of the routed netlist. It checks the three-lane block by
       sign-off's design and bench checks and by comparing its synthesis with release 1.1's netlist through a recorded
       SHA-256.
     - CI's time per job (run record r18), and CI's whole time at commit af35019, 2,068 s (run record r21)
   * - D3
     - The four-lane block, 153,615 standard cells, is above the capacity stated for one-level sign-off, about
       150,000 cells at 130 nm.
     - minor
     - Sign-off is expected to take 60 to 65 minutes, and the sign-off configuration sets its patience to match. If a
       check cannot finish, the fallback is a hardened lane.
     - the first whole sign-off of the routed four-lane database, with each check's run time and peak memory (run
       record r18: 1 h 42 min, 40.1 GB), that of run 25 (run record r20: 1 h 18 min, 41.3 GB), and run 25's
       SIGNOFF PASS of both levels, each alone on the machine (run record r21: base 1 h 48 min, 41.4 GB; revision
       2 h 3 min, 44.5 GB)
   * - D4
     - The four-lane views would carry the three-lane block's name.
     - minor
     - A top module ``a818_xcvr4``, after which every view is named. ``a818_xcvr`` is unchanged, and only the bench
       reads the lane-count define.
     - the four-lane bench, which fails without its define (run record r16); ``make two-blocks``, which reads release
       1.1's views and run 25's four-lane views into one session as two distinct cells and failed on run 23's
       four-lane views renamed to ``a818_xcvr`` (``doc/integration.rst``, Both blocks in one chip)
   * - D5
     - The released block is checked only at synthesis, and a four-lane step in a shared script would move the
       three-lane tree.
     - minor
     - Steps that only the four-lane block takes are tied to the four-lane configuration. ``make release-compare``
       compares the rebuilt three-lane base and revision with release 1.1, by the SHA-256 of the netlist, the routed
       DEF and the GDS recorded from release 1.1's manifests in ``runs/release_1_1.sha256.csv``. A GDS that differs
       only in its library and structure times passes on a second SHA-256 taken with those times set to zero. The
       comparison holds for release 1.1's RTL, so it runs at commit 6aff85a; the mended RTL changes the three-lane
       netlist, and ``make signoff`` no longer runs it.
     - that comparison, ``make release-compare`` (run record r18, and after runs 24 and 25, run record r19); the
       flow changes of run record r22 (routed test-input repair, fixed outline) are not compared
   * - E1
     - With sign-off's layout checks out of CI, a routed four-lane layout with router violations, an unrouted net or
       negative routed slack would pass CI, since the route step exits 0 whatever its reports hold.
     - serious
     - A route check after detailed routing (``make route-check``, ``scripts/route_check.tcl`` and
       ``scripts/route_check.py``), which ``route`` and ``gds`` depend on, fails on a violation in the router's report
       or the last count of its log, a signal net without wires, a driver without parasitics, and negative setup or
       hold slack in either mode at either corner, unless ``signoff/pending`` lists it. Only sign-off's slow routing
       check leaves CI.
     - the check seen to fail once on a bad input of each kind (run record r19), and CI's time per job
   * - E2
     - A four-lane setting in ``configs/a818_xcvr4.mk`` is overwritten by the Makefile, and the same value set in the
       Makefile moves release 1.1, while CI checks the three-lane block only at synthesis.
     - serious
     - Every setting that a configuration may change is a default (``?=``), and ``build/<design>/settings.txt``
       records the settings of each run. Up to release 1.1's RTL, CI built the three-lane flow to its routed DEF and
       compared the netlist and DEF with release 1.1; with the mended RTL it runs the three-lane bench only.
     - the CI job ``three-lane-flow`` up to commit 6aff85a and the settings of run 24 (run record r19); no CI job
       covers the three-lane flow with the mended RTL
   * - E3
     - Spare flops off the scan chains fail the floorplan and scan shift checks, and a spare flop put to use later
       could not be reached by scan.
     - serious
     - The spare flops are scan flops, stitched into the 16 chains by location, and clocked from a core_clk tap of
       their own lane band before the tree is built.
     - the floorplan check, scan shift, clock report and idle power on the four-lane layout with spares (run record r19)
   * - E4
     - The functional change planned after release 2.0 would break the frozen levels' bench and could not reach the
       130 MHz revision, whose rounds are proved equal to the frozen RTL.
     - serious
     - The RTL change and its tests go in a patch applied to a copy, with their own sign-off configuration, a
       metal-only frozen check and equivalence with the patched synthesis, on both four-lane revisions.
     - not yet covered, since the change follows release 2.0
   * - E5
     - The three-lane levels would no longer be signed off while the shared bench changes, since the comparison with
       release 1.1 proves the layout and not the bench.
     - serious
     - ``make signoff-three-lane`` runs the whole sign-off of ``a818_xcvr`` and then ``a818_xcvr_eco`` with the bench
       of the checkout, one at a time, in a session of its own.
     - not yet covered: that run belongs to release 2.0
   * - E6
     - The ECO loses 0.308 ns on each core_clk path (8.0 - 7.692 ns with the 0.24 ns uncertainty kept), so R8's
       0.3 ns margin is 8 ps short.
     - minor
     - The base's record counts the endpoints under 0.308 ns at sign-off.
     - that count in run record r19 (run 24: 2 endpoints; run 25: 1), and the ECO round's size (run 24: 454 cells,
       0.24%; run 25: 83 cells, 0.04%), with the revision's SIGNOFF PASS at 7.692 ns (run record r21)
   * - E7
     - The plan's section on the four-lane clock trees described a spine that was not built.
     - minor
     - The specification's section Clock trees of the four-lane configuration describes the tree as built, with the
       lane taps, the root gate branches and the spare taps.
     - run record r17 and the clock report of every run
   * - F1
     - ``rst_reg_n`` held low for 20 us in a paced loopback: the core side is isolated and reads the held copies only
       while an update is pending, so from 1 us to 20 us after the fall ``s_pix_tready`` is 1 in 975 core_clk cycles,
       15 frames start and ``m_pix_de`` is 1 in 127 cycles. Held 150 us behind a half-taken TX commit, the framer
       sends a 32-pixel header with 48-pixel lines.
     - serious
     - While the register side is in reset, the core side loads the held copies as a forced update once the held
       reset has reached core_clk through a synchronizer, so every lane is disabled for as long as the pin is low.
     - bench ``test=port_tx`` (``rst_reg_n`` held 20 us and 150 us)
   * - F2
     - A container header arrives while the raster is inside the active area and more than four of its lines have
       closed before the next output line start: the resolve steps one entry or line a cycle and has five cycles, so
       that line (line 10 of a 20-line mono 8 container at ``LOCK_OFFSET`` 1105) shows zero pixels in 6 of 8 frames
       and counts in ``RX_UNDERFLOWS``, although it closed 952 ns before its output started.
     - minor
     - After a header inside the active area the unpacker drops the new container's lines up to the current line as
       they close, once the timing loop can no longer set the raster, and frees their words from the next line start.
     - bench ``test=port_rx`` (a header 40 beats into active line 8 of 20-line YCbCr containers)
