Project checks
==============

The sign-off command judges timing, layout, power, the bench and equivalence. Four targets of the specification lie
outside it and are checked by the project's own scripts: scan shift through every chain, known control outputs after
reset, no TopMetal2 in the block, and the idle power ratio. A fifth checks the isolation of the crossing resets, which
sign-off does not judge, and a sixth that each lane's clock trees stop when it has no work. ``make checks`` runs all
six and the clock report. The route check (below) stops the flow after detailed routing. Each check writes one result
line, exits non-zero on a miss, and also fails when it cannot run (a missing file, a line that it does not understand,
a tool that stops, or a run that prints nothing to judge).

.. list-table::
   :header-rows: 1

   * - target
     - make target
     - script
     - result line
   * - every flop on one of 16 chains, balanced within one flop, shifting in the ``shift`` mode
     - ``scan-shift``
     - ``scripts/scan_shift.py``
     - ``SCAN_SHIFT chains 16 flops N length MIN..MAX PASS``
   * - no unknown control output after reset
     - ``reset-x``
     - ``tb/reset_x_tb.sv``
     - ``XCHECK PASS``
   * - no TopMetal2 or TopVia2 in the block's GDS
     - ``gds-layers``
     - ``scripts/check_gds_layers.py``
     - ``GDS_LAYERS a818_xcvr TopMetal2 0 TopVia2 0 TopMetal1 N PASS``
   * - idle standard-cell power at most 15% of the workload's
     - ``idle-power``
     - ``scripts/idle_power.py``, ``scripts/idle_power.tcl``
     - ``IDLE_RATIO R limit 0.15 PASS``

The layout checks read the final layout, ``6_final.def`` and ``6_final.gds`` (``CHECK_LAYOUT`` and ``CHECK_GDS``
name others, such as the placement while the flow is being built). A netlist is written from that DEF by
``scripts/write_netlist.tcl``, so the checks see the scan chains as stitched, the clock tree and every buffer that
repair added.

Gate-level models
-----------------

The gate-level simulations build every standard cell from the typical Liberty of the kit. ``scripts/gate_netlist.py``
reads each cell's function, flip-flop and latch groups and writes the netlist again with each cell as an expression or a
register, which Verilator compiles in about four minutes. The same netlist built from cell instances had not finished
after 11 minutes. The Liberty has no function for the clock gate, so ``tb/cells/sg13g2_slgcp_1.sv`` models it: the
enable (``GATE`` or ``SCE``) passes while ``CLK`` is low and is held while it is high. The lockup latch
``sg13g2_dllrq_1`` has a model of its own as well, ``tb/cells/sg13g2_dllrq_1.sv``, open while ``GATE_N`` is low and
cleared by ``RESET_B``. Both stay instances in the rewritten netlist. The SRAMs use the kit's model with ``FUNCTIONAL``
defined.

Scan shift
----------

``scripts/scan_shift.py`` traces each chain in the netlist from ``scan_in[i]`` through the scan input and output pins
of the scan flops (as the Liberty test cells name them), the data pins of lockup latches, and any buffer or inverter
between them, to ``scan_out[i]``. It fails on a chain that branches, loops, ends on another chain's output or reaches
no output, on a flop that is on no chain, and on chains whose lengths differ by more than one flop.

It then simulates the netlist in the ``shift`` mode of the design specification (Clocks, resets and modes). One 25 MHz
clock drives ``core_clk``, ``link_clk`` and ``reg_clk``, ``test_mode`` and ``scan_en`` are 1, the resets are
released, and every other input is 0. Flops start from random values. A random pattern of the longest chain's length
plus 128 bits is shifted into every chain, and each ``scan_out[i]`` must show its pattern after exactly as many cycles
as its chain has flops. A lockup latch adds no cycle, since it is open in the low phase of the launching clock. A
chain that shows its pattern after another delay, or never, fails with the delay that was seen.

::

   make scan-shift

Four-state reset
----------------

