Design review
=============

The plan was reviewed before design work by readers who had the requirements and the plan alone. Each finding below
gives the failing case, its severity, the fix that the design took, and the test or run that covers it. Findings R1 to
R10 come from the first review. C1 to C5 come from a second reading of the plan, each of which held for the plan as it
then stood. Bench runs are named by their plusargs in design.json.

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
     - The timing generator and the sync outputs run while RX is enabled and a container arrived within the last two
       output frame periods.
     - bench ``test=lock`` (sync outputs through blanking, lock held across frames)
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
