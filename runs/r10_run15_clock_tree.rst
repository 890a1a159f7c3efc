r10: core_clk insertion delay and where the area went (run 15)
===============================================================

Insertion delay
---------------

Run 14's clock report gave a core_clk insertion delay of 2.960 ns at the slow corner, 40 ps under the 3.0 ns limit
(run 12: 2.628 ns). That report extracted the layout with the kit's nominal rules, while sign-off reads the slow corner
at maximum RC, with 1.12 times the capacitance. Extracted as sign-off extracts it, run 14's latest sink lies at
3.111 ns, over the limit. The clock report now extracts each corner with the rules scaled as sign-off scales them, and
on run 14 it fails::

   FAIL slow: core_clk insertion delay 3.111 ns at u_lane[1].u_lane.u_tx.u_framer.timer[0]$_DFFE_PP0P_/CLK (limit 3.00)
   PASS fast: core_clk insertion delay 1.487 ns at u_lane[1].u_lane.u_tx.u_framer.timer[0]$_DFFE_PP0P_/CLK (limit 3.00)

The tree was traced stage by stage from the port to the latest and the earliest sinks on run 14's routed layout, with
sign-off's slow parasitics. The latest path reaches lane 1's TX clock gate at 1.159 ns through a trunk that runs from
the north edge down to y = 998 um and back up to the gate at y = 1512 um. Behind the gate, the six flops of the
framer's timer and period counter, at about (1440, 1250) um, hang on a leaf that is reached through branch points at
(1506, 1255), (999, 1584), (1393, 1474) and (1322, 1478) um: about 1,760 um of clock wire to a point 60 um from the
third-level buffer. Their leaf sits 223 um from its parent, whose five other leaves lie beside it, so its buf_4 sees a
slow edge (0.293 ns against 0.21 ns for its siblings).

.. list-table:: Run 14, latest core_clk path at the slow corner (maximum RC, 5% OCV)
   :header-rows: 1

   * - stage
     - cell
     - fanout
     - arrival (ns)
   * - port to the lane 1 TX gate, four buffers
     - buf_16, buf_8, buf_16, buf_16
     - 1, 1, 3, 4
     - 1.159
   * - clock gate
     - slgcp_1
     - 1
     - 1.444
   * - six branch levels
     - buf_16
     - 1 to 6
     - 2.817
   * - leaf of the timer cluster
     - buf_4
     - 6
     - 3.111

The other branches behind the gates came out 0.8 ns apart, and each TX branch had a tail above its 99th percentile.
The tree builder's skew bound, 0.25 ns, includes its reserve for routing, and its report passed the tree at 291 ps of
skew. The bound was set to 0.15 ns (``CLOCK_MAX_SKEW``), and run 15 rebuilt the base from the tree on, with 6 threads.
The trunk of run 15 runs down the centre column to the middle of the die and branches north and south there.

.. list-table:: Before and after, core_clk
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - tree builder's latency at the clock tree stage
     - 2.090 to 2.381 ns, 291 ps skew, depth 11 to 13
     - 1.986 to 2.119 ns, 133 ps skew, depth 11 to 12
   * - clock buffers of core_clk
     - 3,139
     - 3,074
   * - register arrivals, flow's final report
     - 1.931 to 2.742 ns
     - 1.719 to 2.400 ns
   * - insertion delay, slow corner, maximum RC
     - 3.111 ns (lane 1 framer timer)
     - 2.695 ns (lane 0 packer)
   * - insertion delay, fast corner, minimum RC
     - 1.487 ns (lane 1 framer timer)
     - 1.302 ns (lane 2 framer)
   * - pixel-port registers from their mean, slow and fast
     - 75 and 94 ps
     - 173 and 132 ps (limit 300 ps)
   * - flow's final setup and hold slack (8.0 ns)
     - +0.677, +0.113 ns
     - +0.625, +0.100 ns

Run 15's 99th percentiles behind the gates lie at 2.24 to 2.70 ns, and no branch has a tail of more than 85 ps above
it. The port registers spread wider than before, 173 ps against 75 ps, within the 300 ps that the tree is built to.

Where the area went
-------------------

