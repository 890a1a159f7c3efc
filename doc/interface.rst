Interface specification
=======================

``a818_xcvr`` is the link block of the cockpit display controller. It holds ``LANES`` (3, accepted 2 to 4) ARINC 818
lanes. Each lane has a video transmitter, which takes AXI4-Stream pixels and sends Fibre Channel frames as 40-bit 8b/10b
words to an outside SerDes, and a video receiver, which aligns and decodes the SerDes words, checks the frames and gives
pixels to the video compositor with regenerated video timing. A request/acknowledge register port configures the lanes
and reads their status. The four-lane configuration ``a818_xcvr4`` holds four lanes with the same ports and registers,
its per-lane buses widened to four lanes (section Ports, subsection Four-lane configuration). This document gives
everything that can be seen at the ports and registers. The implementation is described in the design specification.

Ports
-----

Per-lane signals are packed with lane 0 in the low bits. Every input port is registered before any logic, and every output
comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 125 MHz (130 MHz in the second revision)
   * - ``link_clk``
     - in
     - 1
     -
     - SerDes word clock, 106.25 MHz, asynchronous to the others
   * - ``reg_clk``
     - in
     - 1
     -
     - housekeeping clock, 50 MHz, asynchronous to the others
   * - ``rst_core_n``, ``rst_link_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - active-low domain resets
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - LANES
     - core_clk
     - pixel input handshake
   * - ``s_pix_tdata``
     - in
     - 48 x LANES
     - core_clk
     - two pixels per beat
   * - ``s_pix_tuser``, ``s_pix_tlast``
     - in
     - LANES
     - core_clk
     - start of video frame, end of line
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - LANES
     - core_clk
     - pixel output handshake
   * - ``m_pix_tdata``
     - out
     - 48 x LANES
     - core_clk
     - two pixels per beat
   * - ``m_pix_tuser``, ``m_pix_tlast``
     - out
     - LANES
     - core_clk
     - first beat of a video frame, last beat of a line
   * - ``m_pix_hsync``, ``m_pix_vsync``, ``m_pix_de``
     - out
     - LANES
     - core_clk
     - regenerated video timing, active high
   * - ``ser_tx_data``
     - out
     - 40 x LANES
     - link_clk
     - four 10-bit characters per word to the SerDes
   * - ``ser_rx_data``
     - in
     - 40 x LANES
     - link_clk
     - four 10-bit characters per word from the SerDes
   * - ``csr_req``, ``csr_we``
     - in
     - 1 each
     - reg_clk
     - register request, write select
   * - ``csr_addr``
     - in
     - 12
     - reg_clk
     - byte address
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32 each
     - reg_clk
     - write and read data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - acknowledge
   * - ``csr_irq``
     - out
     - 1
     - reg_clk
     - interrupt, a level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan clock
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan clock
     - 16 scan chains

Four-lane configuration
~~~~~~~~~~~~~~~~~~~~~~~

The four-lane block is the module ``a818_xcvr4``, and its views carry that name. It has the ports of the table above
with ``LANES`` = 4, so each per-lane bus is four lanes wide, lane 0 in the low bits. Lane k takes bits
[48k+47 : 48k] of the pixel data buses, bits [40k+39 : 40k] of the SerDes buses and bit k of every other per-lane port,
so lane 3 holds the top 48, 40 or 1 bits. The clock, reset, register and scan ports are those of the three-lane block.

.. list-table::
   :header-rows: 1

   * - port
     - ``a818_xcvr``
     - ``a818_xcvr4``
   * - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tuser``, ``s_pix_tlast``
     - 3 each
     - 4 each
   * - ``m_pix_tvalid``, ``m_pix_tready``, ``m_pix_tuser``, ``m_pix_tlast``
     - 3 each
     - 4 each
   * - ``m_pix_hsync``, ``m_pix_vsync``, ``m_pix_de``
     - 3 each
     - 4 each
   * - ``s_pix_tdata``, ``m_pix_tdata``
     - 144 each
     - 192 each
   * - ``ser_tx_data``, ``ser_rx_data``
     - 120 each
     - 160 each
   * - clocks, resets, register port, scan
     - 120 in all
     - 120 in all
   * - port bits in all
     - 681
     - 868

Pixel formats
-------------

A beat carries two pixels. Pixel 0 (the earlier pixel on the display line) is in ``tdata[23:0]`` of the lane's 48 bits
and pixel 1 in ``tdata[47:24]``. Each pixel uses the low bits of its 24-bit half, and unused bits are ignored at the input
and driven to 0 at the output. The format code is the ``FORMAT`` field of ``TX_FORMAT`` and ``RX_FORMAT``.

