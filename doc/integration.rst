Integration notes
=================

``a818_xcvr`` is delivered as a hard block of the display controller, built with ``LANES = 3``. Its ports, registers
and reset behaviour are given in the interface specification; this note gives what the top level needs to place,
connect, time and power it.

Outline and pins
----------------

The block is a rectangle of 2033.60 x 2643.32 um. Signal pins are on Metal2 and Metal3, by interface on the edges
below, and each lane's pins lie within the height of its lane band (lane 0 at the north).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``s_pix_*`` and ``m_pix_*`` of every lane
   * - east
     - ``ser_tx_data`` and ``ser_rx_data`` of every lane, ``link_clk`` at the middle of the edge
   * - north
     - ``csr_*``, ``reg_clk``, ``core_clk`` at the middle of the edge, ``rst_core_n``, ``rst_link_n``, ``rst_reg_n``
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals are routed on Metal1 to Metal5, and the block's supply grid ends on TopMetal1, whose vertical straps carry the
VDD and VSS pins. TopMetal2 is the top level's: the block draws nothing on it. The top level's TopMetal2 straps are
expected one a net every 100 um, crossing the block's TopMetal1 straps; the block's IR drop was analysed with the feed
points at those crossings. The static drop limit of 2.5% per rail is the block's share; the top level's own drop adds
to it.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``core_clk``
     - 8.0 ns (7.692 ns for the second revision)
     - insertion delay at most 3.0 ns at the slow corner; pixel-port registers within 300 ps of their mean
   * - ``link_clk``
     - 9.411 ns
     - from the SerDes, asynchronous to the others
   * - ``reg_clk``
     - 20.0 ns
     - housekeeping, asynchronous to the others

Port budgets outside the block are counted from the mean clock arrival at the block's port registers: pixel input
40.3% and pixel output 45.5% of the core_clk period, SerDes 4.7 ns in and 4.2 ns out, register port 10 ns. Each port
is timed with an sg13g2_buf_4 driver and a 30 fF load. The constraints are ``constraints/a818_xcvr.func.sdc`` and
``constraints/a818_xcvr.shift.sdc``; their crossings and reset pins are bounded at 7.5 ns and need the same treatment at
the top level.

The three resets are asynchronous, active low, and each must be held for at least 120 ns while all three clocks run.
In scan shift the tester drives all three clock pins from one 25 MHz clock with ``test_mode`` and ``scan_en`` at 1. The
block's 16 chains are balanced to within one flop. ``scan_out`` is 0 while ``test_mode`` is 0.

Views
-----

``make handoff`` writes the hand-off views of both revisions, those of the base into ``build/a818_xcvr/handoff``
(``make views``) and those of the 130 MHz revision into ``build/a818_xcvr_eco/handoff`` (``make eco-views``). The
revision has the same outline, pins and clock tree as the base. Both folders hold the files below, named for the block.
The hand-off fails when a view is missing or empty.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``a818_xcvr.gds``
     - final layout, with the cells' own layouts
   * - ``a818_xcvr.lef``
     - LEF abstract
   * - ``a818_xcvr.v``
     - netlist of the final layout, filler cells included
   * - ``a818_xcvr.def``
     - final layout in DEF
   * - ``a818_xcvr.pins.csv``
     - pin order by edge
   * - ``a818_xcvr_slow.spef``, ``a818_xcvr_fast.spef``
     - parasitics at the slow corner (maximum RC) and at the fast corner (minimum RC)
   * - ``a818_xcvr_slow.lib``, ``a818_xcvr_fast.lib``
     - Liberty timing model at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C)
   * - ``a818_xcvr.func.slow.sdc`` and the same for ``shift`` and ``fast``
     - constraints of the functional and the scan shift mode, resolved at each corner
   * - ``a818_xcvr.eco_changes.csv``
     - for the revision only, each standard cell that its ECO added, removed, resized or moved, with the master and
       placement before and after
   * - ``a818_xcvr.manifest.csv``
     - the size and SHA-256 of every other file of the folder

Each corner is extracted as sign-off extracts it, from the DEF with the kit's via resistances and the flow's extraction
rules, whose capacitance is scaled by 1.12 for the slow corner and by 0.88 for the fast corner, with the nominal
resistance at both. No typical view is written.

The constraints of each mode are plain SDC, which a timer reads with the block's Liberty model alone. They leave out
``set_driving_cell``, since the top level gives each port its driver (``sg13g2_buf_4`` at sign-off). The committed
constraints give port delays against the clock arrival at a reference register, and each resolved file gives them
against the clock at its port instead. It adds the register's late arrival at that corner to an input's maximum
delay and its early arrival to the minimum, and it subtracts the early arrival from an output's maximum delay and the
late arrival from its minimum. The head of each file names the reference registers and their arrivals. Timed on the
block's own netlist and SPEF, inputs keep the slack that the committed constraints give them, to 0.1 ps. Outputs lose
the credit for the clock path that the launching register shares with the reference register. On run 14 at the slow
corner this cost each output 0.05 to 0.12 ns of slack in the functional mode, and up to 0.15 ns in scan shift. The
functional constraints of the revision time core_clk at 7.692 ns with 0.24 ns of setup uncertainty.

Each timing model is written in a session that holds its corner alone, from that corner's SPEF and its resolved
functional constraints. Its setup and hold arcs carry the derates of the constraints, 0.95 early and 1.05 late. Its
clock-to-output arcs do not, as the slow model of run 14 showed, whose arcs from core_clk were the same with and without
the derates. The model leaves out the path exceptions given with ``-through`` or ``-to``, among them the 7.5 ns bounds
between the clocks.