``tb/reset_x_tb.sv`` runs the RTL of ``a818_xcvr`` in the four-state simulator. It holds ``rst_core_n``,
``rst_link_n`` and ``rst_reg_n`` low for 120 ns, the minimum length of the interface specification (Resets), with every
input at 0 except the clocks at their functional periods. After the release it runs 6 us (about 750 core_clk cycles)
and samples ``s_pix_tready``, ``m_pix_tvalid``, ``m_pix_tuser``, ``m_pix_tlast``, ``m_pix_hsync``, ``m_pix_vsync``,
``m_pix_de``, ``ser_tx_data``, ``csr_ack`` and ``csr_irq`` at the falling edge of their clocks. Any bit that is X or Z
fails the run with ``XCHECK FAIL`` and an error. The lane count follows ``LANES``.

::

   make reset-x

Reset isolation
---------------

The crossing resets of the design specification (Clocks, resets and modes) are checked in the RTL by the top-level
testbench built with ``RESET_ISOLATION`` defined, which adds ``tb/tb_reset_isolation.sv``. That module reads the
domain resets, the clear and isolation signal of each side of each crossing, and every register that another domain
reads (FIFO Gray pointers, handshake and event toggles, held configuration and counter snapshots) in every lane. It
fails the run when

- a reset, clear or isolation signal, or one of those registers, changes in a time step without a rising edge of its
  own clock,
- one of those registers changes under its side's clear while the other side of the crossing is not isolated, or
- a Gray pointer changes by more than one bit while the other side is not isolated.

It also fails a run that applied a reset but saw no clear. The checks reach inside the design, so they are kept out of
the bench that sign-off runs on netlists and mutants. ``make reset-isolation`` builds this bench in Verilator and runs
``test=resets`` and ``test=registers``, each of which must end with ``BENCH PASS``. The counts of changes that each
check examined are printed at the end of the run, so that a check that saw nothing shows as zero.

The check was seen to fail on three altered copies of the RTL, outside the repository: with the clear delay of
``crossing_reset`` at zero (381 errors, such as ``u_tx.u_fifo.write_gray went from 15 to 0 while
core_link_link_isolate is 0``), with every isolation signal held at 0 (772 errors), and with ``reset_sync`` asserting
asynchronously as it did before (198 errors, such as ``core_rst_n changed at 23321153 ps with no rising edge of
core_clk``).

::

   make reset-isolation

Clock gates
-----------

The idle power target rests on each lane's core_clk and link_clk trees stopping when the lane has no work. The
top-level testbench built with ``CLOCK_GATE_CHECKS`` defined adds ``tb/tb_clock_gates.sv``, which reads the root gate
enables of every lane by name and fails the run when a TX or RX core_clk enable, or the TX link_clk enable, is high
where the design specification (Clock trees and power grid) stops the tree: in the idle window of ``test=idle``, on
lanes left disabled or drained in ``test=cuts``, and after each disable of ``test=counters``. It also fails a run that
sampled no such cycle. The checks reach inside the design, so they stay out of the bench that sign-off runs on
netlists and mutants. ``make clock-gates`` builds the bench in Verilator for the lane count of ``DESIGN`` and runs the
three tests, each of which must end with ``BENCH PASS``.

::

   make clock-gates DESIGN=a818_xcvr4

Route check
-----------

``make route-check`` runs after every detailed route, and ``make route`` and ``make gds`` depend on it. It fails on a
violation in the router's report, on a last violation count in the router's log other than 0, on a signal net of two
or more pins without wires, on a driver without parasitics, and on negative setup slack at the slow corner or hold
slack at the slow or fast corner in either mode, unless ``signoff/pending`` lists the failure under
``DESIGN:route_drc``, ``DESIGN:route_nets`` or ``DESIGN:route_slack``. A pending row that covers no failure fails the
check too. Each corner is extracted from the DEF with the kit's rules scaled as sign-off scales them, as the hand-off
views are, and both modes are timed with the sign-off constraints. Drivers without a load (open spare outputs, unread
input ports) have nothing to extract and are left out of the parasitics count. The worst slack of each mode and corner
goes to ``build/DESIGN/route_check/route_check.txt``. Run record r19 gives the check against sign-off's slack and its
failures on planted faults.

TopMetal2 in the GDS
--------------------

TopMetal2 belongs to the top level, and the block's grid ends on TopMetal1 (design specification, Clock trees and power
grid). ``scripts/check_gds_layers.py`` reads the layer numbers of TopMetal2, TopVia2 and TopMetal1 from the kit's
KLayout layer properties, and counts the shapes on every datatype of those layers through the whole hierarchy of the
top cell. Any shape on TopMetal2 or TopVia2 fails, and so does a layout with no TopMetal1 shape, which means that the
file was not read as the block.