.. list-table::
   :header-rows: 1

   * - code
     - format
     - pixel bits
     - payload bytes per beat, in order
   * - 0
     - RGB888
     - R [23:16], G [15:8], B [7:0]
     - R0 G0 B0 R1 G1 B1
   * - 1
     - YCbCr 4:2:2
     - C [15:8], Y [7:0]; C is Cb for pixel 0 and Cr for pixel 1
     - Cb Y0 Cr Y1
   * - 2
     - mono 8
     - Y [7:0]
     - Y0 Y1
   * - 3
     - mono 12
     - Y [11:0]
     - Y0[11:4], {Y0[3:0], Y1[11:8]}, Y1[7:0]

A line of P pixels has L = P x (3, 2, 1 or 1.5) payload bytes, and occupies W = ceil(L / 8) payload words of 64 bits. The
last word of a line is padded with zero bytes. P must be even, at least 2, and give W of at most 768 words. Payload bytes
are numbered in transmission order, and byte j of a payload word is bits [63 - 8j : 56 - 8j].

Pixel input
-----------

``s_pix_*`` is an AXI4-Stream slave. A beat transfers in a core_clk cycle in which ``s_pix_tvalid`` and ``s_pix_tready``
are both 1 at the port. ``s_pix_tuser`` marks the first beat of a video frame, and ``s_pix_tlast`` the last beat of a line.
The line length is set by ``TX_PIXELS``, not by ``s_pix_tlast``.

- While TX is disabled or the core domain is in reset, ``s_pix_tready`` is 0.
- After TX is enabled, beats are accepted and discarded until the first beat with ``s_pix_tuser``, which starts a frame.
- A line ends at ``s_pix_tlast`` or after P/2 beats, whichever comes first. A line that ends early at ``s_pix_tlast`` is
  padded with zero bytes to its W words and counted in ``TX_SHORT_LINES``. When P/2 beats have arrived without
  ``s_pix_tlast``, the line is closed, the beats up to and including the next ``s_pix_tlast`` are accepted and discarded,
  and the line is counted in ``TX_LONG_LINES``.
- A beat with ``s_pix_tuser`` always starts a frame with itself as the first beat, also among the discarded beats of a
  long line. In the middle of a line it closes that line as short and counts it.
- ``s_pix_tready`` is 0 while the TX line buffer has no room for the next word and while the lane's TX clock tree is
  stopped, so the first beat after the tree has stopped may wait two cycles, and it is never lost.

Link words
----------

A link word is four 8b/10b characters, sent in one link_clk cycle. Character k (k = 0 is sent first) is
``ser_*_data[10k+9 : 10k]`` within the lane's 40 bits, with bit ``10k`` the code bit a (sent first) and bit ``10k+9``
the code bit j. The encoding is the 8b/10b code of IEEE 802.3 clause 36 (Widmer and Franaszek), with running disparity
carried from character to character and word to word. Each character encodes one byte of a 32-bit word, most significant
byte first: character k carries word bits [31 - 8k : 24 - 8k]. Two payload bytes numbered j and j+4 in a 64-bit word
are therefore sent in the first and the second link word of that payload word, high half first. The CRC word is the one
exception (section Frames).

Ordered sets begin with K28.5 and are written below in transmission order.

.. list-table::
   :header-rows: 1

   * - ordered set
     - characters
     - use
   * - IDLE
     - K28.5 D21.4 D21.5 D21.5
     - fill between frames
   * - SOFi3
     - K28.5 D21.5 D22.2 D22.2
     - start of a container header frame
   * - SOFn3
     - K28.5 D21.5 D22.1 D22.1
     - start of a line frame
   * - EOFn
     - K28.5 D21.4 D21.6 D21.6, or K28.5 D21.5 D21.6 D21.6
     - end of a frame within a container
   * - EOFt
     - K28.5 D21.4 D21.3 D21.3, or K28.5 D21.5 D21.3 D21.3
     - end of the last frame of a container
   * - EOFa
     - K28.5 D21.4 D21.7 D21.7, or K28.5 D21.5 D21.7 D21.7
     - end of an aborted frame

The first form of an EOF is sent when the running disparity before its K28.5 is negative, and the second when it is
positive, so that the disparity is negative after every EOF. IDLE and SOF are therefore always sent from negative
disparity, and IDLE is the same 40 bits in every cycle. The receiver accepts both forms of every EOF.

Frames
------

A frame is SOF, six header words, the payload, one CRC word and EOF. At least six IDLE words separate two frames.

.. list-table::
   :header-rows: 1

   * - word
     - bits 31:24
     - bits 23:16
     - bits 15:8
     - bits 7:0
   * - 0
     - R_CTL
     - D_ID
     -
     -
   * - 1
     - CS_CTL
     - S_ID
     -
     -
   * - 2
     - TYPE
     - F_CTL
     -
     -
   * - 3
     - SEQ_ID
     - DF_CTL
     - SEQ_CNT
     -
   * - 4
     - OX_ID
     -
     - RX_ID
     -
   * - 5
     - parameter
     -
     -
     -