Synthesis gives 115,005 cells and 2,011,157 um2. ``make area-breakdown`` (``scripts/area_breakdown.py``) classes every
standard cell of the final DEF against the synthesized netlist and the cells' LEF.

.. list-table:: Growth over synthesis by class
   :header-rows: 1

   * - class
     - run 14 cells
     - run 14 um2
     - run 15 cells
     - run 15 um2
   * - synthesized cells removed (buffers replaced by placement)
     - -8,825
     - -78,404
     - -9,435
     - -84,043
   * - scan flops (24,418 flops swapped in place)
     - 0
     - 354,432
     - 0
     - 354,432
   * - lockup latches, scan-out gates and buffers
     - 34
     - 387
     - 35
     - 403
   * - clock tree
     - 4,505
     - 81,512
     - 4,440
     - 81,078
   * - hold buffers and resizing to delay cells
     - 5,865
     - 79,164
     - 5,377
     - 64,908
   * - timing buffers of placement (rebuffer)
     - 19,336
     - 134,264
     - 19,360
     - 134,413
   * - remapped logic and resizing
     - 127
     - 1,754
     - 632
     - 6,836
   * - design-rule repair (fanout, load, max)
     - 2,162
     - 18,500
     - 2,304
     - 19,485
   * - port buffers
     - 651
     - 5,000
     - 651
     - 4,857
   * - tie cells added
     - 2,484
     - 18,028
     - 2,484
     - 18,028
   * - antenna cells
     - 7
     - 38
     - 11
     - 60
   * - placed standard cells
     - 141,351
     - 2,625,832
     - 140,864
     - 2,611,615

Two classes stand out. The 19,336 timing buffers come from the timing-driven global placement, which runs its own
design-rule repair and keeps it (GPL-0107, +6.2% of area), and replaces the synthesized buffers. About 9,000 of them
sit in trees of more than 512 sinks and 7,413 drive exactly 8 loads: they are the fanout trees of ``scan_en``
(24,431 scan enables, 3,947 buffers), the four reset muxes (about 2,770), the tie-high cell that holds the reset pin
of 5,736 flops without reset (1,022), and one buffer at each of the 768 SRAM data outputs for its capacitance limit.
The kit's fanout limit of 8 sets them, and no flow change that keeps the limit removes them.

The hold buffers were classed by the paths they sit on, from the final DEF's connectivity, and 333 of them were timed
one by one at the fast corner.

.. list-table:: Run 14's hold buffers by path
   :header-rows: 1

   * - path
     - buffers
     - binding mode in the timed sample
   * - from another clock's registers into D pins
     - 2,762
     - shift (39 of 40)
   * - D pins behind logic
     - 678
     - shift (35 of 40)
   * - SRAM inputs (1,084 of them A_DIN)
     - 1,209
     - func (40 of 40)
   * - output ports
     - 471
     - shift 25, func 15
   * - scan shift inside one clock, other branch
     - 442
     - shift
   * - scan shift inside one clock, same branch
     - 126
     - shift
   * - input ports
     - 124
     - func
   * - register to register inside one clock
     - 53
     - mixed

In scan shift one clock drives all three trees, and the trees are balanced each on its own, so the D paths from
reg_clk and link_clk registers into core_clk registers carry the trees' difference (run 14: reg_clk 1.80 to 1.87 ns,
core_clk 1.93 to 2.74 ns), and the flops' D hold arcs hold under case analysis too. About 3,440 buffers, 49,700 um2,
exist for this. Run 15's tighter core_clk tree took 488 of them away. Delaying the reg_clk and link_clk roots to
core_clk's mean arrival would remove most of the rest, at the cost of 0.3 to 0.6 ns more latency on those trees; it
was not run, because the layout closed with every target and another rebuild of the base, with its ECO round and two
whole sign-off runs, did not fit this round of work. Removing the D hold checks in shift mode was rejected: they are
the only timing of the capture pulse across the trees under one scan clock.

Not checked here
----------------

Run 15 was built with 6 threads for the trial of the bound. The base that the final sign-off judges was rebuilt from a
clean checkout with the pinned 8 threads, and its DEF is the same file, byte for byte, so the final record's figures
are run 15's. The hold classes rest on a structural trace and a timed sample of 333 buffers at the fast corner only.
