r19: four-lane closure, spare cells and the hold cause (runs 24 and 25)
=======================================================================

Runs 24 and 25 rebuild ``a818_xcvr4`` from its placement with the spare cells, extraction of the routed wires with the
technology LEF's via resistances, and, in run 25, larger drivers on the edges into the output ports' last cells. Each
has its ECO round to 130 MHz. Synthesis and the floorplan are run 23's. Both runs use the flow at 8 threads, and the
settings of each are in ``build/a818_xcvr4/settings.txt``, which the flow writes (``SPARE_DISTANCE = 135``,
``EXTRACT_LEF_VIAS = 1``, ``PORT_DRIVER_SLEW = 0.4`` in run 25, the rest the Makefile's defaults: ``HOLD_MARGIN = 0.05``,
``ROUTED_HOLD_MARGIN = 0.08``, ``ROUTED_SETUP_MARGIN = 0.2``, ``SETUP_MARGIN = 0.3``, ``CLOCK_ALIGN_ROUTING = 0.1``,
``ECO_ROUNDS = 1``).

Why run 23's hold ended at 82 fs
--------------------------------

Sign-off's worst hold path of run 23 was in shift mode at the fast corner, from a reg_clk register of lane 2's
register block (``rx_held[167]``) to a core_clk register of its RX timing generator (``h_sync[11]``), +0.0001 ns. In
shift mode the three clock pins are one clock, and at the fast corner the wire-heavy core_clk tree reached that
register 0.25 ns after the gate-heavy reg_clk tree. The flow had repaired hold to 0.08 ns, yet its own session read
this path at +0.134 ns.

The cause is the extraction of routed wires in the flow. Every constraint file that the flow reads also sources the
platform's RC settings, which set each cut layer to 2 ohms, a tenth of the technology LEF's 20 ohms a cut, and the
router's extraction from the database takes that value. The trunk net behind ``clkbuf_1_0__f_core_clk`` extracted at
737 ohms in the flow and 1,120 ohms from the DEF with the LEF's values, as sign-off and the hand-off views extract it.
Read in a session of one corner with a SPEF extracted from the DEF, the path gives +0.00 ns in both the layout tool
and OpenSTA, as sign-off did. The kit's two rule files are the same, and the ``-for_timing`` option changes nothing.

The fix is ``EXTRACT_LEF_VIAS``: the routed repair and every ECO round set the cut layers back to the LEF's values
before they extract (``flow/via_resistance.tcl``). The four-lane configuration sets it, and the three-lane block keeps
release 1.1's flow.

Spare cells
-----------

``flow/spares.tcl`` places 202 groups after global placement, 2,828 cells with their ties (section Spare cells of the
specification). Each group goes to the point of the placement area farthest from the groups placed so far, until every
sampled point is within 135 um of one. A square lattice of 200 um with groups added in its gaps needed 238 groups, and
pure farthest-point placement 182 to 202 by the sampling step, since the strips between the SRAMs need groups of their
own.

.. list-table:: Spare cells of runs 24 and 25 (the same placement)
   :header-rows: 1

   * - figure
     - value
   * - groups, by lane band
     - 202, each within its band
   * - cells
     - 2,020 gates and flops, 808 ties (2,828), 1.5% of the 185,190 placed cells with ties, 1.1% without
   * - area
     - 35,185 um2, 1.0% of the placed standard-cell area
   * - mix
     - 404 nand2_1, 404 nor2_1, 404 inv_1, 202 mux2_1, 202 xor2_1, 202 a21oi_1, 202 sdfrbpq_1, 606 tielo, 202 tiehi
   * - farthest point of the placement area from a group's centre
     - 137.4 um (floorplan check, limit 150 um)

The floorplan check passes on the placement. With lane 2's 47 groups removed from a copy of the placed DEF it fails,
with the farthest point 522.6 um from a group, besides the scan chains that the removal breaks.

On the lane's own tap, the spare flops' tree across the band put the lane's root gates and every tree behind them
0.23 ns later at the tree stage of a first run 24 (core_clk 2.134 to 2.871 ns against 1.906 to 2.643 ns in run 23).
That run was stopped there, and the spare flops got a tap of their own per band, which gave 1.869 to 2.600 ns.

