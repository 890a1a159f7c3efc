Protocol models
===============

Two Murphi models check the frame-sequence rules between framer and deframer
and the line buffer's two-bank write and read pipeline. They run with
``make model`` outside CI. The model checker is Rumur (Debian package
``rumur``), whose generated C is compiled with ``-O2 -mcx16`` and run on four
threads. The make target fails when a model reports an error, when it runs past
five minutes, or when the single-queue variant of the line buffer does not show
its expected counterexample. The table gives a run on three threads
(``make model THREADS=3``).

.. list-table:: Results of the last run
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - verdict
   * - frame_sequence
     - 3 lines, 2 frames a line, link depth 2, 3 SEQ_IDs
     - 709,776
     - 8 s
     - no error
   * - line_buffer
     - ring of 8 words, jumps of up to 2 words
     - 27,136
     - 1 s
     - no error
   * - line_buffer, single queue, TX pattern
     - ring of 8 words
     - 1,227 (stops at the error)
     - below 1 s
     - counterexample, as expected

The states that the single-queue variant explores before its error depend on the
order in which the threads search, from 1,227 to 2,670 in six runs. The
frame-sequence model also passes with 2 lines of 3 frames (709,776 states, 8 s)
and with 2 lines of 2 frames (52,434 states), and the line buffer with the TX
pattern alone (10,096 states). These runs are not part of the make target.

Frame sequence
--------------

The model holds the framer, the link and the deframer, with frames as
messages. The framer sends containers without end. Each container is a
container header followed by the line frames of lines 0 to 2 at frame offsets
0 and 1. A frame carries its kind, SEQ_ID and Parameter (line and offset).
SEQ_ID counts containers modulo 3, and a data tag carries the container number
modulo 6, so a line assembled from two containers with the same SEQ_ID is
still seen. SEQ_CNT follows from the line and offset and is not modelled.

The link is a FIFO of two frames. It can deliver the head frame, lose it,
deliver it with a bad CRC, or lose synchronization and drop every frame in
flight. The header fields of a bad frame are not trusted, so a bad frame is
delivered once with every possible parse of kind, SEQ_ID, line (including one
out of range) and offset. A frame aborted by a loss of synchronization is a bad
delivery followed by the drop. The link never reorders or duplicates.

The deframer has the states WAIT_CONTAINER and IN_CONTAINER with an expected
line and offset and a flag that marks the current line as having lost a frame.
Fields without meaning in a state are undefined. The line buffer holds one slot
per line and offset. A line status goes to the reader when the line is closed,
and the reader takes the line's data at that moment.

The model checks:

* ownership: no write lands on a slot of a line that is already released or on
  a committed slot of the current line,
* data: a line released as good holds, in every slot, the framer's data for
  that container, line and offset,
* order: every container that the deframer accepts gives exactly one status
  per line, in line order, before the next container starts,
* unexpected frames: every pair of deframer state and frame kind has a rule,
  and any other case is an error,
* deadlock: a state without an enabled rule is an error, from every state the
  deframer can still complete a good line, and the framer can always start a
  new container.

The model leaves out the timing generator, the error counters (a discard is a
labelled empty branch), the line buffer's capacity and the reader's pace
(covered by the line-buffer model), the words inside a frame, and SEQ_ID
wrapping after 256 containers, which the model replaces by a wrap after 3 with
the container timeout below.

Rules settled by the model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The model started from the rules as first written and found the faults below,
in this order. Each fix is part of the specification's deframer rules.

#. A good line frame ahead of the expectation in a later line, at an offset
   other than 0, started that line as complete. In the trace the container
   header arrives, both frames of line 0 are dropped by a loss of
   synchronization, frame (1, 0) is lost and frame (1, 1) arrives good. Line 1
   is released as good with slot (1, 0) never written. The fix marks a line
   entered at an offset other than 0 as having lost a frame, so it closes as
   bad.
#. A good container header closed only a line that had begun. In the trace
   line 0 closes as bad, both frames of line 1 are lost and the next container
   header arrives. No status is ever given for line 1. With the fix, a good
   container header, and every other exit from a container, closes as bad
   every line from the expected one to the last.
#. A lost container header merged two containers. In the trace the header of
   container 0 arrives, every line frame of container 0 is lost or bad, the
   header of container 1 is lost, and frames (0, 0) and (0, 1) of container 1
   arrive good. They match the expectation, and line 0 is released as good
   into container 0. With the fix, a good line frame whose SEQ_ID differs from
   the container's closes the remaining lines as bad and returns the deframer
   to WAIT_CONTAINER, where it waits for the next container header.
#. SEQ_ID aliasing. In the trace the header of container 0 arrives and frame
   (0, 0) is committed. Every other frame of containers 0 to 2 is lost, and so
   are the header and frame (0, 0) of container 3. Frame (0, 1) of container 3,
   which has the same SEQ_ID modulo 3 as container 0, arrives good and closes
   line 0, which is released as good with the data of two containers. With an
   8-bit SEQ_ID the same happens when every frame of 255 containers is lost.
   With the fix, the deframer closes the remaining lines as bad and returns to
   WAIT_CONTAINER at the container time-out (interface specification, section
   Timing regeneration). The model lets the timeout come once the framer has
   sent the header of the container after next and no container header is in
   the link, since the link delays every frame alike, and the timeout must come
   before the framer sends the header after that. Line frames of the container
   after next can therefore reach a deframer that is still in the container,
   which is why the model counts SEQ_ID modulo 3. Modulo 2 it finds the
   aliasing again. The design's time-out comes ``LOCK_WINDOW`` beats after the
   slot of the header of the container after next, and the design's SEQ_ID
   repeats only after 256 containers.
