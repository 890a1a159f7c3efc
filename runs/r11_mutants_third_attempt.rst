r11: mutation draw, third attempt
=================================

The draw over all modules caught 25 of 30 mutants, under its bar of 26, after two rounds of directed tests. The third
attempt took the register map as its list: every counter, status bit and interrupt cause of the interface
specification is now driven to a set or non-zero value by some bench run and checked, together with what the ports
show at that moment. The RTL is that of the freeze, and only the testbench, the reference model and the interface
specification changed.

Two runs were added, so the bench has ten. The run ``clock`` holds core_clk at 40 ns, below the link word rate, for
51.2 us, as a faulty clock generator would, and then restores it. Lane 0 loops its own output back, so its transmitter
runs out of words inside frames and closes them with EOFa. Lanes 1 and 2 receive a recorded container of their own
output at the full link rate, in lines of four short frames, so their receive FIFO fills while it holds whole frames.
The run checks ``TX_ABORTS`` and ``TX_FRAMES`` against the SerDes output, the TX abort interrupt, frames lost in the
receiver (154 of 238 taken on lane 1) with none counted in ``CRC_ERRORS`` or ``RX_HEADER_ERRORS``, and then two
containers after the lock returns, whose frames and lines arrive whole with no error counter moving. The run
``counters`` sets the counters and interrupt causes that no run had set (``DISPARITY_ERRORS``, ``RX_SEQUENCE_ERRORS``,
``RX_OVERFLOWS``, ``RX_UNDERFLOWS`` and their causes), checks each over two containers against the lines shown, and
clears the lanes' interrupts one by one against ``IRQ_LANES`` and ``csr_irq``.

The interface specification now states what a full receive FIFO does (Receiver, Frame checking), and the reference
model (``RxFifo``) and five of its tests follow it. Its description of ``TX_FRAMES`` was corrected, since the counter
holds frames that the link side closes with EOFa for want of words. Two faults of the bench and model came out on the
way: the bench's running disparity did not follow the rule for the balanced sub-blocks 000111/111000 and 0011/1100,
which only streams that are not valid 8b/10b reach, and the model started a new frame at an SOF inside a frame, where
the specification drops it. The generated case files are unchanged.

.. list-table:: ``signoff run --only lock,design,bench,coverage,mutants``, before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants, all modules (bar 26)
     - 25 of 30
     - 26 of 30
   * - mutants, control logic (bar 14)
     - 14 of 20
     - 14 of 20
   * - line coverage
     - 97.465%
     - 98.404%
   * - branch coverage
     - 95.603%
     - 96.392%
   * - bench runs, run time added up
     - 8, 12.8 s
     - 10, 16.8 s (limit 40 s)

Survivors
---------

The run ``clock`` catches mutant 21, the receive FIFO's full test off by one. The FIFO then overwrites a word of an
earlier whole frame, which is counted in ``CRC_ERRORS``, where the design cuts frames without counting them. A first
version of the run with long frames let a copy of the RTL with this mutant pass, since the overwritten word belonged to
the frame being cut anyway.

Four survive, each with the verdict ``survived`` in the draw's table:

- 18, ``read_valid`` of the receive FIFO never reset: the register is cleared twice. The deframer is always ready and the
  isolation stops loads, and the core trees run while the crossing is isolated, so ``read_valid`` is already 0 when the
  clear comes ten cycles later. Tried: every run, with resets at six phases and random start states.
- 20 and 26, clock-gate enables: 26 keeps the RX core tree always running, and 20 no longer opens the core trees during
  a link-only reset. Every core-side crossing register is cleared asynchronously and isolated combinationally, and
  logic that does work holds its own tree open. The only state that differs is the phase of the beat oscillator while
  the raster is stopped, which moves the output strobes by less than one beat when the raster starts again; the
  specification does not give that phase. Tried: wake from idle, TX or RX disabled inside a frame, counter reads and a
  commit during idle, and each domain's reset alone at six phases.
- 23, the clear delay of the register side of the core and register crossing at 0: that side clears on the reg_clk edge
  on which it isolates, at least 40 ns after the reset falls, when the core side has isolated within 32 ns at the clock
  table's periods. Release is unchanged. It could show only with core_clk at more than about twice its period while a
  reset falls, which the specification does not cover, and no run tests it.

The draw now meets its bar, so the pending rows of the mutants check of both configurations are removed. The control
draw is unchanged at its bar (survivors 92, 93, 95, 101, 102, 106).

Left open
---------

The model does not count line frames that arrive outside a container, which the RTL counts in
``RX_SEQUENCE_ERRORS``; the specification is silent on them, and neither was changed. The ECO configuration's draw was
not run separately here; it has the same RTL and bench, and its whole sign-off run is in the final record.