R_CTL, D_ID, CS_CTL, S_ID, TYPE, DF_CTL, OX_ID and RX_ID come from the lane's registers. F_CTL is 0x380000 in the frame
that ends with EOFt (first sequence, last sequence and end sequence set) and 0x300000 in every other frame (first
sequence and last sequence set). SEQ_ID is the container count modulo 256. SEQ_CNT is the frame's number within its
container, 0 for the container header frame. The parameter word of a line frame is the line number in bits [31:16] and
the byte offset of the frame's payload within its line in bits [15:0]; it is 0 in the container header frame.

The CRC word is the CRC-32 of Fibre Channel (polynomial 0x04C11DB7, preset to all ones, bit-reflected, and complemented)
over the header and payload bytes in transmission order. Its value equals ``zlib.crc32`` of those bytes. Unlike the
other words it is sent least significant byte first, so its first character carries bits [7:0] of the ``zlib.crc32``
value and character k bits [8k+7 : 8k].

Container header
~~~~~~~~~~~~~~~~

Each video frame is one container. Its first frame starts with SOFi3 and carries the container header (object 0) as a
22-word payload. Line frames start with SOFn3 and carry video (object 2). The last frame of line ``TX_LINES`` - 1 ends
with EOFt, every other frame with EOFn.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - container count, 32 bits, 0 for the first container after TX is enabled
   * - 1
     - bits [31:16] active lines (``TX_LINES``), bits [15:0] active pixels per line (``TX_PIXELS``)
   * - 2
     - bits [31:16] payload bytes per line (L), bits [1:0] format code
   * - 3
     - bits [15:0] payload bytes per frame (``TX_FRAME_BYTES``)
   * - 4 to 21
     - 0

Line frames
~~~~~~~~~~~

A line of L bytes is sent as frames of ``TX_FRAME_BYTES`` payload bytes at offsets 0, F, 2F and so on, the last holding
the rest of the line's W words (8 x W - offset bytes, with the zero padding of the last word). Lines are numbered from 0,
the line that started with ``s_pix_tuser``. The framer starts a frame only when its whole payload is in the line buffer.
With ``TX_LINE_PERIOD`` not 0, the first frame of a line starts no earlier than ``TX_LINE_PERIOD`` core_clk cycles after
the first frame of the previous line. For the first line of a container, its first frame in this rule is the container
header frame that goes ahead of it. With 0, lines are sent as soon as they
are complete.

A 1920-pixel RGB888 line at F = 1920 is three frames of 489 words each, which with six IDLE words each take 1,485 link
words, or 13.98 us. A 1080p60 line period is 14.81 us.

Lines that arrive after ``TX_LINES`` lines of a frame and before the next ``s_pix_tuser`` are accepted and dropped
without frames, however many there are, so EOFt closes line ``TX_LINES`` - 1. A container that the next ``s_pix_tuser``
ends early has no EOFt.

If the link side runs out of words inside a frame, the frame is closed with EOFa and counted in ``TX_ABORTS``. When TX is
disabled, a frame in progress is closed with EOFa and the TX line buffer is emptied.

Receiver
--------

Alignment and decoding
~~~~~~~~~~~~~~~~~~~~~~

The aligner searches the last 80 received bits for a K28.5 comma (0011111 or 1100000 in code bits a to g) that starts at
one of 40 character positions. Synchronization is acquired after three words with a K28.5 at the same position in
character 0, counted without a code error between them. Synchronization is lost after four words with a code or
disparity error in a window of at most 16 words, and then searched for again. A word with a K28.5 in character 1, 2 or
3 counts as such a word too, so that a slip by whole characters also loses synchronization. ``STATUS.RX_SYNC`` shows the state, and
``SYNC_LOSSES`` counts each loss.

Each character is decoded with its running disparity. A code that is not valid for either disparity counts in
``CODE_ERRORS``, and a valid code of the wrong disparity in ``DISPARITY_ERRORS``, both only while synchronization is
held. Alignment, decoding, ``RX_SYNC`` and the receiver's link counters work whether RX is enabled or not, and only
frames are dropped while it is disabled.

Only frames, from SOF to EOF, pass to the core domain, and IDLE and every other ordered set between frames is dropped.
The ordered sets of the table are the only delimiters, so FC's EOFdt (K28.5 D21.4 D21.4 D21.4) is not one. An EOFa, an
IDLE, an SOF, a loss of synchronization or RX disable inside a frame aborts that frame, and the frame that such an SOF
starts is dropped too. A word with a code or disparity error, or with an ordered set or K character other than a
delimiter, makes its frame bad, and a frame that begins with another SOF is not received.

Frame checking
~~~~~~~~~~~~~~

