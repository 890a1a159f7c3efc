r05: sign-off reads long wires slower than the flow
===================================================

Three layouts in a row met setup in the flow and missed it at sign-off on the same kind of path, a pointer or ready
flop of one lane's TX FIFO driving the framer's output stage through weak gates on long routed wires:

.. list-table::
   :header-rows: 1

   * - layout
     - flow setup WNS (ns)
     - sign-off setup WNS (ns)
     - worst path
   * - run 4
     - -0.111
     - -0.688
     - u_lane[2] tx_fifo write_ready to tx_framer out_data[30]
   * - run 5
     - +0.402
     - -0.103
     - the same, 1 endpoint
   * - run 7
     - +0.068
     - -0.530
     - u_lane[2] tx_framer out_data[26], a22oi_1 at 1.8 ns and nand4_1 at 1.5 ns

Sign-off extracts the slow corner with 12% more capacitance than the platform's extraction rules and adds via
resistance, and read these paths 0.3 to 0.6 ns slower than the flow's extraction. A run that aimed every step at
sign-off's reading from placement on (run 6) did not converge: 802 endpoints under 0.3 ns at placement, and 6,185 hold
misses at the tree that full rows could not repair, so it was stopped.

The fix is a repair on extracted wires after detailed routing, with 0.2 ns on top of the 0.3 ns margin of the
constraints (``tools/routed_repair.tcl``), and a buffer tree for scan_en, whose reset-synchronizer branch broke the
slew limit (2.686 ns against 2.507 ns) because case analysis had kept it out of repair. Run 10 is the first with both.