Run 24 and run 25
-----------------

On run 24's layout, the hand-off views missed their 10 ps bound: the slow-corner model held ``s_pix_tready[1]`` 13 ps
later than the netlist. The 33 output ports whose last cell saw an edge of over 0.5 ns at its input were the ones
where the model departed, by up to 13 ps, while those under 0.3 ns stayed within 5 ps. Run 25 therefore resizes the
buffers and inverters that drive an edge over 0.4 ns into a port's last cell to size 8 at global route
(``flow/port_drivers.tcl``, 32 cells), and reruns the stages from global route.

.. list-table:: Flow of runs 24 and 25, the flow's own timing of the first functional scene
   :header-rows: 1

   * - stage
     - run 24
     - run 25
   * - placement (ideal clocks)
     - setup +0.555, 174,277 instances, 80.9%
     - as run 24
   * - clock trees
     - setup +0.062, hold +0.050, 82.9%
     - as run 24
   * - global route
     - setup -0.396 (a reset recovery path), 83.1%
     - setup -0.711 (lane 1 ``out_data[31]``), 83.1%
   * - final
     - setup +0.380, hold +0.109, 83.5%
     - setup +0.542, hold +0.078, 83.2%
   * - time, stages after placement, and peak memory of one process
     - 16.5 min from the tree stage, 7.3 GB
     - 9.9 min from global route, 7.0 GB

Global routing had no overflow and the router left no violation in either run.

.. list-table:: Sign-off's timing checks (``--only slack,clocks,electrical,frozen,goals``), worst slack in ns
   :header-rows: 1

   * - check
     - run 24 base, 8.0 ns
     - run 24 ECO, 7.692 ns
     - run 25 base, 8.0 ns
     - run 25 ECO, 7.692 ns
   * - setup, func, slow
     - +0.194
     - +0.226
     - +0.135
     - +0.225
   * - hold, fast (both modes)
     - +0.096
     - +0.089
     - +0.057
     - +0.057
   * - hold, slow
     - +0.270
     - +0.238
     - +0.135
     - +0.135
   * - slack, electrical, frozen
     - pass
     - pass
     - pass
     - pass

The run 25 timing runs were stopped in their clocks check to free memory for the whole sign-off, so their clocks and
goals checks did not end. At sign-off's slow corner, run 25's base has one core_clk endpoint under 0.308 ns, the ECO's
loss (``out_data[31]`` of lane 1, +0.135 ns), and run 24's base had two (that one at +0.194 ns and a scan input of lane
2's register block at +0.230 ns). The ECO round changed 454 cells (0.24%) on run 24 and 83 cells (0.04%: 60 added,
15 resized, 8 moved) on run 25, with no flop added.

.. list-table:: core_clk of run 25, maximum RC at the slow corner
   :header-rows: 1

   * - figure
     - value
   * - insertion delay (limit 3.0 ns)
     - 2.792 ns slow at a spare flop of lane 1, 1.287 ns fast
   * - latest functional sink
     - 2.778 ns (lane 2 RX)
   * - trunk to lane 3's root gates
     - 1.103 ns over 2,798 um
   * - root gate to its latest leaf
     - 1.49 to 1.79 ns
   * - sinks nearest the south-west and south-east corners (spare flops)
     - 2.561 and 2.589 ns
   * - pixel port registers from their mean
     - 0.198 ns slow, 0.092 ns fast (limit 0.3)

The spare flops of lane 1 are the latest sinks, 14 ps after the latest functional one, so on run 25 they set the
insertion delay. It is still 0.093 ns under run 23's 2.885 ns.

Route check
-----------

``make route-check`` runs after every detailed route (section Route check of the Makefile). It extracts each corner
from the DEF as the hand-off views do and reads the slack of both modes in one session of the layout tool.

.. list-table:: Route check, worst slack in ns against sign-off's
   :header-rows: 1

   * - layout
     - setup, check
     - setup, sign-off
     - hold, check
     - hold, sign-off
   * - release 1.1 base, rebuilt
     - +0.062
     - +0.062
     - +0.011
     - +0.011
   * - run 25 base
     - +0.133
     - +0.135
     - +0.057
     - +0.057
   * - run 24 base
     - +0.165
     - +0.194
     - +0.093
     - +0.096