A frame is good when it has no bad word, its CRC is right, R_CTL, D_ID and TYPE equal ``RX_HDR_DID`` and
``RX_HDR_TYPE``, its payload is 22 words (container header) or at most 2,112 bytes (line frame), and it ends with EOFn
or EOFt. Any other frame is discarded and counted: in ``CRC_ERRORS`` for a CRC error or a bad word (code or disparity
error, ordered set or K character other than a delimiter), in ``RX_HEADER_ERRORS`` for a header or size mismatch, and
not at all for an aborted frame. A discarded frame's payload is never shown.

The receiver is in one of two states. Until a good container header has arrived it discards line frames and counts them
in ``RX_SEQUENCE_ERRORS``. A good container header starts a container: its SEQ_ID becomes the container's, the line then
expected is line 0 at offset 0, and the timing generator takes the container's arrival. A good line frame is handled by
its SEQ_ID, line number N and offset O against the container's SEQ_ID, the expected line E and the expected offset X:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SEQ_ID differs from the container's
     - discarded, counted in ``RX_SEQUENCE_ERRORS``; the container ends (below) and the receiver waits for a container
       header
   * - N = E, O = X
     - payload committed to its place in line N
   * - N = E, O > X, or N > E, N < ``RX_LINES``
     - payload committed to its place; every line from E up to the frame's own line that lost a frame is closed as bad,
       and so is the frame's own line if O > 0 and its earlier frames were not committed
   * - N < E, or N = E and O < X
     - discarded, counted in ``RX_SEQUENCE_ERRORS``
   * - N at or above ``RX_LINES``
     - discarded, counted in ``RX_SEQUENCE_ERRORS``

The header is checked before the payload arrives, and payload is written only for a frame of the container's SEQ_ID
whose line and offset are at or ahead of the expectation, so a bad frame never lands on committed data. A line is closed
when its last word has been committed, or when a later line's frame arrives. It is closed as good only if each of its
frames was committed. A container ends at a good container header, at a line frame of another SEQ_ID, or at the
container time-out (section Timing regeneration). The line in progress is then closed as bad, and lines of that
container that never arrived are shown as zero pixels and counted in ``RX_UNDERFLOWS``. Disabling RX ends a container
without counting its unfinished lines. Bad lines are counted in ``RX_BAD_LINES``, and their pixels are shown as zero. A
line's payload becomes readable only after every frame of it has passed its CRC, so the output of line n starts at least
one line period after line n began to arrive.

Frame words pass from the link domain to the core domain through a FIFO of 16 words, which the core side empties at
one word a core_clk cycle, so it fills only while core_clk runs below the link word rate. A frame word that finds the
FIFO full is dropped with the rest of its frame, and the frame reaches the core side as aborted once the FIFO has
room. A frame whose SOF finds the FIFO full, or finds such an aborted frame still waiting, is dropped whole. No word in
the FIFO is ever lost or changed, so a frame that is cut is counted in neither ``CRC_ERRORS`` nor ``RX_HEADER_ERRORS``
and is treated as a frame that never arrived, and every other frame is checked as above. The FIFO has no counter,
status bit or interrupt cause of its own, and the link domain goes on as before. Once core_clk is back at its period
the FIFO empties, and every frame whose SOF finds room is received as above.

Line buffer
~~~~~~~~~~~

Each direction holds 1,024 words of 64 bits. A received line occupies W consecutive words, and lines follow each other
around the buffer. A line takes its W words from its first committed frame, and a line of which no frame was committed
takes none. Every line that fits in the 1,024 words is kept, however short and however many. A good line's words are
freed as they are shown, and a bad line's words no later than its output line starts. A good container header frees the
words of every earlier container at once, and the container time-out and RX disable free the words of every line. A line
that is dropped (section Timing regeneration) frees its words when it is dropped, or at the start of the next active
output line if the last output line to start shows data.

Only a frame whose payload would overwrite a word that has not yet been shown is discarded for room, and it is counted
in ``RX_OVERFLOWS``. It closes its line as bad and moves the expectation to the next line, so later frames of that line
are behind it.

A line whose output line starts before its last word is committed shows zero pixels and counts in ``RX_UNDERFLOWS``. It
still closes, and counts in ``RX_BAD_LINES`` if bad, by the rules above, and it is then dropped unless a later output
frame shows it.

Timing regeneration
~~~~~~~~~~~~~~~~~~~

The output raster is counted in beats (two pixels). A 32-bit phase accumulator adds the current increment in every
core_clk cycle, and each carry out is a beat strobe, so the beat rate is increment / 2^32 times the core clock. At each
strobe the horizontal count h runs from 0 to ``H_TOTAL`` - 1 and then advances the vertical count v from 0 to
``V_TOTAL`` - 1.

.. list-table::
   :header-rows: 1

   * - output
     - is 1 for
   * - ``m_pix_hsync``
     - h < ``H_SYNC``
   * - ``m_pix_vsync``
     - v < ``V_SYNC``
   * - ``m_pix_de``
     - ``H_ACTIVE_START`` <= h < ``H_ACTIVE_END`` and ``V_ACTIVE_START`` <= v < ``V_ACTIVE_END``
   * - ``m_pix_tvalid``
     - the cycle of each strobe in which ``m_pix_de`` is 1
   * - ``m_pix_tuser``
     - that cycle for the first active beat of a frame
   * - ``m_pix_tlast``
     - that cycle for the last active beat of a line