::

   make gds-layers

ECO size
--------

An ECO round may size, buffer and move cells of the frozen base on at most 3% of its standard cells over all rounds,
with no flop added (design specification, ECO to 130 MHz). ``scripts/eco_changes.py`` reads the components of the
base's and the revision's final DEF, leaves out fillers, and counts the standard cells that were added, removed,
resized (same name, another master) or moved. It fails when their sum is over 3% of the base's standard cells, or when
a flop or latch was added, and it also fails on a DEF without components. It was seen to fail with a limit of 0.1% on
the global-routing and final databases of run 14 (212 changes, 0.15%) and on a copy of the final DEF with one scan flop
added.

::

   make eco-changes

Idle power ratio
----------------

The specification limits the idle standard-cell power to 15% of the sustained four-lane workload's. Both figures are
found the way that sign-off finds power. The bench runs on the layout's netlist in Verilator, once with ``+test=idle``
and once with ``+test=workload``. The activity of every net is counted over the window that the run prints, from
``FIGURE idle_from_ns`` to ``FIGURE idle_to_ns`` in the idle run and from ``FIGURE power_from_ns`` to
``FIGURE power_to_ns`` in the workload run. The timer then takes that activity for every cell pin, clock pins included,
and reports power at the typical corner (typ_1p20V_25C) with the ports' drivers and loads from the functional SDC.
No clock is defined there, so a gated or stopped clock draws only what the simulation shows. The SRAMs are left out of
both figures.

Each run is simulated twice. The first finds the window. In the second, ``scripts/saif_window.cpp`` (the simulation's
main program) writes one activity file from time zero to the start of the window and another over the window. A new
activity file counts a transition for every bit that is 1 at its opening, so the script takes that transition off with
the value at the start of the window, which is the parity of the first file's count. The second run must print the
same window as the first. A run that fails its own checks on the netlist fails this check too, and so does a result
with fewer than 95% of the pins annotated.

A routed layout is extracted with the platform's extraction rules. A placed one gets placement estimates, and the
``parasitics`` line of the output says so.

The bench drives four lanes, so the check needs a layout built with ``LANES`` = 4.

::

   make idle-power

Clock report
------------

