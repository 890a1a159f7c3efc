r14: hold cells, tie-offs and power of the base (runs 16 to 21)
=================================================================

Release 1.0 (run 15) placed 140,864 standard cells and 2,611,615 um2 for 115,005 synthesized cells, with 5,377 hold
cells and a tie-high cell under 1,022 buffers. These runs traced the hold cells and the tie tree to their causes in the
flow and removed them. The RTL, outline, pins, SRAM placement and power grid are those of release 1.0. Runs 16 to 20
were built from synthesis with 8 threads; run 21 repeated run 20's routing stage from its global route. Each hold cell
was classed by the path it sits on, from the final DEF's connectivity (the start register or port behind the buffer
chain, the end pin, and the clock tree of each register).

One scan clock, three trees
---------------------------

In scan shift one tester clock drives ``core_clk``, ``link_clk`` and ``reg_clk``, and every path between the trees has a
hold check. The tree builder balances each tree on its own; given the shift mode before the tree was built, it built
the same trees (a trial of the tree stage on run 15's placement: reg_clk 1.774 to 1.807 ns, core_clk 1.773 to
2.413 ns, 2,399 hold cells at that stage against 2,383). The tree stage now puts a chain of sg13g2_buf_4 between the link_clk and
reg_clk ports and their trees (``align_clock_roots`` in ``flow/timing.tcl``), one stage at a time, until the clock's
mean register arrival is within half a stage of core_clk's.

Aligned to core_clk's mean on the placement estimates (run 16), the tree stage needed 1,227 hold cells in place of
2,342, but the routed layout of run 18 still held 1,265 on paths between the clocks, 1,126 of them from reg_clk
configuration registers into core_clk registers. Extracted as sign-off extracts it, the core_clk tree of run 18 ended later against the smaller trees than
the estimates had it:

.. list-table:: Run 18, mean register arrival (ns), midway between early and late
   :header-rows: 1

   * - clock
     - tree stage, placement estimates
     - flow's extraction
     - slow corner, maximum RC
     - fast corner, minimum RC
   * - core_clk
     - 2.248
     - 2.330
     - 2.434
     - 1.098
   * - link_clk
     - 2.199
     - 2.243
     - 2.307
     - 1.043
   * - reg_clk
     - 2.190
     - 2.251
     - 2.312
     - 1.024
   * - core_clk registers fed by reg_clk registers (1,884)
     -
     -
     - 2.443
     - 1.099

A trial of the tree stage that aimed each chain at the mean of only those core_clk registers that exchange data with
the clock (1,800 for link_clk, 2,448 for reg_clk) gave targets within 2 ps of the plain mean, so it was stopped there.
The chains now aim at core_clk's mean plus 0.1 ns (``CLOCK_ALIGN_ROUTING``). In run 19 that took 3 stages on link_clk
(1.939 to 2.324 ns at the tree stage) and 5 on reg_clk (1.672 to 2.311 ns), and the hold cells on paths between the
clocks fell from 1,265 to 212. Those left go both ways (core_clk into link_clk 75, into reg_clk 61, reg_clk into
core_clk 51), so the chains did not move the cells to the reverse paths.

Hold repair on global routes
----------------------------

Run 15's global-route stage found its worst hold slack at +0.001 ns and then inserted 2,528 hold buffers and resized
1,698 cells for the 0.05 ns margin. On global routes the trees' arrivals lie away from their extracted values (run 15:
core_clk 1.969 to 2.702 ns there, 1.719 to 2.400 ns after routing; link_clk 2.166 to 2.545 against 1.971 to 2.247), so
much of that repair met differences that routing takes away again. The stage now repairs design rules and setup only,
and hold is repaired after the tree and on extracted wires. Run 17, run 16 without that repair, had 3,249 hold cells
against 4,031.

The routed repair then aimed at the 0.05 ns margin. In run 20 it added 65 hold buffers in its first round, ended at
-0.027 ns after undoing three rounds, and sign-off read hold at -0.021 ns (9 scan-shift and 2 functional endpoints).
With 0.08 ns, the margin of each ECO round (``ROUTED_HOLD_MARGIN``), run 21 added 264 and sign-off read +0.011 ns.

SRAM inputs
-----------