The sync and enable outputs change only in strobe cycles and hold between them. Active line v - ``V_ACTIVE_START`` shows
received line v - ``V_ACTIVE_START`` of the current container if that line has closed when the output line starts (at
h = 0). Active beats beyond ``RX_PIXELS`` / 2 in a line, and active lines at or above ``RX_LINES``, show zero pixels,
and those lines are not counted in ``RX_UNDERFLOWS``. A beat that is not accepted (``m_pix_tready`` 0 in its cycle) is
dropped and counted in ``OUT_DROPS``, and the timing goes on unchanged, so the compositor must keep ``m_pix_tready``
at 1.

From the start of an active output line until the first active line of the next output frame starts, every received line
of that number or a lower one that has not been shown is dropped, also one that closes in that time. A line that closes
late is therefore shown only in a later output frame, and only if it closes before its output line starts there. In an
output frame that no container header started, a line already shown shows zero pixels and counts in ``RX_UNDERFLOWS``. A
good container header ends the output of a line of an earlier container, which shows zero pixels from then on, and the
lines of the new container are dropped in this way only from the next start of an active output line.

A container arrives when its header frame's checks end. At the clock table's periods this is 106 to 125 ns after the
link_clk edge that takes in the last character of its EOF at ``ser_rx_data``. The output ports follow the raster by 13
core_clk cycles. At each container arrival the raster position p = v x ``H_TOTAL`` + h is compared with ``LOCK_OFFSET``.
The error e = p - ``LOCK_OFFSET`` is wrapped into a signed value between minus and plus half the frame. If the raster is
stopped, or the lane is not locked and e is outside plus or minus ``LOCK_WINDOW``, the raster is set to ``LOCK_OFFSET``,
the loop's integrator is cleared, and the increment returns to ``NCO_NOMINAL``. Otherwise the integrator adds e, and the
increment becomes ``NCO_NOMINAL`` - e x 2^``KP_SHIFT`` - integrator x 2^``KI_SHIFT``, limited to the range of 32-bit
unsigned numbers. A set lands at most three beats behind the arrival's position, and the outputs follow the raster from
the first strobe after it. ``LOCK_WINDOW`` must exceed the loop's settling error, or the lane jumps again every few
containers.

A container that arrives while the raster is stopped starts it at ``LOCK_OFFSET`` from that arrival and leaves the lane
unlocked. From then on the lane is locked while the last container's error was within plus or minus ``LOCK_WINDOW``, so
after a set the next container sets the raster again if its error is still outside the window. ``STATUS.RX_LOCKED`` is 1
while the lane is locked and the raster runs.

The container time-out comes when no container has arrived for two output frame periods (2 x ``H_TOTAL`` x ``V_TOTAL``
beats) plus ``LOCK_WINDOW`` beats, counted from the last arrival, whatever ``LOCK_OFFSET``. At the time-out the
container ends, the raster and its outputs stop, and ``RX_LOCKED`` falls. The raster and its outputs run from a
container arrival until the time-out or until RX is disabled. Otherwise the outputs are 0.

Registers
---------

The register port is a four-phase handshake on reg_clk. The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and, for
a write, ``csr_wdata`` stable. The block raises ``csr_ack`` when the access is done, with ``csr_rdata`` valid for a read,
and holds it while ``csr_req`` is 1. The host then lowers ``csr_req``, and the block lowers ``csr_ack`` and ``csr_rdata``
(to 0). The host keeps its signals stable from raising ``csr_req`` until it sees ``csr_ack``. Registers are 32 bits wide
at byte addresses that are multiples of 4; ``csr_addr[1:0]`` is ignored. An address with no register reads as 0, and a
write to it is ignored. Bits that the tables do not name read as 0.

The global registers are at 0x000, and lane k's registers at 0x200 x (k + 1) plus the offsets below. The address
bits [11:9] select the window. A window above the last lane holds no register. An access to it is acknowledged
after as many cycles as a global register access. A read returns 0, and a write changes nothing.

.. list-table::
   :header-rows: 1

   * - window
     - ``a818_xcvr``
     - ``a818_xcvr4``
   * - 0x000 to 0x1FF
     - global registers
     - global registers
   * - 0x200 to 0x3FF
     - lane 0
     - lane 0
   * - 0x400 to 0x5FF
     - lane 1
     - lane 1
   * - 0x600 to 0x7FF
     - lane 2
     - lane 2
   * - 0x800 to 0x9FF
     - no register
     - lane 3
   * - 0xA00 to 0xFFF
     - no register
     - no register

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x08180100
     - block identifier and version
   * - 0x004
     - ``LANE_COUNT``
     - RO
     - LANES
     - number of lanes in bits [2:0], 3 in ``a818_xcvr`` and 4 in ``a818_xcvr4``
   * - 0x008
     - ``IRQ_LANES``
     - RO
     - 0
     - bit k is 1 while lane k requests an interrupt, and the bits from ``LANES`` up read as 0, so bit 3 is
       lane 3's in ``a818_xcvr4`` and 0 in ``a818_xcvr``
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits for the host's own use

