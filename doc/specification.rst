Design specification
====================

``a818_xcvr`` holds three ARINC 818 lanes of the cockpit display controller in IHP SG13G2. Each lane is a full-duplex
pair of a video transmitter and a video receiver. The transmitter takes AXI4-Stream pixels from the display engine and
sends Fibre Channel frames as 40-bit 8b/10b words to an outside SerDes at 4.25 Gbaud. The receiver aligns and decodes the
SerDes words, checks and parses the frames, and gives pixels to the video compositor with regenerated video timing. What
is seen at the ports and registers is given in the interface specification. This document gives the implementation: the
units, the budgets and margins, the memories, the clocks and resets, the floorplan, the clock trees and the power grid.

The block is implemented flat as one level, ``a818_xcvr``. Its sizing parameter is ``LANES`` (3; 2 to 4 accepted), which
sets the number of lanes and of SRAMs (four per lane). The four-lane configuration ``a818_xcvr4`` is described in the
section Four-lane configuration.

Lane pipeline
-------------

Every unit has one clock, except the FIFOs between clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``tx_pixel_in``
     - core_clk
     - AXI4-Stream input registers, TUSER and TLAST checks
   * - ``tx_packer``
     - core_clk
     - RGB888, YCbCr 4:2:2, mono 8 and mono 12 into 64-bit payload words
   * - ``line_buffer`` (TX)
     - core_clk
     - one line of payload in two interleaved banks
   * - ``tx_framer``
     - core_clk
     - line pacing, container header frame, line frames, header, CRC-32, EOF
   * - ``crc32_word``
     - core_clk
     - CRC-32 over one 32-bit word a cycle, in the framer and the deframer
   * - ``tx_fifo``
     - core to link
     - framer words with their kind (data, SOF, EOF) to the encoder
   * - ``tx_encoder``
     - link_clk
     - IDLE fill, four 8b/10b encoders with running disparity, EOF form by disparity, 40-bit output register
   * - ``rx_aligner``
     - link_clk
     - K28.5 search over 80 bits, 40-bit word alignment, loss and regain of synchronization
   * - ``rx_decoder``
     - link_clk
     - four 8b/10b decoders, code and disparity errors, ordered sets, frame delimiting
   * - ``rx_fifo``
     - link to core
     - frame words only, from SOF to EOF
   * - ``rx_deframer``
     - core_clk
     - CRC check, header and container header parse, sequence rules, payload into line slots, line status queue
   * - ``line_buffer`` (RX)
     - core_clk
     - one line of payload in two interleaved banks
   * - ``rx_unpacker``
     - core_clk
     - line statuses against the raster, 64-bit payload words into 48-bit beats of two pixels
   * - ``rx_timing``
     - core_clk
     - pixel-strobe NCO, loop locked to container arrival, h and v counters, container time-out
   * - ``rx_pixel_out``
     - core_clk
     - AXI4-Stream output and sync outputs at fixed offsets from the timing generator
   * - ``lane_csr``
     - reg_clk
     - the lane's registers, configuration crossings, counters and snapshots, status and interrupt events

The top adds ``csr_bridge`` (the register port, lane select, global registers and the interrupt), the reset
synchronizers and each lane's clock gates. SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x64``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_bit`` and ``reset_sync``.

Throughput
~~~~~~~~~~

The link carries 4.25 Gbaud, which is 106.25 million 40-bit words or 425 MB of data a second. Each framer and deframer
handles one 32-bit word per core_clk cycle, 500 MB/s at 125 MHz, which is 18% above the link word rate. A 1920-pixel
RGB888 line is 5,760 bytes, sent as three frames of 1,920 bytes. Each frame adds SOF, six header words, CRC and EOF, and
at least six IDLE words follow it, so a frame takes 495 link words and a line 1,485, or 13.98 us. A 1080p60 line period
is 14.81 us (1,125 lines at 60 Hz), so the link has 6% margin. Saturated, a lane carries 1,920 pixels every 13.98 us, or
137 Mpixel/s, against the 129.6 Mpixel/s that 1080p60 needs.

The framer paces each line's first frame by ``TX_LINE_PERIOD`` (design-review finding R2), so that the link carries the
video's line rate whatever the display engine's bursts, and a receiver with one line of buffer can follow. At 125 MHz a
1080p60 line is 1,851.9 core cycles, and ``TX_LINE_PERIOD`` = 1,851 keeps the link just ahead of the source.

Read path
~~~~~~~~~

