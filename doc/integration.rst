Integration notes
=================

``a818_xcvr`` is delivered as a hard block of the display controller, built with ``LANES = 3``, in two revisions with
the same outline, pins, clock tree and power grid. The base runs core_clk at 125 MHz (8.0 ns) and the revision, made
from the base's routed database by the ECO round of ``make eco``, at 130 MHz (7.692 ns). Each is judged by its own
sign-off configuration, ``signoff/a818_xcvr.toml`` and ``signoff/a818_xcvr_eco.toml``. Release 1.1 signs off the base
at core_clk 8.0 ns and the revision at 7.692 ns, and the results of its runs are in the README. Its clock trees and
every stage after them differ from release 1.0's, so its views replace release 1.0's in full. The ports, registers
and reset behaviour are given in the interface specification. The four-lane block ``a818_xcvr4`` is described in
section Four-lane block.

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
take their reset values from the second edge of its clock after its reset pin falls, and leave them from the third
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

Four-lane block
---------------

``a818_xcvr4`` is the top module that holds ``a818_xcvr`` with ``LANES = 4`` as ``u_xcvr`` and nothing else, so every
instance name in its netlist, SPEF and resolved constraints starts with ``u_xcvr.``. ``make DESIGN=a818_xcvr4`` builds
it into ``build/a818_xcvr4``, and ``signoff/a818_xcvr4.toml`` judges it. Its clocks, modes, port names, port budgets,
resets and register map are those of the three-lane block, with every per-lane bus four lanes wide (interface
specification, section Ports). Each figure of this section names its run. Those of IR drop, power, clocks, scan and
views are from run 32, the layout of the RTL of commit a2fc622 (record r25); those of the
outline, pins and spare cells are from runs 23 and 25, which run 32 keeps (the outline and pin order are fixed at
freeze, and the spare cells were not counted again). The figures are the base's at core_clk 8.0 ns unless they name
the 130 MHz revision ``a818_xcvr4_eco``.

Four-lane outline and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 2346.08 x 3051.56 um (run 23). Signal pins are on Metal3 on the west and east edges and on
Metal2 on the north and south edges, by interface as in the three-lane block. The core is cut into four lane bands of
equal height, lane 0 at the north, and adjacent bands are mirrored. Lanes 0 and 2 have their TX pins in the upper half
of their band and their RX pins in the lower half, and lanes 1 and 3 the other way round. ``a818_xcvr4.pins.csv`` of
the hand-off gives each pin's edge, layer and position.

.. list-table:: Pins by edge, run 23
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``s_pix_*`` and ``m_pix_*`` of every lane
     - 428
   * - east
     - ``ser_tx_data`` and ``ser_rx_data`` of every lane, ``link_clk`` at the middle of the edge (y 1525.86 um)
     - 321
   * - north
     - ``core_clk`` at the middle of the edge (x 1173.12 um), and ``csr_*``, ``reg_clk``, ``rst_core_n``,
       ``rst_link_n`` and ``rst_reg_n`` between x 773 and 1128 um
     - 85
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, between x 774 and 1573 um
     - 34

.. list-table:: Lane pins on the west and east edges, height above the south edge in um, run 23
   :header-rows: 1

   * - lane
     - west TX (52 pins)
     - west RX (55 pins)
     - east TX (40 pins)
     - east RX (40 pins)
   * - 0
     - 2681.28 to 2818.20
     - 2414.16 to 2640.12
     - 2778.72 to 2992.08
     - 2535.96 to 2640.12
   * - 1
     - 1840.44 to 1883.28
     - 1924.44 to 2052.96
     - 1545.60 to 1717.80
     - 1924.44 to 2027.76
   * - 2
     - 1166.76 to 1209.60
     - 1081.08 to 1126.44
     - 1166.76 to 1367.52
     - 788.76 to 908.04
   * - 3
     - 231.84 to 369.60
     - 409.92 to 747.60
     - 33.60 to 277.20
     - 409.92 to 517.44

The TX pins of a lane are ``s_pix_*`` on the west edge and ``ser_tx_data`` on the east edge, its RX pins ``m_pix_*``
and ``ser_rx_data``. Lane k holds bits [48k+47 : 48k] of the pixel data buses, bits [40k+39 : 40k] of the SerDes buses
and bit k of every other per-lane port.

Four-lane power
~~~~~~~~~~~~~~~

The grid is built as the three-lane block's, with Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps
as the VDD and VSS pins, and nothing on TopMetal2. The top level feeds it as it feeds the three-lane block, from
TopMetal2 straps across the TopMetal1 straps, one strap of each net every 100 um with the nets interleaved. Over the
larger outline that gives 1,426 VDD and 1,410 VSS feed points (``signoff/a818_xcvr4.power.toml``).

.. list-table:: Static IR drop at sign-off, run 32
   :header-rows: 1

   * - rail
     - drop
     - limit
   * - VDD
     - 0.07% (0.84 mV)
     - 2.5%
   * - VSS
     - 0.06% (0.71 mV)
     - 2.5%

The workload power of run 32 is 294.15 mW at the typical corner.

Four-lane clocks
~~~~~~~~~~~~~~~~