Lane configuration
~~~~~~~~~~~~~~~~~~

Configuration registers are written in any order and take effect together on a commit, a write of any value to
``COMMIT``. The commit copies every configuration register into the core and link domains. The transmitter takes the new
values at its next frame start (a beat with ``s_pix_tuser`` at the pixel input, and the next container header at the
framer), the receiver at the next good container header, and either at once while it is disabled in its current or its
new values. Until then the lane works with its previous configuration, and ``COMMIT`` reads as 1. A commit while an
earlier one is pending replaces it in each direction that has not yet taken it, and since it copies every configuration
register, no written value is lost. A commit that disables a direction is therefore taken there at once, whatever is
pending. At the clock table's periods it takes effect within 300 ns of the rise of ``csr_ack`` for its ``COMMIT`` write:
``s_pix_tready`` is 0 in TX, and RX drops frames and holds its outputs at 0. After a commit that disables both
directions, ``COMMIT`` reads 0 within the same time. The ``csr_ack`` of a ``COMMIT`` write comes once the registers are
copied, which waits until the core domain has taken or dropped a commit still on its way in a direction that the new one
changes. At the clock table's periods it then comes at most 200 ns later than that of any other write. A receiver whose
source has changed its D_ID is moved to the new D_ID by a commit that disables RX and then a commit that enables it with
the new ``RX_HDR_DID``. After a commit of new H or V timing the outputs are free until ``RX_LOCKED`` is 1 again. Reads
of configuration registers return the written value.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``TX_EN``, [1] ``RX_EN``
   * - 0x004
     - ``COMMIT``
     - W, RO
     - 0
     - write: commit; read [0]: a commit is pending
   * - 0x008
     - ``TX_FORMAT``
     - RW
     - 0
     - [1:0] ``FORMAT``
   * - 0x00C
     - ``TX_PIXELS``
     - RW
     - 1920
     - [12:0] active pixels per line P
   * - 0x010
     - ``TX_LINES``
     - RW
     - 1080
     - [11:0] active lines per frame, 1 to 4095
   * - 0x014
     - ``TX_FRAME_BYTES``
     - RW
     - 1920
     - [11:0] payload bytes per line frame F, a multiple of 8 from 8 to 2112
   * - 0x018
     - ``TX_LINE_PERIOD``
     - RW
     - 0
     - [15:0] least core_clk cycles between line starts, 0 = unpaced
   * - 0x01C
     - ``TX_HDR_DID``
     - RW
     - 0x44000000
     - [31:24] R_CTL, [23:0] D_ID
   * - 0x020
     - ``TX_HDR_SID``
     - RW
     - 0
     - [31:24] CS_CTL, [23:0] S_ID
   * - 0x024
     - ``TX_HDR_TYPE``
     - RW
     - 0x61000000
     - [31:24] TYPE, [7:0] DF_CTL
   * - 0x028
     - ``TX_HDR_XID``
     - RW
     - 0x0000FFFF
     - [31:16] OX_ID, [15:0] RX_ID
   * - 0x040
     - ``RX_FORMAT``
     - RW
     - 0
     - [1:0] ``FORMAT``
   * - 0x044
     - ``RX_PIXELS``
     - RW
     - 1920
     - [12:0] active pixels per line
   * - 0x048
     - ``RX_LINES``
     - RW
     - 1080
     - [11:0] active lines per frame
   * - 0x04C
     - ``RX_HDR_DID``
     - RW
     - 0x44000000
     - [31:24] expected R_CTL, [23:0] expected D_ID
   * - 0x050
     - ``RX_HDR_TYPE``
     - RW
     - 0x61000000
     - [31:24] expected TYPE
   * - 0x060
     - ``H_TOTAL``
     - RW
     - 1100
     - [12:0] beats per line
   * - 0x064
     - ``H_SYNC``
     - RW
     - 22
     - [12:0] beats of horizontal sync
   * - 0x068
     - ``H_ACTIVE``
     - RW
     - 0x04200060
     - [28:16] ``H_ACTIVE_END``, [12:0] ``H_ACTIVE_START``
   * - 0x06C
     - ``V_TOTAL``
     - RW
     - 1125
     - [11:0] lines per frame
   * - 0x070
     - ``V_SYNC``
     - RW
     - 5
     - [11:0] lines of vertical sync
   * - 0x074
     - ``V_ACTIVE``
     - RW
     - 0x04610029
     - [27:16] ``V_ACTIVE_END``, [11:0] ``V_ACTIVE_START``
   * - 0x078
     - ``NCO_NOMINAL``
     - RW
     - 0x9810624E
     - nominal increment (74.25 million beats per second at 125 MHz)
   * - 0x07C
     - ``LOOP``
     - RW
     - 0x0040070A
     - [4:0] ``KP_SHIFT``, [12:8] ``KI_SHIFT``, [31:16] ``LOCK_WINDOW`` in beats
   * - 0x080
     - ``LOCK_OFFSET``
     - RW
     - 43875
     - [23:0] raster position at which a container should arrive