Two loops are one cycle by architecture: the unpacker's read pointer update and the CRC-32 state update. Both are kept
free of any other logic in that cycle. A received line is read out in at most five core_clk cycles from its address to
the pixel output: the address register at the SRAM pins, the SRAM read, the capture flops at the SRAM output pins, the
bank select register, and the unpack and output register. The unpacker reads ahead through a small prefetch queue so
that a beat is ready at each strobe.

Receive timing
~~~~~~~~~~~~~~

A line is readable only once all its frames have passed their CRC (finding C4), which is 13.98 us after the line began to
arrive at full rate. The transmitter's next line overwrites the oldest words of the 1,024-word buffer once it is 304 words
ahead, which is about 20 us after the first line began. ``LOCK_OFFSET`` (43,875 beats for 1080p60) places the first
active output line 16.5 us after its container header, inside that window with about 2.5 us of margin on each side.

Frame delimiters
~~~~~~~~~~~~~~~~

The framer sends the CRC word least significant byte first, so the first CRC character on the link carries bits [7:0] of
the ``zlib.crc32`` value of the header and payload bytes. The deframer reads the last word before the EOF in the same
order for its check. The framer closes a frame that a disable cuts, and the encoder one whose words run out, with EOFa:
K28.5 D21.4 D21.7 D21.7, or K28.5 D21.5 D21.7 D21.7 from positive disparity. The encoder counts every EOFa in
``TX_ABORTS`` by the D21.7 in its third character. The decoder takes either form as an abort, and
K28.5 D21.4 D21.4 D21.4 inside a frame is a word error that makes the frame bad. The framer's line number stops at
0xFFFE, so every line after ``TX_LINES`` lines of a frame is dropped without a frame until the next ``s_pix_tuser``,
however many arrive.

Line statuses
~~~~~~~~~~~~~

The deframer passes line statuses to the unpacker through a queue of 16 entries of 35 bits, each a run of good lines:
first line (12 bits), last line (12) and end (11), the word after the run's words. Lines follow each other around the
buffer, so a run begins where the one before it ends, and the deframer holds the word where the head's first line
begins. A line that holds no words, because none of its frames was committed, takes no entry and is a gap in the line
numbers. A bad line that holds words takes no entry either. Its words are added to the end of the last entry, or move
the start of the next run while the queue is empty, and they are freed when that entry is passed or shown, which is no
later than the bad line's own output line. Beside the queue the deframer gives the count of closed lines of the
container, so that a line below it that is in no entry is known to be closed without words.

A good line that follows the last entry's last line extends that entry in place, so a run of good lines takes one entry,
and a new entry is taken only where a bad or missing line ends a run. The head is never extended, because the unpacker
may take it in the same cycle. The entries move down one place when the head is taken, so the unpacker decides from
registers. The unpacker takes a run one line at a time, and each step moves the head's first line on by one and its
start by W words. The head's line is taken only once its words have landed in the banks.

The unpacker keeps a floor, the lowest line of the container that it has neither taken nor dropped. The lines from the
floor up to the head's first line, or up to the closed count while the queue is empty, form a gap, which the unpacker
takes or drops in one cycle and which shows zero pixels without an underflow. Each active line below ``RX_LINES`` is
resolved at its start, six cycles ahead of its read, and between line starts the unpacker drops, a gap or a line a
cycle, every line whose output line in the current frame has started. A line below the floor, a line not yet closed and
a resolve still undecided at the read show zero pixels and count an underflow. Active lines at or above ``RX_LINES`` are
not resolved. While a time-out has stopped the raster, the unpacker takes each run as it arrives and frees its words,
and RX disable flushes the queue and the buffer.

A good container header empties the queue in the next cycle and moves the release pointer to the word after the last one
that the earlier container wrote, and a line still being shown then ends in zero pixels. When the header arrives in an
active line that another active line of the frame follows, the start of that next line drops every line of the new
container up to the current one. The unpacker therefore drops those lines as they close, and frees their words only from
that start. It begins once the timing loop can no longer set the raster and the line number has followed a set, which is
8 core_clk cycles after the arrival, or 32 when the header takes a commit and the frame size is derived again. The
timing generator gives the line number and whether another active line follows in every cycle for this. At the link word
rate at most two lines of the new container close in 32 cycles, so the first resolve after the header is decided in time
however many lines have closed.

Each entry holds at least one good line that waits, the head's second entry too, and each good line holds W words of
the 1,024, so the entries in use are never more than the good lines that the buffer holds. The 16 entries are counted
from the words, 1,024 / 64: with lines of 64 words or more, every line that fits in the 1,024 words is kept, whatever
the pattern of good, bad and missing lines, as the interface specification, section Line buffer, asks. With shorter
lines, a good line that finds the 16 entries taken, which needs it and 16 or more other good lines waiting at once in
separate runs (32 lines or more), is lost and counted in ``RX_OVERFLOWS``, its words go to the last entry, and it shows
zero pixels.
That departs from the interface specification for lines of under 64 words. Keeping every pattern of short lines needs
state that grows with the lines the buffer can hold: with one-word lines, which up to 1,024 good lines among the 4,095
lines of a container can wait, the choice of those lines alone is 3,317 bits a lane, some 13,000 flops over four lanes
beside the block's 33,317, for which the fixed outline, about 85% full after routing, has no room.