.. list-table:: Clock latency, run 32
   :header-rows: 1

   * - clock
     - period
     - latency at the slow corner (maximum RC)
     - latency at the fast corner (minimum RC)
   * - ``core_clk``
     - 8.0 ns
     - mean 2.830 ns, insertion delay 3.244 ns (limit 3.0 ns, missed)
     - mean 1.281 ns, insertion delay 1.492 ns
   * - ``link_clk``
     - 9.411 ns, from the SerDes, asynchronous to the others
     - mean 2.717 ns
     - mean 1.207 ns
   * - ``reg_clk``
     - 20.0 ns, asynchronous to the others
     - mean 2.830 ns
     - mean 1.247 ns

The means and insertion delays are defined as for the three-lane block (section Clocks). The means come from the
resolved constraints of run 32's views and the insertion delays from ``make DESIGN=a818_xcvr4 clock-report`` on run 32's
layout. The pixel-port registers of run 32 lie within 0.228 ns (slow) and 0.144 ns (fast) of their mean. The core_clk
tree gets a tap in each lane, a branch on each side of each root gate (two where the side's sinks span more than
500 um in height) and a branch for each strip between bank rows before the tree builder runs, and the link_clk and
reg_clk trees are delayed at their roots to core_clk's arrival, as in the three-lane block. Every tree is built inside
the block.

Four-lane port budgets and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets and the reset rules are those of sections Port budgets and Resets, from the same constraints. The
resolved constraints of the hand-off give the budgets of run 32 against the clock at the port at each corner.

Four-lane scan
~~~~~~~~~~~~~~

Scan works as in the three-lane block (section Scan), except that every chain begins with its share of the core_clk
flops and then goes on to link_clk and reg_clk flops. Run 32 holds 34,439 flops, 202 of them spare flops, on 16
chains of 2,152 or 2,153 flops, from ``scan_in[i]`` to ``scan_out[i]``. ``make DESIGN=a818_xcvr4 scan-shift``
shifted a pattern through every chain of run 32's final netlist.

Four-lane spare cells
~~~~~~~~~~~~~~~~~~~~~

Both four-lane revisions hold the same 202 spare groups, 2,828 cells with their ties and 35,185 um2 (run 25). Every
point of the placement area lies within 137.4 um of a group's centre (limit 150 um).

.. list-table:: Spare cells of run 25
   :header-rows: 1

   * - cell
     - count
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 404 each
   * - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1
     - 202 each
   * - sg13g2_sdfrbpq_1 (scan flop with reset)
     - 202
   * - sg13g2_tielo, sg13g2_tiehi
     - 606 and 202

Instance names are ``spare_lane<L>_<NNN>_<cell>``, with the lane band of the group. The gates' inputs and the flop's
data input are tied low and its reset high, and the gates' outputs are open. The gates and ties are dont_touch. Each
spare flop is on a scan chain and clocked from its band's spare tap on core_clk. A metal-only change reaches a spare by
cutting the tie connection of each input it needs and wiring that input, and the spare's output, on the layers above
the cells, so that the base layers stay as released. The design specification (section Spare cells) gives the rule
by which the groups are placed.

Four-lane views
~~~~~~~~~~~~~~~

``make DESIGN=a818_xcvr4 handoff`` writes the views of the base into ``build/a818_xcvr4/handoff``
(``make DESIGN=a818_xcvr4 views``) and those of the 130 MHz revision into ``build/a818_xcvr4_eco/handoff``
(``make DESIGN=a818_xcvr4 eco-views``). The files are those of section Views, named ``a818_xcvr4`` in place of
``a818_xcvr``, and are written in the same way, each timing model in a session that holds its corner alone. The LEF
macro, the Liberty cell, the GDS top cell and the netlist module are all named ``a818_xcvr4``, and the Liberty
libraries ``a818_xcvr4_slow`` and ``a818_xcvr4_fast``.

.. list-table:: Manifest of the base's views, run 32 (written by ``scripts/manifest.py``)
   :header-rows: 1

   * - file
     - bytes
     - SHA-256, first 16 digits
   * - ``a818_xcvr4.def``
     - 245,051,796
     - 9fed088f7f3a76cc
   * - ``a818_xcvr4.func.fast.sdc``
     - 203,781
     - 88c10cf1282b30ce
   * - ``a818_xcvr4.func.slow.sdc``
     - 203,771
     - fa0a1684c21425ac
   * - ``a818_xcvr4.gds``
     - 258,128,624
     - 44bac91d16cb88a7
   * - ``a818_xcvr4.lef``
     - 1,047,207
     - 8f9728f44de89e90
   * - ``a818_xcvr4.pins.csv``
     - 45,760
     - b108e2793b7d8c46
   * - ``a818_xcvr4.shift.fast.sdc``
     - 203,950
     - ed4eec83ae97e509
   * - ``a818_xcvr4.shift.slow.sdc``
     - 203,941
     - 1c4479ef7ff98c94
   * - ``a818_xcvr4.v``
     - 37,501,550
     - 272a8715afb3031a
   * - ``a818_xcvr4_fast.lib``
     - 2,840,357
     - f4c3c2331e48fecf
   * - ``a818_xcvr4_fast.spef``
     - 246,869,915
     - d1c0270ffbd76b85
   * - ``a818_xcvr4_slow.lib``
     - 2,822,486
     - 8c893bdcccc0180a
   * - ``a818_xcvr4_slow.spef``
     - 246,714,261
     - 6c138add6fb3cc05