``scripts/clock_report.tcl`` extracts the final layout at each corner with the extraction rules scaled as sign-off
scales them (capacitance times 1.12 at the slow corner and 0.88 at the fast one, with the kit's via resistances), and
reads the arrivals at every register and SRAM clock pin with the functional constraints. It fails when core_clk's port
drives a register or more than 8 loads, when its latest sink lies over 3.0 ns, or when a pixel-port register lies more
than 300 ps from their mean arrival.

::

   make clock-report

Hand-off views
--------------

``make handoff`` writes both revisions' views (integration notes, Views) and checks them. ``scripts/scale_rcx_rules.py``
fails on an unreadable row, a table whose rows differ from its header's count, or rules in which nothing was scaled.
``flow/resolve_sdc.tcl`` fails when a resolved constraint file still holds ``source``, the sign-off helper, a reference
pin or an object of the layout's inside, or no clock or port delay. ``scripts/block_sdc.tcl`` reads each resolved file
in a timer that has the block's Liberty model alone, and fails on any warning or error or when no path is timed.
``scripts/manifest.py`` fails on a missing, empty or unexpected file. ``scripts/model_check.tcl`` times every output of
the block at each corner twice under the resolved functional constraints, once on the netlist and SPEF and once through
the timing model under that wrapper, and ``scripts/model_check.py`` fails where an output's latest or earliest arrival
differs by more than 10 ps, where an output is timed in one view only, or on a report that it cannot read.

Records
-------

``make area-breakdown`` (``scripts/area_breakdown.py``) classes every standard cell of each stage's DEF against the
synthesized netlist, and fails on a master that the LEF lacks, a component line that it does not understand, or classes
that do not add up to the placed total. It also fails when the final layout holds more than 3,000 hold cells (hold
buffers and cells resized to delay cells), the limit of release 1.1. ``make power-groups`` and ``make eco-power-groups``
(``scripts/power_groups.py``) break a sign-off run's workload power down by clock tree, registers, combinational logic
and SRAMs, and by the clock that drives each, from that run's own table of instance power and the final DEF; they fail
when the table does not add up to the run's ``power_mw`` within 0.01 mW, when an instance of the table is not in the
DEF or the DEF has one that the table lacks, or when a cell is not in the Liberty. ``make worst-paths`` (``scripts/worst_paths.tcl`` and ``.py``) tabulates the
worst setup paths at the slow corner and hold paths at the fast corner of each mode, on the hand-off parasitics, and
fails on a report that it cannot read or that holds no path.

Failures seen
-------------

Each check was run once on a bad input and failed as shown.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scan-shift``
     - the netlist with ``scan_out[0]`` and ``scan_out[1]`` exchanged
     - ``SCAN_SHIFT ERROR chain 0 ends at scan_out[1], not scan_out[0]``
   * - ``scan-shift``
     - the netlist with the scan enable of one flop of chain 7 tied low
     - ``chain 7: FAIL pattern never seen, traced 2047 flops``
   * - ``scan-shift``
     - the netlist with the first flop of chain 0 taken off its chain
     - ``FAIL 1 flops on no chain``
   * - ``reset-x``
     - the RTL with ``csr_irq`` left unconnected at the top
     - ``XCHECK FAIL csr_irq[0] is x at 120.0 ns``, then ``XCHECK FAIL 299 unknown output bits in 1687 samples``
   * - ``gds-layers``
     - the placed layout with one TopMetal2 rectangle added
     - ``FAIL 1 shapes on TopMetal2``
   * - ``gds-layers``
     - a layout with a Metal1 shape alone
     - ``FAIL no shape on TopMetal1, so the file was not read as the block's layout``
   * - ``idle-power``
     - a netlist file that does not exist
     - ``IDLE_RATIO ERROR [Errno 2] No such file or directory``
   * - ``idle-power``
     - the window's activity file cut off in the middle of a line
     - ``IDLE_RATIO ERROR ... line 129227 not understood``
   * - ``clock-report``
     - run 14's final layout, at the slow corner's maximum RC
     - ``FAIL slow: core_clk insertion delay 3.111 ns at u_lane[1].u_lane.u_tx.u_framer.timer[0]$_DFFE_PP0P_/CLK (limit 3.00)``
   * - ``handoff``
     - a copy of the revision's folder with the fast Liberty model deleted and the pin order emptied
     - ``manifest: FAIL .../a818_xcvr_fast.lib is missing`` and ``... a818_xcvr.pins.csv is empty``
   * - ``handoff``
     - a resolved constraint file with a ``source`` line appended, and an empty one
     - ``handoff: FAIL ... func.slow.sdc is not resolved``, ``... shift.fast.sdc is missing or empty``
   * - ``handoff``
     - a resolved constraint file with ``set_driving_cell`` added
     - ``block sdc: FAIL ...: Error 453: 'sg13g2_buf_4' not found``
   * - ``handoff``
     - extraction rules with a row cut short, and rules with a resistance table alone
     - ``FAIL ...:78 unreadable row``, ``FAIL no capacitance row found``
   * - ``area-breakdown``
     - a placed DEF with one master renamed, with a line cut short, and with an SRAM given a cell's master
     - ``FAIL ... master sg13g2_a22oi_9 is not in the LEF``, ``FAIL ...: unparsed line in COMPONENTS``,
       ``FAIL 3_place: classes add up to 130907 cells ..., the layout places 130908 cells``
   * - ``worst-paths``
     - an empty report, a report with no path, and a report of hold paths read as setup
     - ``FAIL ... is no timing report``, ``FAIL ... holds no path``, ``FAIL ...: a max path in a report of min paths``
   * - ``area-breakdown``
     - release 1.0's final layout, against the hold-cell limit
     - ``FAIL 6_final: 5,377 hold cells (limit 3,000)``
   * - ``power-groups``
     - release 1.0's instance power against a total of 202.0 mW, the table cut at a line boundary, and one instance
       renamed
     - ``table total 202.183170 mW differs from sign-off 202.000000 mW``, ``80860 DEF components are not in the power
       table``, ``1 instances of the power table are not in the DEF``
   * - model check in ``handoff``
     - release 1.0's slow model timed with its resolved constraints less the two ``set_timing_derate`` lines
     - ``model check: FAIL no derate, max: 319 outputs, model minus netlist -0.2400 to -0.1400 ns``