The reset values give 1080p60 RGB888 in both directions. ``LOCK_OFFSET`` places the first active output line about
16.5 us after its container's arrival, which is after the line's third frame (13.98 us) and before the transmitter
overwrites the line's words (about 20 us).

Lane status and interrupts
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x100
     - ``STATUS``
     - RO
     - 0
     - [0] ``RX_SYNC``, [1] ``RX_LOCKED``, [2] ``TX_ACTIVE`` (TX is enabled and a container header was sent since it
       was enabled)
   * - 0x104
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per event bit of ``IRQ_STATUS``
   * - 0x108
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] sync lost, [1] lock lost (``RX_LOCKED`` fell), [2] CRC error, [3] RX overflow, [4] RX underflow,
       [5] output beat dropped, [6] TX line length error, [7] TX abort, [8] RX header or sequence error

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1 to it. An event in the same reg_clk cycle as the
clearing write leaves the bit set. Lane k's interrupt request, bit k of ``IRQ_LANES``, is the OR of ``IRQ_STATUS`` and
``IRQ_ENABLE``'s common bits, and ``csr_irq`` is the OR of all lanes' requests, one reg_clk cycle later.

Counters
~~~~~~~~

Counters are 16 bits wide, read only, and stop at 0xFFFF. Each lives in the domain that counts, and returns to 0 only with
that domain's reset. A read of a counter takes a snapshot of all counters of that domain in that lane at once, and the
read returns the snapshot's value. The snapshot holds every event counted before it was taken. It is taken once, on an
edge of the counting domain's clock no later than 120 ns after the first reg_clk edge that sees ``csr_req`` at 1, and
``csr_ack`` rises no sooner than two reg_clk cycles after it, so an event counted after the snapshot is never in the
value, however late ``csr_ack`` comes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - counts
   * - 0x180
     - ``CODE_ERRORS``
     - link
     - received characters with an invalid code
   * - 0x184
     - ``DISPARITY_ERRORS``
     - link
     - received characters of the wrong disparity
   * - 0x188
     - ``SYNC_LOSSES``
     - link
     - losses of word synchronization
   * - 0x18C
     - ``TX_ABORTS``
     - link
     - transmitted frames closed with EOFa
   * - 0x1A0
     - ``TX_FRAMES``
     - core
     - frames that the framer sends whole, also those that the link side then closes with EOFa for want of words
       (not those that a disable closes with EOFa)
   * - 0x1A4
     - ``TX_SHORT_LINES``
     - core
     - input lines ended early by ``s_pix_tlast`` or ``s_pix_tuser``
   * - 0x1A8
     - ``TX_LONG_LINES``
     - core
     - input lines longer than ``TX_PIXELS``
   * - 0x1AC
     - ``RX_FRAMES``
     - core
     - good frames received
   * - 0x1B0
     - ``CRC_ERRORS``
     - core
     - frames discarded for a CRC error or a bad word
   * - 0x1B4
     - ``RX_HEADER_ERRORS``
     - core
     - frames discarded for their header or size
   * - 0x1B8
     - ``RX_SEQUENCE_ERRORS``
     - core
     - good line frames discarded for their SEQ_ID, line or offset, or outside a container
   * - 0x1BC
     - ``RX_BAD_LINES``
     - core
     - lines closed as bad
   * - 0x1C0
     - ``RX_OVERFLOWS``
     - core
     - frames discarded for lack of line-buffer room
   * - 0x1C4
     - ``RX_UNDERFLOWS``
     - core
     - output lines started before their data
   * - 0x1C8
     - ``OUT_DROPS``
     - core
     - output beats not accepted

Resets
------

Each domain has an active-low reset. Every clock runs while a reset is asserted: each reset pin is taken through two
flops of its domain's clock, both when it is asserted and when it is released, so that no register of a running domain
ever changes between two edges of its own clock. A domain's registers and ports take their reset values from the second
edge of its clock after its reset pin falls, and leave them from the third edge after it rises.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - every core_clk register, the core side and the far side of each crossing between core_clk and another clock, and
       the configuration copies in core_clk
     - 120 ns
   * - ``rst_link_n``
     - every link_clk register, the link side and the far side of each crossing between link_clk and another clock, and
       the configuration copies in link_clk
     - 120 ns
   * - ``rst_reg_n``
     - every reg_clk register, the register side and the far side of each crossing between reg_clk and another clock
     - 120 ns