Container time-out
~~~~~~~~~~~~~~~~~~

The timing generator counts beat strobes from each container arrival, which is two core_clk cycles after the header's
EOF leaves the RX FIFO, and stops the raster after 2 x ``H_TOTAL`` x ``V_TOTAL`` + ``LOCK_WINDOW`` of them. The last
beat shown therefore comes that many beats after the arrival, whatever ``LOCK_OFFSET``. The sum is derived from the
frame size after each configuration load, and the deframer ends its container and the lock falls on the same time-out.
The sum and the 27-bit count are each built from two halves, with carry chains of at most 14 bits. Without beats (an
increment clamped to 0) no time-out comes.

The loop sets the raster six core_clk cycles after the arrival. The place it sets follows the strobes from the arrival
on, except those in its compare, wrap and set cycles, so a set lands up to three beats late, as the interface
specification allows.

Memories
--------

Each lane direction holds one line in two interleaved RM_IHPSG13_1P_512x64_c2_bm_bist banks, even words in bank 0 and
odd words in bank 1: 1,024 words of 64 bits against 720 for a 1920-pixel RGB888 line. Each bank is single-port. In one
cycle one bank can be written while the other is read. When both want the same bank, the read wins and the write waits
in that bank's own holding register, which is written in the next cycle that the bank is not read (finding R1).
Sequential words alternate banks and no bank is read in two successive cycles, so each holding register empties the cycle
after it blocks. Only whole words are written, so A_BM is tied to all ones. The BIST ports are tied inactive, and A_DLY
is tied to 1 as the datasheet requires.

The writer publishes a commit pointer and the buffer passes it on to the reader only once every word below it has
landed in its bank, so a read never passes a write to the same address. The reader publishes a release pointer, and a
write at or beyond release pointer plus 1,024 is refused, so a write never overwrites a word that the reader has not yet
taken. Both pointers are 11 bits: a 10-bit word address and a wrap bit.

The SRAM read is the tightest path. At the slow corner A_CLK to A_DOUT is 6.4 to 6.7 ns, or about 6.8 ns with the 5%
derate, which leaves about 0.8 ns at 125 MHz and 0.5 ns at 130 MHz for wire, setup and skew. A_DOUT is therefore
captured by flops placed at the pins with no logic in front of them, and the bank select follows in the next cycle. The
SRAM clock pins are clocked early by a designed amount, about 0.5 ns, relative to the capture flops, which the input pins
can afford (the address setup is negative, and A_WEN setup is 0.3 to 1.0 ns).

The frame-sequence rules and the line buffer's two-bank pipeline are model-checked (the protocol models document).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 8.0 ns (7.692 ns after the ECO)
     - chip clock generator, north edge
     - pixel paths, packer, line buffers, framer, deframer, unpacker, timing
   * - ``link_clk``
     - 9.411 ns (106.25 MHz)
     - SerDes, east edge, asynchronous
     - SerDes buses, encoder, aligner, decoder
   * - ``reg_clk``
     - 20.0 ns (50 MHz)
     - housekeeping, north edge, asynchronous
     - register port, lane registers

Setup uncertainty is 3% of the period and hold uncertainty 50 ps. Setup is signed off at the slow corner
(slow_1p08V_125C, maximum RC, 5% OCV), and hold at the slow and fast corners. The RTL is pipelined for 7.69 ns because
the ECO may not change it, and the base is implemented at 8.0 ns with 0.3 ns of setup margin on core_clk (finding R8).

