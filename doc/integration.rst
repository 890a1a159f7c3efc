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

``make views`` writes the hand-off views of the final layout into ``build/a818_xcvr/views``: the GDS, the LEF
abstract, a Liberty timing model and a SPEF for the slow and the fast corner, the netlist, the DEF, the constraints of
both modes (the functional one without ``set_driving_cell``, which the top level gives) and the pin order by edge
(``a818_xcvr.pins.csv``). Each timing model is written in a session that holds its corner alone. Both SPEF files come
from the platform's nominal extraction rules; sign-off scales the capacitance by 1.12 and 0.88 for the slow and fast
corners. The timing model leaves out path exceptions given with ``-through`` or ``-to``. The constraints source the
sign-off tool's ``sdc.tcl`` for port delays at the mean clock arrival.

The second revision at 130 MHz has the same outline, pins and clock tree. ``make eco-views`` writes its views into
``build/a818_xcvr_eco/views`` in the same way, with its functional constraints as one file
(``constraints/a818_xcvr_eco.func.sdc`` with the base's constraints that it sources, for core_clk at 7.692 ns with
0.24 ns of setup uncertainty).