A crossing between two domains, a FIFO or a handshake, is reset in three steps on each side, driven by the AND of both
domains' reset pins and timed by each side's own clock (the design review, case C2):

1. Isolate: from the third or fourth edge after the AND falls, the side's outputs to its own domain are held idle (a
   FIFO reads empty on its read side and full on its write side, a handshake is busy to its requester and has nothing
   pending for its server, an event is neither sent nor delivered), and the values that it synchronizes from the
   other side are no longer used.
2. Clear: a fixed number of its own cycles later (10 in core_clk, 8 in link_clk, 1 in reg_clk), the side clears its
   registers: pointers, toggles, synchronizers, and the register copies that the other side reads (held
   configuration, counter snapshots). The delays are chosen so that the other side is always isolated before this
   side's registers change: at the periods of the clock table, a side clears no sooner than 92 ns after the AND falls,
   or 60 ns for the register side, and every side isolates within four cycles of its clock, 80 ns for reg_clk.
3. Release: from the third edge after the AND rises, isolation and clear end together. Both sides have cleared by then
   (the last clears within 113 ns of the AND falling), so each side meets only reset values or changes made by its
   partner after its own release, which cross as single Gray or toggle steps.

The held configuration is cleared by ``rst_reg_n`` one reg_clk cycle after the register side of the core crossing has
isolated, for the same reason.

The minimum length of 120 ns covers the clear of the slowest side (113 ns) and the two-stage synchronizers of every
partner; a shorter pulse may leave a crossing with one side cleared and the other not. The resets may be asserted in
any order and overlap.

- A reset of one domain alone leaves the other domains running. Their side of each shared FIFO or handshake holds its
  port idle until both sides are out of reset: the framer waits, the link side sends IDLE, the receiver's link side
  drops frames, and the register side waits for a snapshot or update that the reset cleared. A frame on the link when
  the core side isolates is closed with EOFa and counted in ``TX_ABORTS``.
- When the core or link domain leaves reset, its configuration copies hold reset values, so TX and RX are disabled there.
  The register side then sends the last committed configuration again, which takes effect at once.
- ``rst_reg_n`` returns every register to its reset value and sends that configuration to both domains at once, which
  disables every lane within 1 us of the pin's fall, whatever a commit was doing. A frame in progress is closed with
  EOFa, and the line buffers are emptied.
- From the second reg_clk edge after ``rst_reg_n`` falls until it is released, ``csr_ack`` is 0 and no request is taken. A
  request raised during the reset, or in the first cycle after it, is taken once the register side is out of reset.
- A counter read whose snapshot is lost to a reset of the counting domain waits, and is taken again once that domain is
  out of reset. It then returns 0 counts plus any counted since. ``csr_ack`` follows.
- From the second core_clk edge after ``rst_core_n`` falls until it is released, ``s_pix_tready``, ``m_pix_*`` and the
  status it owns are 0. From the second link_clk edge after ``rst_link_n`` falls, ``ser_tx_data`` is 0, and after the
  reset the link side sends IDLE.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A configuration register is written while the lane uses it
     - nothing changes in the lane until ``COMMIT``, and then at the next frame start as above
   * - ``COMMIT`` is written while a commit is pending
     - the later commit replaces the pending one, with the register values at the later write, in each direction that
       has not yet taken it and whose registers were written in between (for ``CTRL``, whose enable bit was changed);
       in any other direction the pending one, which holds the same values, goes on
   * - A commit replaces a pending one that the pixel input has taken at an ``s_pix_tuser`` while the framer has not
       yet reached that frame's container
     - TX is closed as by a disable, so a frame in progress ends with EOFa and the lines that wait in the line buffer
       are dropped, and TX then takes the later commit at once
   * - A counter's snapshot is taken in the cycle of an increment
     - the increment is in the snapshot if it was counted before the snapshot cycle, otherwise in the next snapshot
   * - An event sets an ``IRQ_STATUS`` bit in the cycle of a write that clears it
     - the bit stays set
   * - The line buffer's writer and reader want the same bank in one cycle
     - the read goes first, and the write waits one cycle in the bank's holding register; no word is lost and a read
       never returns a word before it was written
   * - A register access while the domain that holds its value is in reset
     - configuration and global registers answer at once; a counter read waits as stated under Resets
   * - A frame arrives while the receiver is disabled
     - it is dropped in the link domain and never counted

Scan
----

In scan shift the tester drives ``core_clk``, ``link_clk`` and ``reg_clk`` from one 25 MHz clock with ``test_mode`` and
``scan_en`` at 1. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every flop is on one of the 16 chains, which are
balanced to within one flop. With ``test_mode`` at 1 the reset synchronizers pass the reset pins straight through, and the
clock gates are open while ``scan_en`` is 1. In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is 0.