On run 15, with sign-off's fast-corner parasitics, the worst hold path into an SRAM runs from a capture register of
lane 1's RX buffer (clock 1.019 ns, clock to output 0.139 ns) through a delay cell (0.245 ns) and a buffer (0.042 ns) to
``A_DIN[37]``, whose clock arrives at 0.984 ns and whose library hold time is 0.402 ns. The SRAM's own hold time,
0.38 to 0.40 ns at the fast corner against 0.14 to 0.16 ns of clock to output, sets one delay cell on each input. The
early SRAM clock does not add to it: it gives 0.035 ns of hold at the fast corner. Every SRAM input read at least
+0.101 ns (``A_DIN`` median +0.212 ns), where the flow had aimed at 0.05 ns plus the extra SRAM margin of 0.05 ns.
Sign-off no longer reads these pins worse than the flow, so the extra margin is now 0 (``SRAM_HOLD_MARGIN``). The SRAM
input class fell from 996 cells (run 17) to 896 (run 18).

Tie-offs
--------

Synthesis leaves one tie-high and one tie-low cell. The timing-driven placer's own repair built 1,635 buffers and
inverters under them, and the flow's repair then added 2,484 tie cells at its leaves. The placement stage now takes
each tie cell with a tree apart and gives every group of at most 8 of its pins a tie cell of the level that they see, at
the group's centre (``flow/ties.tcl``): 1,029 tie cells in all. Left to itself, the repair split 339 of those groups
again into 2,206 more tie cells, calling them too long, so the new tie nets are kept from later repair; 212 nets into
reset pins are reported as open to crosstalk by the router in every run, the same count as in run 15.

A design-rule miss
------------------

Run 19's sign-off found a slew of 3.054 ns (limit 2.507) at the scan-enable pins of four RX decoder flops of lane 1,
500 um apart on one buf_1 from the placer. ``scan_en`` and ``test_mode`` are constant in both modes, and repair passes
over the nets behind a constant. The global-route stage now sets both free while it repairs design rules
(``free_test_inputs``). A trial that did so at placement, before the trees, built clock trees of 4.75 ns (link_clk) and
5.32 ns (reg_clk) mean arrival and was stopped without further study.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells
     - placed area (um2)
     - flow setup / hold (ns)
     - sign-off
   * - 15
     - release 1.0
     - 5,377
     - 2,611,615
     - +0.625 / +0.100
     - setup +0.130, hold +0.070
   * - 16
     - clock chains to core_clk's mean, tie cells by location
     - 4,031
     - 2,606,137
     - +0.579 / +0.060
     - not run
   * - 17
     - no hold repair on global routes
     - 3,249
     - 2,591,114
     - +0.543 / +0.086
     - not run
   * - 18
     - tie nets kept from repair, no extra SRAM hold margin
     - 3,457
     - 2,561,880
     - +0.490 / +0.079
     - not run
   * - 19
     - chains aim 0.1 ns later
     - 2,223
     - 2,553,928
     - +0.675 / +0.080
     - setup +0.122, hold +0.054, clocks 16 of 16, power 201.95 mW, slew over at 14 pins
   * - 20
     - test inputs free for design rules on global routes
     - 1,035
     - 2,548,183
     - +0.633 / -0.027
     - setup +0.063, hold -0.021
   * - 21
     - routed repair aims at 0.08 ns of hold
     - 1,249
     - 2,550,237
     - +0.632 / +0.067
     - setup +0.062, hold +0.011, design rules clean, clocks 16 of 16

Sign-off figures of runs 19 to 21 come from ``signoff run --only`` on their layouts (slack and electrical, clocks for
runs 19 and 21, power for run 19); their other checks were not run there. Run 21's layout is the base of release 1.1,
rebuilt byte for byte from a clean checkout, and its whole sign-off is in r15. The hold cells are those of ``make area-breakdown``, hold buffers
and cells resized to delay cells.

Power
-----

Run 19's workload power was 201.95 mW against 202.18 mW, by ``scripts/power_groups.py`` on its sign-off run:

.. list-table:: Workload power by group (mW), typical corner
   :header-rows: 1

   * - group
     - run 15
     - run 19
   * - clock tree (core_clk, link_clk, reg_clk)
     - 47.30 (36.97, 9.67, 0.66)
     - 47.19 (37.15, 9.47, 0.57)
   * - registers
     - 117.18
     - 117.11
   * - combinational
     - 20.24
     - 20.18
   * - SRAMs
     - 17.47
     - 17.47
   * - total
     - 202.18
     - 201.95

Registers and clock trees draw four fifths of the power, and this work leaves them as they were: the hold buffers sit on
paths that switch little, tie cells do not switch, and the chains at the link_clk and reg_clk roots add a little clock
power. The saving is 0.1% and the power target of the release is met by little.

Not checked here
----------------

The hold classes rest on the structural trace; the timed samples cover 63 crossing endpoints of run 17 at the fast
corner in scan shift and the SRAM inputs of run 15. The trial at placement was not diagnosed. The final figures of the
release are in r15.