With the database's own extraction, the first form of the check read release 1.1's setup at -0.005 ns and run 23's
hold at +0.056 ns, so it was replaced by the DEF extraction. Each kind of fault was then planted in a copy of the
rebuilt three-lane layout:

.. list-table:: The route check on bad inputs (three-lane layout as released)
   :header-rows: 1

   * - input
     - result
   * - as released
     - pass
   * - router report with one short added
     - FAIL route_drc report: 1 violation
   * - net ``_000001_`` with its wires removed (database and DEF)
     - FAIL route_nets unrouted: 1 without wires, and FAIL route_nets partly routed: 1 driver without parasitics
   * - functional constraints at a 4.0 ns core_clk period
     - FAIL route_slack setup/func/slow: -3.818 ns

A driver without a load has nothing to extract, so open spare outputs and the two unread address ports are left out
of the parasitics count. The check's session names them.

Project checks on run 25
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 16 chains, 32,700 flops (202 spare), 2,043 to 2,044 a chain
   * - four-state reset, TopMetal2, floorplan
     - PASS
   * - equivalence of the routed netlist with the RTL
     - EQUIVALENT
   * - clock report
     - PASS, 2.792 ns slow, 1.287 ns fast
   * - area breakdown
     - 185,190 cells, 3,453,487 um2, 1,750 hold cells (limit 3,000)
   * - hand-off views of the base
     - model check within 8 ps slow and 3 ps fast (tolerance 10 ps), manifest of 13 files
   * - clock gates (RTL, both lane counts)
     - PASS in ``test=idle``, ``test=counters`` and ``test=cuts``; four lanes 114,687 core_clk and 97,485 link_clk lane
       samples in the idle run, three lanes 60,192 and 51,161

``make clock-gates`` was seen to fail on a copy of the RTL outside the repository with survivor 26's change in every
lane (the RX busy term inverted): ``core_clk gate enables TX 0 RX 1 where the trees stop`` in every lane, 113,052
failures in the idle run.

The three-lane block
--------------------

After the changes of this record, the three-lane base and revision were rebuilt from synthesis (after the place,
route and ECO changes) and again from global route (after the port drivers). Both times ``make release-compare``
passed: netlist and routed DEF of both revisions byte for byte release 1.1's, GDS files equal but for their times.

Mutant survivors
----------------

The bench of commit 952c8b6 catches 26 of 30 and 16 of 20 in control logic at four lanes, and 26 of 30 and 14 of 20 at
three. Survivors 3, 11, 17, 26 and control 95, 97, 99 and 104 remain at four lanes.

- 3, 11 and 17: ``make mutant-equivalence`` proved none (``tools/README.rst``). 3 differed from a power-up state of the
  crossing resets' flops, which have no reset pin, and which the block's reset may rule out; 11 and 17 were undecided
  after 794 s.
- 11 may be caught by a test from the interface specification's section Resets, which says that ``rst_reg_n`` sends
  the reset configuration to both domains at once: with TX running, commit a change that the pixel input takes at the
  next ``s_pix_tuser``, pulse ``rst_reg_n`` before the framer reaches that line's header so that the forced update
  disables the framer alone, enable and commit again, pulse ``rst_reg_n`` once more while lines are queued, and check
  that no frame leaves ``ser_tx_data`` after that reset. It is not yet written.
- 17 looks equivalent: ``next_show`` is cleared during the flush once ``running`` falls, 2 to 3 core_clk cycles after
  the receive enable drops, and the handshake keeps the flush on for longer.
- 26 keeps an RX core_clk tree running. ``make clock-gates`` catches it, but its checks reach into the design by
  name, so sign-off's bench, which also runs on netlists and mutants, cannot hold them.
- 95 makes the deframer's busy term idle-high, visible only in clock gating. 97 needs a frame past the line end, which
  the RTL counts in ``RX_HEADER_ERRORS`` and the reference model as a sequence error, so the expected count is not
  settled. 99 is recomputed from inputs already in reset. 104 needs a frame of at least 8,192 beats.

