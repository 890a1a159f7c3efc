Integration notes
=================

``a818_xcvr`` is delivered as a hard block of the display controller, built with ``LANES = 3``, in two revisions with
the same outline, pins, clock tree and power grid. The base runs core_clk at 125 MHz (8.0 ns) and the revision, made
from the base's routed database by the ECO round of ``make eco``, at 130 MHz (7.692 ns). Each is judged by its own
sign-off configuration, ``signoff/a818_xcvr.toml`` and ``signoff/a818_xcvr_eco.toml``. Release 1.1 signs off the base
at core_clk 8.0 ns and the revision at 7.692 ns, and the results of its runs are in the README. Its clock trees and
every stage after them differ from release 1.0's, so its views replace release 1.0's in full. The ports, registers
and reset behaviour are given in the interface specification.

Outline and pins
----------------

The block is a rectangle of 2033.60 x 2643.32 um. Signal pins are on Metal2 and Metal3, by interface on the edges
below, and each lane's pins lie within the height of its lane band (lane 0 at the north). ``a818_xcvr.pins.csv`` of
the hand-off gives each pin's edge, layer and position.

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

Power
-----

Signals are routed on Metal1 to Metal5. The block's grid has Metal1 rails, horizontal Metal5 straps (2.2 um wide,
37.8 um apart) and vertical TopMetal1 straps (5.0 um wide, 50 um apart, VDD and VSS in turn), which are its VDD and VSS
pins. TopMetal2 is the top level's, and the block draws nothing on it. The top level must feed the block from
TopMetal2 straps across the TopMetal1 straps, one strap of each net every 100 um with the nets interleaved, and the
block's IR drop was analysed with its feed points at those crossings (``signoff/a818_xcvr.power.toml``). The static
drop limit of 2.5% a rail is the block's share of the chip's budget; the top level's own drop adds to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - latency at the slow corner (maximum RC)
     - latency at the fast corner (minimum RC)
   * - ``core_clk``
     - 8.0 ns, 7.692 ns in the revision
     - mean 2.391 ns, insertion delay 2.851 ns
     - mean 1.070 ns, insertion delay 1.364 ns
   * - ``link_clk``
     - 9.411 ns, from the SerDes, asynchronous to the others
     - mean 2.426 ns
     - mean 1.092 ns
   * - ``reg_clk``
     - 20.0 ns, asynchronous to the others
     - mean 2.411 ns
     - mean 1.059 ns

Each mean is the clock's mean arrival at its port registers in the base's final views, midway between early and late
at the reference register that the resolved constraints name, which the port budgets count from. The link_clk and
reg_clk trees are delayed at their roots to core_clk's arrival, since the tester's scan clock drives all three. The core_clk insertion delay is the latest arrival at any of its sinks (``make clock-report``), at most
3.0 ns at the slow corner. All figures include the constraints' 5% derates, and the revision's tree is the base's.
The pixel-port registers lie within 300 ps of their mean. Every clock's tree is built inside the block, so the top
level delivers each clock to its pin only.

Port budgets
------------

Port budgets outside the block are counted from the mean clock arrival at the block's port registers: pixel input
40.3% and pixel output 45.5% of the core_clk period, SerDes 4.7 ns in and 4.2 ns out, register port 10 ns, scan ports
16 ns of the 40 ns scan clock. Each port is timed with an sg13g2_buf_4 driver and a 30 fF load. The hand-off
constraints give the same budgets against the clock at the port, resolved at each corner (Views). Every crossing
between clocks and every reset pin is bounded at 7.5 ns, with clock latency ignored and hold removed, and the top
level needs the same treatment.

Resets
------

The three resets, ``rst_core_n``, ``rst_link_n`` and ``rst_reg_n``, are asynchronous and active low, and each must be
held for at least 120 ns while all three clocks run. They may be asserted in any order and overlap. A domain's ports
take their reset values from the third edge of its clock after its reset pin falls, and leave them from the third
edge after it rises; a reset of one domain alone leaves the others running, with the crossings to it idle.

Scan
----

In scan shift the tester drives ``core_clk``, ``link_clk`` and ``reg_clk`` from one 25 MHz clock with ``test_mode`` and
``scan_en`` at 1. The block's 24,418 flops are on 16 chains of 1,526 or 1,527 flops, from ``scan_in[i]`` to
``scan_out[i]``, stitched by location, with a lockup latch (``scan_lockup_*``) wherever a chain passes from one clock
tree to another: two in all. With ``test_mode`` at 1 the reset synchronizers pass the reset pins straight through
and the clock gates are open while ``scan_en`` is 1. ``scan_out`` is 0 while ``test_mode`` is 0. The SRAMs' BIST ports
are tied inactive, and the SRAMs are not on the chains. ``make scan-shift`` shifts a pattern through every chain of the
final netlist.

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
clock-to-output arcs and the clock tree paths on its clock pins (``min_clock_tree_path``, ``max_clock_tree_path``)
carry none. The top level must therefore time the model with propagated clocks and apply sign-off's derates to cell
delays, as the resolved constraints do::

   set_propagated_clock [all_clocks]
   set_timing_derate -early 0.95
   set_timing_derate -late 1.05

Each output's arrival is then one clock tree path and one arc of the model, both derated as the block's own clock and
data paths are. The top level must not derate the model's setup and hold checks again (``-cell_check``). The
hand-off compares the two for every output: ``make handoff`` times each model under the wrapper that
``scripts/block_sdc.tcl`` writes, with the resolved functional constraints of its corner, against the block's netlist
and SPEF under the same constraints (``scripts/model_check.tcl``), and fails where an output's latest or earliest
arrival differs by more than 10 ps (``scripts/model_check.py``). On release 1.1 the models lay 0 to 9 ps later than the
netlist at the slow corner for the latest arrivals, and within 2 ps for the earliest and at the fast corner, on all 319
outputs of both revisions. On release 1.0's slow model without the two derate commands the latest arrivals lay 0.14 to
0.24 ns early and the earliest as much late, and the check failed. The model
leaves out the path exceptions given with ``-through`` or ``-to``, among them the 7.5 ns bounds between the clocks.