Each domain has its own active-low reset, taken through a two-flop ``reset_sync`` in that domain both when it is
asserted and when it is released, so that a reset never changes a register between two edges of its clock. The clocks
run while a reset is asserted. A FIFO or handshake between two domains is reset on each side by a ``crossing_reset``,
one per side of each pair of domains (core and link, core and reg, link and reg), fed with the AND of both reset pins.
Each side first isolates, holding its outputs to its own domain idle and ignoring what it synchronizes from the other
side, and clears its registers a fixed number of cycles later: 10 core_clk cycles (92 ns at the ECO's period), 8
link_clk cycles (94 ns) or 1 reg_clk cycle (60 ns with the synchronizer). The other side isolates within four of its
own cycles, at most 80 ns for reg_clk and 38 ns for link_clk, so no side ever samples a pointer, toggle or held word
while its partner clears it (design review case C2). The held configuration is cleared by a four-stage
``reset_sync`` of ``rst_reg_n`` for the same reason. The slowest side clears within 113 ns, so the minimum reset
length is 120 ns, six reg_clk cycles.

In the ``shift`` mode the tester drives the three clocks from one 25 MHz scan clock, with ``test_mode`` and ``scan_en``
at 1. Every flop is on one of 16 chains, balanced to within one flop. A lockup latch is placed where a chain passes from
one clock tree to another, and no chain ends on a synchronizer's first stage.

Configuration commits
~~~~~~~~~~~~~~~~~~~~~

A commit copies the written registers of a direction into its held copy and sends that direction an update through a
toggle handshake into core_clk. ``lane_csr`` marks each direction whose registers were written since the last commit
(``tx_dirty``, ``rx_dirty``). A direction that is not marked holds the same values as an update of it still in flight,
so that update goes on and no new one is sent. A commit that changes RX alone therefore leaves a TX update in flight
alone, and TX is sent the same values again only when it has none in flight. If an update is still in flight in a marked
direction, the commit waits in ``lane_csr`` and sends that direction a cancel through a second handshake
(``u_tx_cancel``, ``u_rx_cancel``). The copy is made once the cancel is answered, and the ``COMMIT`` write is
acknowledged only then, so no register written after it reaches the copy.

The core side answers the cancel of any update that is not forced as taken, within one round trip of the handshakes. An
update that none of its units has begun to load (the pixel input and the framer for TX, the deframer for RX) is dropped.
A TX update that the pixel input has loaded at an ``s_pix_tuser`` while the framer has not yet reached that frame's
container is withdrawn by closing both units as a disable does. The framer ends a frame in progress with EOFa and
flushes the line buffer and the line information, and the lines taken under the withdrawn values are never sent. Both
units are then disabled and take the next update at once. The deframer loads an RX update in one cycle and has no
half-taken state. A forced update is never cancelled and loads at once. While the register side of the crossing is
isolated by a core or register reset, the core side reads no held copy, so a commit makes its copy at once and the
forced update after the reset carries it. The TX path keeps its per-unit load marks only while an update is pending, so
a register reset that drops a half-taken update leaves both units free to take the forced update at once.

While the register side is in reset, its held copies stand at their reset values, and the core side loads them as a
forced update in both directions. The held reset reaches core_clk through a synchronizer (``u_held_reset_sync``), and
the load starts only once it has arrived, so it never meets a held copy that is still changing, and it ends with the
isolation, before the register side can commit again. Every lane is therefore disabled for as long as ``rst_reg_n`` is
held low (review finding F1), and the forced update after the release applies the reset configuration once more.

.. list-table:: Latency of a commit that disables both directions, from the rise of ``csr_ack``, bench probe
   :header-rows: 1

   * - case
     - core_clk
     - ``s_pix_tready`` 0
     - deframer disabled
     - ``COMMIT`` clear
   * - alone
     - 8.0 ns
     - 28 to 32 ns
     - 20 to 24 ns
     - 90 ns
   * - alone
     - 7.692 ns
     - 26 to 31 ns
     - 18 to 23 ns
     - 90 ns
   * - behind a commit that no unit has taken
     - 8.0 ns
     - 28 to 32 ns
     - 20 to 24 ns
     - 90 ns
   * - behind a commit that no unit has taken
     - 7.692 ns
     - 24 to 29 ns
     - 16 to 21 ns
     - 90 ns
   * - behind a commit that the pixel input has taken
     - 8.0 ns
     - 48 to 52 ns before
     - 28 to 32 ns
     - 110 ns
   * - behind a commit that the pixel input has taken
     - 7.692 ns
     - 49 to 55 ns before
     - 24 to 29 ns
     - 90 to 110 ns

The ``csr_ack`` of the ``COMMIT`` write came 150 ns after ``csr_req`` rose in both cases behind a commit, against 50 ns
alone, and the pixel input behind a half-taken commit was closed by the cancel before it. The RX outputs follow the
deframer's disable by 14 core_clk cycles, so they are at 0 from at most 144 ns after ``csr_ack``. These figures give the
interface specification's bounds of 300 ns and of 200 ns for the later ``csr_ack`` (section Lane configuration).

Clock gating
~~~~~~~~~~~~

The core_clk tree of each lane direction is gated at its root and runs only while that direction has work. Each gate's
enable is a flop on the free-running branch: wake or busy of the path, a pending configuration update or counter
snapshot, or a partner in reset (findings R4 and R5). The RX timing generator and the sync outputs run while the lane's
video is enabled, from a container arrival until the container time-out (interface specification, section Timing
regeneration), so vertical blanking never stops them (finding R3). The RX path counts as busy from a container arrival
until the timing generator's loop has set the raster, and the running raster holds the gate open after that, so a lone
container header after a stop sets the raster at ``LOCK_OFFSET`` at once. The TX encoder's link_clk tree is gated in
idle and holds its output register, since an IDLE word is the same 40 bits in every cycle. IDLEs are dropped before the
RX FIFO, so the core side of an idle receiver is gated. The register storage's reg_clk is gated except around an access
and a queued commit, while the request register, the status synchronizers and the interrupt run on a free-running
reg_clk branch.

Floorplan
---------

The block is built with ``LANES = 3``. The first synthesis at four lanes gave 142,075 cells without buffers and ties,
and three lanes give 107,191 (run 14's synthesis), the lane count nearest the planned 110,000 (run record r01). The
specification's size check takes its basis from ``cells = 220000``, twice the planned size, since synthesis settings
alone move the count by about half; the planned size itself stays at about 110,000 cells. The outline was fixed at RTL
freeze as a rectangle of height to width 1.3:1, sized so that run 14's synthesized standard-cell area fills 62% of the
core less the SRAMs and their 10 um halos.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard-cell area (run 14 netlist, all standard cells, buffers and ties included)
     - 2,011,157 um2
   * - SRAMs with halos, 12 x 804.48 x 211.34 um
     - 2.040 mm2
   * - core, 2.011 / 0.62 + 2.040
     - 5.284 mm2
   * - die
     - 2033.60 x 2643.32 um, 5,375,455.552 um2 (height to width 1.2998)
   * - lane band
     - 873.18 um
   * - west strip, centre column, east strip
     - 161.4, 120 and 161.4 um
   * - bank channel
     - 90 um (22 rows)

The data flow of every lane runs west to east, so the lanes are horizontal bands, lane 0 at the north, with each lane's
pixel pins on the west edge and its SerDes pins on the east edge at the height of its band. For fewer than four lanes
each lane's TX pair stands above its RX pair. Four stacked banks with 90 um channels need 985.36 um, more than the
873.18 um band, and channels narrowed to fit (33.90 um) overflowed in global routing, because the bank buses can leave a
channel only along its two ends (run record r03). The RX pair therefore stands in the west half of its band, next to the
pixel output, and the TX pair in the east half, next to the framer, 112 um higher than the RX pair and 120 um apart from
it across the centre column, so that no column of the core is blocked by two pairs. The two banks of a pair face each
other across their channel, bank 0 in R0 with its pins at the bottom and bank 1 in MX, so bit i of both banks lies at
the same x and the capture flops and the bank select of each bit sit between them. Every band holds its TX pair above
its RX pair in the same arrangement, and no band is mirrored. Mirrored bands belong to the four-lane configuration.
Over the SRAMs only Metal5 carries signals, so vertical routing runs in the west strip, the centre column and the east
strip. ``scripts/check_floorplan.py`` holds the placed design to these rules.

Clock trees and power grid
--------------------------

core_clk enters at the middle of the north edge. Its trunk runs down the centre column on Metal4 and Metal5 to the
middle of the die, where it branches north and south to the root clock gates of each lane direction, which are placed
and fixed in the centre column at the height of their pair. Leaves have at most 8 sinks, the fanout limit of the kit.
The tree builder's skew bound of 0.15 ns, its reserve for routing included, keeps the gated branches together; at
0.25 ns the branches spread over 0.8 ns and one leaf cluster came 0.2 ns after the rest, which put the insertion delay
over its limit (run record r10). The SRAM clock pins are hung higher on their branches, about 0.5 ns ahead of their
capture flops. link_clk enters at the middle of the east edge and runs along the east strip, and reg_clk enters on the
north edge. The insertion delay of core_clk is at most 3.0 ns at the slow corner, and the pixel-port registers are
built to lie within 300 ps of their mean arrival.

In scan shift one tester clock drives all three clock pins, so every data path between the trees has a hold check, and
the capture pulse reaches each tree at that tree's latency. The link_clk and reg_clk trees are shallower than core_clk's,
and each is delayed at its root by a chain of sg13g2_buf_4 between its port and the tree, until its mean register
arrival is that of core_clk, plus 0.1 ns for what routing adds to the larger tree (run record r14). Against release
1.0 the chains add 0.26 ns (link_clk) and 0.51 ns (reg_clk) to the mean arrival at those clocks' port registers at the
slow corner, and 0.07 and 0.22 ns at the fast corner. The functional mode sees the change only in latency: the
crossings are bounded with clock latency ignored, and the port budgets count from the mean arrival at the port
registers.

Every flop has a reset pin, and the 5,736 flops without a reset have it tied high. The constants come from tie cells
placed by location, one for each group of at most 8 pins, with no buffer between a tie cell and its pins. Tie nets are
kept from repair, so in the four-lane block a group also spans at most 100 um. ``make clock-report`` measures both on the final layout at each
corner, extracted with the RC at which sign-off reads that corner.

The block grid uses Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps, with its pins on
TopMetal1. TopMetal2 belongs to the top level and is never drawn in the block (``make gds-layers``). Each SRAM's VDD!,
VDDARRAY! and VSS! pins run upright on Metal4 and are crossed by the Metal5 straps of a macro grid, with VDDARRAY! on
VDD. The IR analysis feeds the grid where the top level's TopMetal2 straps cross the TopMetal1 straps, one strap per net
every 100 um, at the points that ``scripts/power_sources.py`` writes into the sign-off configuration, and the static drop
must be at most 2.5% on each rail.

Constraints
-----------

The constraints are one SDC per mode, arranged by clock and interface. Port budgets count from the mean clock arrival at
the registers (the sign-off procedure ``at_mean_arrival``). Every crossing between clocks is bounded by a maximum delay of
7.5 ns that ignores clock latency, with hold removed, and the reset pins by the same bound. There is no other exception.

ECO to 130 MHz
--------------

The revision at 130 MHz is made from the routed 125 MHz database by scripted rounds (``make eco``), and its RTL,
floorplan, pins, macros, clock tree and power grid stay those of the base. From 125 to 130 MHz every core_clk path
loses 0.299 ns (7.760 ns less uncertainty against 7.461 ns), which the base's 0.3 ns of setup margin was built to hold.
Each round repairs setup and hold on extracted wires at 7.692 ns, by sizing and buffering cells only, and routes again
what it changed. The rounds extract with the kit's rules at 1.12 times their capacitance, the maximum RC at which
sign-off reads the slow corner. At most three rounds are run, and over all of them at most 3% of the base's standard
cells may be added, removed, resized or moved, with no flop added (``make eco-changes``). The revision has its own
sign-off configuration, ``signoff/a818_xcvr_eco.toml``, with the same limits, the base as its frozen start, and the
7.692 ns period. The project checks run on it too.

Four-lane configuration
-----------------------

``a818_xcvr4`` is the block with four lanes. Its top module holds ``a818_xcvr`` with ``LANES = 4`` as the instance
``u_xcvr`` and nothing else, so its units, memories, clocks, modes and constraints are those of the three-lane block, and
``a818_xcvr`` itself is unchanged. Every view of the four-lane block (LEF macro, Liberty cell, GDS top cell and netlist
module) is named ``a818_xcvr4``. It is built by ``make DESIGN=a818_xcvr4`` and signed off by
``signoff/a818_xcvr4.toml``. The bench takes its lane count from the define ``A818_LANES`` (3 unless set), which sets
the bench's ``LANES`` and selects the module under test. The four-lane design file sets it to 4.

The three-lane block stays as release 1.1 built it. The steps that only the four-lane block takes, the mirrored bands and
the core_clk trunk spine, are switched on by the four-lane build configuration (``configs/a818_xcvr4.mk``) alone, so
the three-lane layout does not move. The core_clk tree of the four-lane block is designed from a budget, as the
subsection Clock trees below describes.

Size
~~~~

The first four-lane synthesis, with the settings of the three-lane block and core_clk built 0.3 ns under its 8.0 ns
period, gave 153,631 cells, of which 16 are SRAMs and 153,615 standard cells (run record r16). The fourth lane adds a
third to the cell count and to the area. The specification's size check keeps its basis of 220,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes, release 1.1's synthesis
     - four lanes, first synthesis
   * - SRAMs
     - 12
     - 16
   * - standard cells without buffers and ties
     - 107,191
     - 142,774
   * - standard-cell area, all standard cells (LEF sizes, as the floorplan script measures it)
     - 2,011,157 um2
     - 2,683,019 um2
   * - standard-cell area without buffers and ties (synthesis report)
     - 1,938,004 um2
     - 2,580,192 um2

Outline
~~~~~~~

The outline follows the three-lane rule. It is a rectangle of height to width 1.3:1, sized so that the synthesized
standard-cell area fills 62% of the core less the 16 SRAMs and their 10 um halos, with a 10 um core margin. The
floorplan script takes the area of all standard cells of the netlist, buffers and ties included, as it did for the
three-lane outline that the specification's limits hold.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard-cell area (first four-lane netlist, all standard cells)
     - 2,683,019 um2
   * - SRAMs with halos, 16 x 804.48 x 211.34 um
     - 2.720 mm2
   * - core target, 2.683 / 0.62 + 2.720
     - 7.048 mm2
   * - core, solved for 1.3:1 and rounded to whole sites (0.48 um) and rows (3.78 um)
     - 2326.08 x 3031.56 um, 7.052 mm2
   * - die, with the 10 um margin
     - 2346.08 x 3051.56 um, 7,159,203.88 um2 or 7.159 mm2 (height to width 1.3007)

The rows begin at the first whole site and row inside the margin, so the placed core holds 801 rows of 4,845 sites, and
each band is a quarter of their height.

The four-lane outline is a goal of the specification's limits, ``die_area_um2`` between 7,159,000 and 7,160,000 um2.
Each configuration sets its fixed outline (``OUTLINE``), and the floorplan script takes the die from it, so a later
netlist fills the same die at the utilization that its area gives. The mended RTL's netlist has 2,764,772 um2 of
standard cells and starts at 63.8% of the core less the SRAMs and their halos (run 27). The floorplan check also
compares the die with the outline fixed for each configuration.

Floorplan
~~~~~~~~~

The core is four horizontal bands of 756.94 um, lane 0 at the north. A pair of banks with its 90 um channel and its halos
takes 492.68 um, so both pairs of a lane stand side by side and leave 264.26 um of lane strip in the band. Adjacent
lanes are mirrored. Lanes 0 and 2 hold both pairs at the north edge of their band and lanes 1 and 3 at the south edge,
so the lane strips of lanes 0 and 1, and of lanes 2 and 3, meet. The RX pair stands in the west half and the TX pair in
the east half, with the 120 um centre column between them, and the west and east strips are 318.3 um wide each,
against 161.4 um in the three-lane block. The banks of a pair face each other across their channel as in the
three-lane block, bank 0 in R0 with its pins at the bottom and bank 1 in MX with its pins at the top.

Each lane's pixel pins are on the west edge and its SerDes pins on the east edge at the height of its band. In lanes 0
and 2 the TX half of the band is the upper half, as in every three-lane band, and in the mirrored lanes 1 and 3 the TX
and RX halves swap. The floorplan check holds the placed design to these rules, with the mirrored bands.

After scan and the repair at placement, the standard cells fill 75.29% of the core less the SRAMs and their halos, by
the floorplan check on the first placement. The placement stage, at the flow's placement density of 0.80, reports 80.3%
utilization in its log.

Scan
~~~~

The scan scheme is that of the three-lane block, except that every chain begins with its share of the core_clk flops
and goes on with its share of the link_clk and reg_clk flops. A chain that began on another clock's flops would put its
scan input on a crossing bound, which counts the port's budget from the core_clk tree's mean arrival, and the first flop
of a chain can lie 3.4 mm from its pin. The 33,629 scan flops, 202 of them spare flops, are on 16 chains of 2,101 to
2,102 flops, with 17 lockup latches (run 29).

Clock trees
~~~~~~~~~~~

core_clk enters at the middle of the north edge, as in the three-lane block. The tree builder roots each tree at the
centre of its sinks, which on the four-lane die took the port's tree down the centre column and back north to the upper
lanes, and each TX gate's tree east to the framer and back west to the pixel input registers. Two kinds of buffer are
therefore placed before the tree is built (``flow/clock_spine.tcl``). Each lane has a buf_16 tap in the centre column
at the height of its root gates, which takes that lane's share of the port net, its two root gates and the ungated
registers of the lane. Each root gate drives one buf_16 for each side of the centre column, so the sinks west and east
of the column get trees of their own. A side whose sinks span more than 500 um in height is split at its median height
into a south and a north branch, each with its own buf_16 at the gate, since the tree builder's tree for the whole side
ran from the gate out to the centre of its sinks and back to both ends: on run 30 such side trees took 1.0 to 1.2 ns
from their buffer to their latest register, and run 31, with the split, reads 2.964 ns of insertion delay where run 30
read 3.149 ns. The spare flops of each lane band have a buf_16 tap of their own (section Spare
cells). The tree builder buffers the port's net down to the taps on Metal4 and Metal5 and balances all branches behind
them. It picks the trunk's stages itself: on run 32 it reached lane 3's gates, the farthest, in four or five stages at
1.22 to 1.33 ns, and lane 2's in six, through a buf_8, at 1.66 ns, which put run 32's insertion delay at 3.244 ns.

No vertical layer crosses an SRAM bank, so a tree net with pins in the strip between the two bank rows of a band and
pins outside it is routed round the banks, and the placement estimates that the tree builder balances on do not see
it. The strips are the free rectangles under 200 um high with banks above and below, and at each root gate the sinks
of each strip, where they are 16 or more, get a buf_16 of their own at the strip's point nearest the gate, so that no
tree below it leaves the strip. The spare flop taps get no strip branches, since on run 29's placement they put the
spares' trees later. Instead, on global routes the buffers of one load that the tree builder put ahead of a spare tap
to balance it are taken out, one at a time from the tap, until the spares' latest arrival lies within half a stage
of the latest functional register's.

Each SRAM clock pin moves up its branch to the net whose arrival lies about 1.0 ns before the mean arrival at the
bank's capture flops, where the three-lane block takes 0.5 ns, and hangs there on a buf_8 of its own beside the net's
driver. A_DIN and A_BM hold 1.05 ns after A_CLK at the slow corner, which the 0.5 ns paid for with hold buffers on
nearly every data pin, and the buffer keeps the bank's wire off the tree net, which otherwise slowed every register
behind that net by up to 0.5 ns. The write setup is negative and A_WEN's is at most 0.85 ns, so the inputs afford the
earlier edge, and the read gains it.

The tree is designed from a split of release 1.1's routed tree: 0.822 ns of trunk to the farthest root gate, 2,015 um
from the pin (0.408 ns/mm), and up to 1.954 ns behind a root gate. Lane 3's gates stand 2,791 um from the pin, so with
that gate-to-leaf delay the trunk may take 0.348 ns/mm to meet 3.0 ns. A buf_16 every 1.25 to 1.5 mm gives 0.28 ns/mm on
minimum-width wires. The kit's extraction rules hold one width for Metal4 and Metal5, so wider wires earn nothing at
sign-off, and the trunk keeps the minimum width.

.. list-table:: core_clk of the first four-lane pass (run 23) and of the pass with spare cells (run 24), slow corner,
   maximum RC
   :header-rows: 1

   * - figure
     - run 23
     - run 24
   * - trunk to the farthest root gates (lane 3)
     - 1.088 ns over 2,795 um (0.389 ns/mm)
     - 1.115 ns over 2,798 um
   * - root gate to its latest leaf
     - 1.47 to 1.63 ns
     - 1.47 to 1.77 ns
   * - insertion delay (limit 3.0 ns)
     - 2.885 ns slow, 1.323 ns fast
     - 2.846 ns slow, 1.316 ns fast
   * - sinks nearest the south-west and south-east core corners
     - 2.571 and 2.628 ns
     - 2.559 and 2.581 ns (spare flops)
   * - pixel port registers from their mean (flow's bound 0.3 ns)
     - 0.151 ns slow, 0.093 ns fast
     - 0.219 ns slow, 0.079 ns fast

The link_clk and reg_clk trees are delayed at their roots to core_clk's mean register arrival, as in the three-lane
block. Run record r17 gives the split, the attempts at the tree stage and the routed trial.

Spare cells
~~~~~~~~~~~

The four-lane block carries spare cells, so that a later functional change can be made in metal alone. The three-lane
block has none. A group holds ten cells with the drive strengths of the block's typical logic, and the tie cells that
hold its inputs.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - count
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
   * - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1
     - 1 each
   * - sg13g2_sdfrbpq_1, scan flop with reset
     - 1
   * - sg13g2_tielo, holding the 19 gate and data inputs low
     - 3
   * - sg13g2_tiehi, holding the flop's reset inactive
     - 1

The groups are created after global placement (``flow/spares.tcl``). Each goes to the point of the placement area
farthest from every group placed so far, or to the nearest point with room beside it, until every point of the
placement area is within 135 um of a group. The placement area is the rows, cut around the SRAMs, where no placement
blockage covers any of their height. A group stands side by side in one row and is FIRM, so that legalizing moves the
cells around it. The gates and ties are dont_touch and their outputs are open.

The spare flops are scan flops on the 16 chains, stitched by location with the rest, and clocked from core_clk. Each
lane band's spare flops hang on a buf_16 tap of their own on the port net, in the centre column at their mean height.
On the lane's own tap, their tree across the band put the lane's root gates, and every tree behind them, 0.23 ns later
at the tree stage (run 24). A flop that a later change puts to use is reached by scan and needs no new clock wiring.
The flops are left free of dont_touch, since the tree builder cannot reconnect a dont_touch flop.

A metal-only change reaches a spare by breaking the tie connection of the inputs it needs and wiring them, and its
output, on the existing layers above the cells. Both four-lane revisions hold the same spares, and an ECO round to
130 MHz leaves them alone. The floorplan check holds every point of the placement area within 150 um of a group's
centre, sampled every 10 um along every row.