#. A bad frame wrote over committed data. In the trace the container header
   arrives, frame (0, 0) is committed, and frame (0, 1) arrives with a bad CRC
   and a header that reads (0, 0). Its payload is written speculatively into
   slot (0, 0). With the fix, the payload of a line frame is written only when
   the frame carries the container's SEQ_ID and its line and offset are at or
   ahead of the expectation. Frames behind the expectation, of another SEQ_ID
   or with a line at or beyond the line count are dropped without a write.

Other points that the writer decided:

* After the last line of a container closes, the deframer stays in
  IN_CONTAINER, and every further line frame of that container is behind the
  expectation.
* The lines between the expected line and an ahead frame's line are closed as
  bad in line order before the ahead frame is committed.
* A bad container header is discarded in both states and changes nothing.

Line buffer
-----------

The model is cycle by cycle. It holds the two single-port banks of a ring of 8
words (even words in bank 0, odd words in bank 1), both pointers with a wrap
bit, the writer's commit pointer, the commit pointer passed to the reader, and
one holding register per bank. Each word carries its own address as data tag.
In each cycle the model chooses whether the writer offers a word, whether the
writer jumps forward by 1 or 2 words at a frame boundary, whether the reader
reads and whether the writer commits. The order inside a cycle is: the read
(which wins its bank), the holding registers draining into banks that are not
read, the jump, the write port and the commit. The write port refuses a word at
or beyond the release pointer plus 8 (release pointer as registered at the
start of the cycle), and a word whose holding register is full while its bank
is read. The reader commit is the writer's commit pointer, or the lowest
address still held if that is lower. Words skipped by a jump are marked as
holes, which the reader may read.

The default run leaves the writer and the reader free in every cycle, which
includes the TX pattern (3 writes in 4 cycles, a read at most every second
cycle) and the RX pattern. Two constants select the TX pattern alone and the
single in-order queue that writes one word a cycle in place of the holding
registers.

The model checks that no write replaces a held word, that no single-port bank
is accessed twice in a cycle, that a landing never overwrites a word the
reader has not taken, that every read finds a landed word equal to the word
written at that address (so none is lost or duplicated), that the reader
commit never passes the write pointer, and that a write is never refused while
the ring has space, except in the cycle of a jump. For deadlock it checks that
a state without an enabled rule is an error and that from every state the ring
can still fill and still drain completely.

The model leaves out the word contents, the SRAM read latency and the
five-cycle read path, the writer's rewind after a bad frame (the frame-sequence
model covers it at frame level, and a holding register keeps the order of
writes to its bank), the overflow and underflow counters, and any ring size
above 8 words. The 1,024-word ring of the RTL differs only in pointer width.

Findings
~~~~~~~~

#. A jump over an odd number of words can refuse a write while the ring has
   space. In the trace, word 5 goes into the holding register of bank 1
   because the register's previous word is written to bank 1 in that cycle.
   In the next cycle the reader reads bank 1, the writer jumps over word 6 and
   offers word 7, again in bank 1, and the full register cannot drain. The
   writer must therefore honour write_ready low for one cycle after a jump.
   The deframer runs faster than the link, so one cycle per frame costs
   nothing. A sequential writer is never refused for a holding register.
#. The single in-order two-entry queue that writes one word a cycle fills under
   the TX pattern with ring space left, after 10 to 15 cycles depending on the
   search order. In the first run the writer put words 0 and 1 in, the reader
   read word 0 (bank 0) while word 2 waited, and from then on each read met the
   queue head in its own bank, until word 7 found both entries full in cycle
   10. This confirms the design review's R1 and the choice of one holding
   register per bank. A queue that can also write a new word to the other bank
   in the cycle it writes its head did not fill in this model.
#. With one holding register per bank the reader commit never holds the reader
   back, because sequential reads never read one bank in two successive
   cycles, so every held word lands the cycle after it was held. The rule is
   kept, because it is what makes this safe if the drain is ever delayed.

Planted faults
--------------

Each check fails on a copy of a model with one rule changed. The copies run on
one thread (``rumur --threads 1``), whose search order is fixed, so the states
before the error are the same in every run.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - result
   * - frame_sequence
     - line entered ahead starts as complete
     - line released as good with wrong data, 298 states
   * - frame_sequence
     - SEQ_ID check removed
     - line released as good with wrong data, 7,066 states
   * - frame_sequence
     - container timeout removed, and with it the framer's wait for it
     - line released as good with wrong data, 108,032 states
   * - frame_sequence
     - SEQ_ID counted modulo 2 (``SEQ_IDS`` 2)
     - line released as good with wrong data, 41,131 states
   * - frame_sequence
     - good container headers ignored in every state
     - unexpected frame while waiting for a container, 3 states
   * - frame_sequence
     - good container headers ignored in WAIT_CONTAINER
     - liveness "receiver completes a good line" violated, 126 states
   * - line_buffer
     - refusal on a full holding register removed
     - holding register overflow, 337 states
   * - line_buffer
     - ring-space check removed
     - write over a word the reader has not taken, 237 states
   * - line_buffer
     - holding registers drain only in cycles without a read, and the
       writer's commit passes straight to the reader
     - read of a word that has not landed, 349 states

With the container timeout rule removed and the framer still waiting for it,
the model stops at a deadlock (78,892 states) before it finds the aliasing.
Passing the writer's commit straight to the reader alone does not fail (27,136
states, no error), as the third finding above explains.
