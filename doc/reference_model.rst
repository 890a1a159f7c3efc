Reference model
===============

The reference model describes one lane of ``a818_xcvr`` in plain Python, from the interface specification, at the level
of beats, words and frames rather than clock cycles. It gives the expected link words of the transmitter and the expected
pixels of the receiver, and the testbench reads its results from the case files in ``tests/cases``. The model is
``model/a818_lane.py`` and uses only the Python standard library. Its tests are ``model/test_a818_lane.py``, and
``model/gen_cases.py`` writes the case files.

Running
-------

The tests need Python 3.11 and pytest. Both commands run from the top of the repository.

.. code-block:: sh

   python3 -m pytest -q model/
   python3 model/gen_cases.py

``gen_cases.py`` rewrites every case file and prints their sizes. Before it writes the RX files it passes the TX link
words through the model's own receiver, and it stops with an error when that receiver does not return one good container.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - part
     - what the model does
   * - packing
     - bytes of each beat for RGB888, YCbCr 4:2:2, mono 8 and mono 12, byte j of a payload word in bits
       [63 - 8j : 56 - 8j], zero padding to W words, and the reverse for the receiver
   * - pixel input
     - start at the first beat with TUSER, line end at TLAST or after P/2 beats, short and long lines, TUSER in the
       middle of a line
   * - framing
     - container header frame (SOFi3, 22-word payload, EOFn), line frames (SOFn3) of ``TX_FRAME_BYTES`` at offsets
       0, F, 2F, header words with F_CTL, SEQ_ID, SEQ_CNT and the parameter word, EOFt on the last frame of a container
   * - CRC
     - bit-serial CRC-32 of Fibre Channel over header and payload, equal to ``zlib.crc32``
   * - pacing
     - start time of each line's first frame in core cycles, from line completion, ``TX_LINE_PERIOD`` and the link word
       rate with six IDLE words after each frame
   * - 8b/10b
     - the full 5b/6b and 3b/4b tables of IEEE 802.3, clause 36, with the alternate D.x.7, the control codes K28.0 to
       K28.7, K23.7, K27.7, K29.7 and K30.7, running disparity, and the EOF form chosen by running disparity
   * - link words
     - character k in bits [10k+9 : 10k] with code bit a in bit 10k, IDLE fill, a link with a bit offset of 0 to 39 and
       bit errors at chosen positions
   * - alignment
     - comma search over an 80-bit window at 40 positions, acquisition after three words with K28.5 in character 0 at
       one position, loss after four error words within 16 words
   * - decoding
     - code errors and disparity errors, ordered-set recognition with both EOF forms, frames passed from SOF to EOF,
       aborts by IDLE, SOF, loss of synchronization and EOFa
   * - receive FIFO
     - the 16-word crossing FIFO between the link and core sides at a chosen ratio of core_clk to the link word rate,
       its drop rules when full (the rest of a frame, or a whole frame whose SOF finds no room) and its recovery
   * - deframing
     - frame checks (code error, CRC, R_CTL, D_ID, TYPE, payload size), the SEQ_ID, line and offset rules, good and
       bad lines, and the end of a container at a container header, at a line frame of another SEQ_ID or at a timeout
   * - unpacking
     - output beats of each line of a container, with zero pixels for a bad line
   * - timing
     - phase accumulator and beat strobe, h and v counters, sync, data enable, TUSER and TLAST at each strobe, and the
       loop at each container arrival (error wrap, jump when not locked, integrator, increment with its limits, lock
       status, stop after the container time-out)

Test cases
----------

Every case uses ``TX_PIXELS`` 24, ``TX_LINES`` 3, ``TX_FRAME_BYTES`` 32, ``TX_LINE_PERIOD`` 0 and the header registers at
their reset values. One container is three lines of 12 beats. The pixel pattern of each format is given in the
second comment line of its beats file. The RX files assume ``RX_FORMAT``, ``RX_PIXELS`` and ``RX_LINES`` equal to the TX
values.

.. list-table::
   :header-rows: 1

   * - file
     - content, one value per line
   * - ``tx_FMT.beats.hex``
     - 13 hex digits per input beat: bit 49 TLAST, bit 48 TUSER, bits 47:0 TDATA
   * - ``tx_FMT.words.hex``
     - 10 hex digits per link word on ``ser_tx_data``, from the container header's SOFi3 to the last EOFt, with the
       IDLE words left out and the running disparity negative at the first word
   * - ``rx_FMT.pixels.hex``
     - 12 hex digits per output beat, lines 0 to 2 in order, for ``tx_FMT.words.hex`` received
   * - ``rx_eof_forms.words.hex``
     - an RGB888 container in which every EOF has the second form (K28.5 D21.5), without IDLE words
   * - ``rx_eof_forms.pixels.hex``
     - the beats expected from ``rx_eof_forms.words.hex``

FMT is ``rgb888``, ``ycbcr422``, ``mono8`` or ``mono12``. Lines that begin with ``//`` are comments. The first line
of each file states that ``gen_cases.py`` wrote it. The IDLE word is ``555554557c``. IDLE words are removed from the
transmitter's output before it is compared with a word file, and at least six are inserted between frames when a word
file drives the receiver.

In ``rx_eof_forms.words.hex`` every CRC word leaves the running disparity positive, so each EOF is sent in its second
form. The container count (62) sets the header frame's CRC. In each line frame the green value of the first pixel that
lies wholly inside that frame was changed to set its CRC.

Limits of the model
-------------------

The model has no clock-cycle behaviour of the RTL, so latencies, FIFO depths, the encoder's start threshold of eight
words and the EOFa of a FIFO that runs dry are not modelled. Line-buffer occupancy is not modelled either, and with it
``RX_OVERFLOWS``, ``RX_UNDERFLOWS`` and the start of line output. Registers, commits, snapshots, interrupts, resets,
``m_pix_tready`` and ``OUT_DROPS`` are left out. The pacing model assumes that the framer always keeps ahead of the link.

Where the interface specification leaves a case open, the model decides it as follows.

- Lines after ``TX_LINES`` in one video frame are not sent. A container cut short by a new TUSER has no EOFt.
- For pacing, the first frame of line 0 is its container header frame.
- A receiver hunting for alignment restarts its count at a comma in a new position and at a code error. The first
  word after a reset only fills the 80-bit window.
- Error characters are counted only while the receiver is synchronized. An invalid code moves the running disparity
  by its two sub-blocks.
- Inside a frame, a word with a control character that is not a known ordered set makes the frame bad.
- A line frame whose payload is empty, over 2,112 bytes or not a multiple of 8 bytes is a size error. A frame whose
  offset is not a multiple of 8 or whose payload runs past the line's W words is a sequence error.
- A good line frame before any container header is counted in ``RX_FRAMES`` and then discarded.
- The model has no time, so the container time-out (interface specification, section Timing regeneration) is a call
  that the caller makes.
- At a jump the increment returns to ``NCO_NOMINAL``. The loop is locked while the error of the last container was
  within ``LOCK_WINDOW``. A stopped raster starts from position 0 at the next container.