The timing models are checked against the netlist as in section Views, on 414 outputs. ``scan_out`` is constant in
the functional mode and not timed. On run 23 the slow model's latest arrival at ``csr_rdata[30]`` lay 12 ps after the
netlist's, and on run 24 that at ``s_pix_tready[1]`` 13 ps, over the 10 ps tolerance. The outputs that departed were
those whose last cell saw an edge of 0.8 to 1.5 ns at its input, from a small buffer at the far end of a wire across
up to half the die. Since run 25 the flow resizes the buffers and inverters that drive such an edge over 0.4 ns to
size 8 at global route (``flow/port_drivers.tcl``), and both revisions' models are within tolerance.

.. list-table:: Timing models against the netlist, model minus netlist, run 32
   :header-rows: 1

   * - model, arrival
     - base
     - revision
     - result
   * - ``a818_xcvr4_slow.lib``, latest
     - -1 to +8 ps (``csr_rdata[16]``)
     - -1 to +8 ps (``csr_rdata[17]``)
     - pass
   * - ``a818_xcvr4_slow.lib``, earliest
     - -3 to +2 ps (``ser_tx_data[116]``)
     - -3 to +2 ps (``ser_tx_data[116]``)
     - pass
   * - ``a818_xcvr4_fast.lib``, latest
     - -1 to +3 ps
     - -1 to +2 ps
     - pass
   * - ``a818_xcvr4_fast.lib``, earliest
     - -1 to +1 ps
     - -1 to +1 ps
     - pass

Both blocks in one chip
~~~~~~~~~~~~~~~~~~~~~~~

``make two-blocks`` reads the base views of both blocks together, as a chip that holds both reads them, each view set
as its manifest gives it (``THREE_LANE_VIEWS`` and ``FOUR_LANE_VIEWS``, by default ``build/a818_xcvr/handoff`` and
``build/a818_xcvr4/handoff``). One OpenROAD session links both netlists under one top, before the Liberty models are
read, and reads both LEF abstracts and the Liberty models of both corners. One KLayout session reads both GDS files
into one layout, in which a cell already read keeps its first definition, and places both top cells in a chip cell.
The check fails unless it finds two distinct cells, each once in every view, with the port bits of the interface
specification, the outline of its configuration, the supply pins VDD and VSS, and the pin names of its pin order. It
also fails where a cell that both GDS files hold, a standard cell or one of the SRAM's, differs between them, since the
chip's layout holds each such cell once.

.. list-table:: Both blocks in one chip, release 1.1's three-lane base with run 25's four-lane base
   :header-rows: 1

   * - view
     - ``a818_xcvr``
     - ``a818_xcvr4``
   * - netlist module
     - 681 ports
     - 868 ports
   * - LEF macro
     - 2033.60 x 2643.32 um, 681 signal pins
     - 2346.08 x 3051.56 um, 868 signal pins
   * - Liberty cell, slow and fast library
     - 681 pins
     - 868 pins
   * - GDS top cell
     - 2033.60 x 2643.32 um, 681 signal labels
     - 2346.08 x 3051.56 um, 868 signal labels

The 218 cells that both GDS files hold besides their top cells were equal (217 with run 23's views). With run 23's
four-lane views renamed to ``a818_xcvr`` in place of the four-lane set, the check failed. The netlists did not link, the second LEF added no
library since one of its name was already loaded, the Liberty cell ``a818_xcvr`` stood in four libraries, and the
layout held one top cell.

Differences from the three-lane block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``a818_xcvr``, release 1.1
     - ``a818_xcvr4``, run 32
   * - outline
     - 2033.60 x 2643.32 um
     - 2346.08 x 3051.56 um
   * - port bits
     - 681
     - 868
   * - lane bands
     - three, TX pins above RX pins in every band
     - four, mirrored in pairs
   * - instance names
     - from the transceiver
     - under ``u_xcvr.``
   * - flops on the 16 chains
     - 24,418, 1,526 or 1,527 a chain
     - 34,439, 2,152 or 2,153 a chain
   * - core_clk insertion delay, slow and fast
     - 2.851 and 1.364 ns
     - 3.244 and 1.492 ns
   * - core_clk mean latency, slow and fast
     - 2.391 and 1.070 ns
     - 2.830 and 1.281 ns
   * - static IR drop, VDD
     - 0.098%
     - 0.07%
   * - workload power, typical corner
     - 201.73 mW
     - 294.15 mW
   * - timing models against the netlist
     - within 10 ps on 319 outputs
     - within 8 ps on 414 outputs
   * - RTL
     - release 1.1's, with the port faults
     - with the port faults mended
   * - revisions
     - base and 130 MHz revision, signed off
     - base and 130 MHz revision, each signed off whole (run 32)
