r23: run 29, the four-lane base and revision of the mended RTL signed off whole
================================================================================

Run 29 is run 28's netlist laid out again with three flow changes, each tied to the four-lane configuration or to the
route stage: tie cells hold pins within 100 um, every scan chain begins on core_clk flops, and a second repair on the
routed wires reads them with 20% more capacitance than the kit's rules. Its base and its 130 MHz revision were then
signed off whole with ``--record``, and the bench gained port_rx cases that raise the four-lane control mutant draw
from 13 to 18 of 20.

Causes and changes
------------------

Run 28 failed sign-off's electrical check on a tie net. Tie nets are kept from repair, and the tie grouping cut its
sorted pins at multiples of the group size, so one tie cell held six byte-mask pins of lane 1's RX bank 0 and pins far
from them: 0.968 ns of slew at the slow corner against 0.595 ns. With ``TIE_SPAN`` set, a group that spreads over more
than that many microns is cut at its widest gap. The four-lane configuration sets 100 um, which gives 1,943 tie cells
in place of 1,369.

The same grouping had been tried on run 27's netlist and was not kept, since one scan input then missed its bound by
0.134 ns. The chains were cut from one list ordered by clock, so chains 12 to 15 began on link_clk or reg_clk flops.
The scan input of such a chain meets the 7.5 ns crossing bound, which counts the port's delay from the core_clk tree's
mean arrival, and on run 28 ``scan_in[14]`` had 0.18 ns left there with its first flop 3.4 mm from the pin. With
``SCAN_FIRST_CLOCK`` set, each chain takes its share of that clock's flops first and then its share of the others,
so every scan input meets a core_clk flop under the port's own budget. The four-lane chains hold 2,101 to 2,102
flops with 17 lockup latches in place of 2.

The electrical check on run 29's first routing still found one pin over: a ``sg13g2_buf_1`` from the repair at global
routing drives a wire of 1.7 mm, routed round lane 1's RX bank 0 to a gate 378 um away, which sign-off reads at 303 fF
against 300 fF. The router's repair on extracted wires mends only loads that it reads over their limit, and it read
this one at 271 fF on the kit's rules. Run on sign-off's own slow-corner rules as part of the test-input repair, it
resized 54 cells and buffered 29 nets and then undid the round, since with the test inputs set free it also times the
scan paths, whose total slack it lost. A second repair now runs ahead of the test-input repair, with the test inputs
held, on the views' rules scaled by 1.2 (``ROUTED_LOAD_RULES``). It kept its round (41 cells resized, 29 buffers in 28
nets), and sign-off's electrical check alone then passed 19 of 19 items.

Run 29
------

Run 29 reused run 28's synthesis and floorplan, whose inputs did not change in content (the floorplan stage ran again
for the scan script and gave the same database). Placement to GDS took 14 min 37 s with 8 threads, the final route
stage 6 min 36 s, and the ECO round 1 min 15 s; the largest process held 7.6 GB.

::

  tie-offs: 2 tie cells with 2194 buffers and inverters behind them replaced by 1943 tie cells of at most 8 pins
  scan: 33629 flops on 16 chains, 17 lockup latches
  4_cts: setup wns 0.778 tns 0.000, hold wns 0.050, 0 endpoints under 0.30 ns, 187470 instances, utilization 84.2%
  6_final: setup wns 0.411 tns 0.000, hold wns -0.015, 0 endpoints under 0.30 ns, 307995 instances, utilization 84.9%

  worst slack of a818_xcvr4 (ns)
  mode   corner  check  slack
  func   slow    setup  +0.389
  func   slow    hold   +0.187
  func   fast    hold   +0.057
  shift  slow    setup  +13.457
  shift  slow    hold   +0.187
  shift  fast    hold   +0.054
  route check: all passed

  eco changes: 3 added, 0 removed, 0 resized, 0 moved
  PASS 3 cells changed, 0.00% of the start, at most 3.00%
  7_eco1: setup wns 0.067 tns 0.000, hold wns 0.081, 30 endpoints under 0.30 ns, 307995 instances, utilization 84.9%

The ECO round changed 3 cells, against 321 on run 28: the second repair of loads left the base 0.067 ns inside the
revision's period on the ECO's own extraction, with its setup margin.

.. list-table:: Runs 28 and 29 (base, four lanes)
   :header-rows: 1

   * - figure
     - run 28
     - run 29
   * - route check setup / hold (ns)
     - +0.202 / +0.058
     - +0.389 / +0.057
   * - tie cells
     - 1,369
     - 1,943
   * - lockup latches
     - 2
     - 17
   * - sign-off electrical (``--only``)
     - 11 of 19
     - 19 of 19
   * - core_clk arrival after the tree stage (flow, ns)
     - 2.005 to 3.009
     - 1.933 to 2.597
   * - core_clk arrival after global routing (flow, ns)
     - 2.253 to 3.750
     - 2.183 to 3.469
   * - core_clk arrival, routed (flow's extraction, ns)
     - 2.195 to 3.749
     - 2.010 to 3.232
   * - insertion delay, slow corner (``make clock-report``, ns)
     - 3.960
     - 3.413
   * - pixel port spread, slow corner (``make clock-report``, ns)
     - 0.635
     - 0.236
   * - ECO cells changed
     - 321
     - 3

The clock tree was not changed, and its insertion delay still misses the plan's 3.0 ns. On run 28 about 0.9 ns of
the latest arrival came at routing: one clock net of lane 1's ungated branch, with pins 717 um apart, was routed
3,633 um round the SRAM banks, since no vertical layer crosses a bank and the centre column is full. A length bound on
every clock net at global routing was tried on run 28's tree and changed nothing: the global route and its clock
arrivals came out the same to the picosecond. On run 29 the latest sink is a lane 1 RX line buffer flop at 3.413 ns.

Bench and mutants
-----------------

With run 28's bench, sign-off's mutant check on the mended RTL caught 13 of the control draw's 20 mutants (bar 14). ``test=port_rx`` gained
three cases, each within the run's existing rounds, so the list of sign-off bench runs keeps its 12 runs:

- line frames whose payload runs past their line's last word, each in a container of its own, which must be discarded
  and counted once (the checker now discards such a frame as well);
- a line frame of another SEQ_ID at the expected line and offset, which ends the container, and a whole container
  whose payload never carries the SEQ_ID in its top byte, which must be taken whole;
- on every lane at once, a commit of ``LOCK_OFFSET`` 32 lines on, on a 64 x 128 raster with ``LOCK_WINDOW`` 4, taken
  at a container header: the raster set there must lag its EOF as the first arrival's set does, within three beats,
  and the time-out must come at 2 x ``H_TOTAL`` x ``V_TOTAL`` + ``LOCK_WINDOW`` beats after that header and not before.

Each case failed once on a bad input of the bench's own (a frame that fits its line, the container's own SEQ_ID, a
commit written after the header, an offset 20 beats off a line, a third container 3,000 beats later) and passes on
both lane counts. ``port_rx`` took 11.5 s of Verilator wall time at four lanes (11.2 s before) and 10.6 s at three
(10.7 s). Applied by hand to a copy of the RTL on every lane, mutants 90, 92, 98, 105 and 109 each failed the new
cases. ``signoff run --only mutants`` on the four-lane block then caught 18 of 20 in the control draw and 26 of 30 in
the draw over all modules (survivors 3, 11, 16 and 26, as before). The control survivors are 95 (the deframer's busy
term inverted) and 100 (lane 1's TX gate enable flop never reset); by reading the RTL, not proved, neither changes
what the ports show.

The interface specification does not say in which counter a frame that runs past its line's end is counted. The RTL
counts a header error and the reference model document a sequence error, so the case accepts either, counted once.
The mutant check was run at four lanes only.

Whole sign-off
--------------

Both levels were signed off whole with ``--record`` on run 29's layouts, each from a fresh clone whose build folder
held run 29's stages (every stage's inputs matched in content, so none ran again), one sign-off run at a time. The
clock report and the layout picture ran beside the first run's first 10 minutes, CI beside its last 20 and the
revision's first 16, and the project's checks beside the last run. The first run of the base, at commit 5887870, still had the earlier bench:

::

  OPEN  mutants      1 of 2 items passed, 3459 s
        fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent, 1 set aside)
  SIGNOFF OPEN a818_xcvr4 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

It took 1 h 18 min 23 s, and memory in use peaked at 37.9 GB of 47 (sampled every 10 s), 43 minutes in. Every other
check passed: setup slack +0.390 ns (lane 1's RX bank 1 read into ``capture[1][26]``), hold slack +0.053 ns, workload
power 286.6 mW, IR drop 0.116% (VDD) and 0.062% (VSS), LVS 10 of 10, DRC 3 of 3, gate-level simulation 24 of 24, and
98.7% of lines and 96.9% of branches covered.

The revision, at commit 3156255 with the new port_rx cases:

::

  PASS  frozen       5 of 5 items passed, 1541 s
  PASS  mutants      2 of 2 items passed, 3595 s
  PASS  gatesim      24 of 24 items passed, 3788 s
  PASS  ir           2 of 2 items passed, 4123 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS a818_xcvr4_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It took 1 h 9 min 18 s, and memory in use peaked at 40.2 GB, 31 minutes in. Setup slack is +0.082 ns at 7.692 ns (the
same SRAM read path), hold slack +0.057 ns, workload power 293.4 mW at 7.692 ns, IR drop 0.121% and 0.064%, the ECO
change share 0.0000156 (goal at most 0.03), and the frozen base unchanged (logic, pins, pin order, outline, clock
tree). Its mutant draws caught 26 of 30 over all modules (bar 85%) and 18 of 20 in control logic (bar 70%), and
coverage is 98.7% of lines and 97.1% of branches.

A second whole run of the base at commit 3156255, with the new bench, was started once the revision had ended. The
project's checks on the base ran beside it, and 30 minutes in, during its extraction, LVS and DRC, the kernel ended its
main process for lack of memory: the checks' idle-power bench was being compiled, and stopping the checks once 44 GB
were in use came too late. Its checks up to
then had passed (design to coverage, electrical, corners and slack 42 of 42), and it wrote no figures. It was not run
again: with the machine to itself it takes about 1 h 20 min. The bench, coverage and mutant checks of the four-lane
block at commit 3156255 passed in CI (below), where the draws caught 18 of 20 in control logic and 26 of 30 over all
modules, with the same survivors as the revision's run (control: 95 and 100).
So the base has no whole run with the final bench, and no SIGNOFF PASS of its own; gate-level simulation of the new
port_rx cases ran on the revision's netlist only, which differs from the base's by 3 cells.

The records in ``runs/signoff.csv`` are those of the base's first run (5887870) and of the revision's run (3156255).

CI
--

``.ci/run`` in a fresh clone of commit 3156255 with an empty HOME passed whole in 2,171 s, beside the base's first
run and the revision's run, so every job took longer than alone (1,329 s at commit d61ffd7):

::

  ci job model-tests: 1 s
  ci job four-lane-placement: 143 s
  ci job four-lane-floorplan-check: 15 s
  ci job four-lane-early-signoff: 585 s
  ci job three-lane-bench: 1074 s
  ci job four-lane-reset-isolation: 1101 s
  ci job four-lane-route: 1226 s
  ci job four-lane-gds: 35 s
  ci job four-lane-equivalence: 89 s
  ci job four-lane-layout-signoff: 255 s
  ci job four-lane-bench: 2171 s
  ci: 2171 s in all

Its four-lane route, with 6 threads, gave the route check of run 29 (8 threads) to the picosecond: setup +0.389 ns,
hold +0.057 ns. Its four-lane bench job passed bench (17 of 17), coverage and mutants (2 of 2); the bench note says
that the runs took 54 s in all, over the 40 s after which gate-level simulation and mutants run slowly, where the
sign-off runs alone read 41 and 42 s.

Project checks on the base
--------------------------

``make -k checks equivalence area-breakdown power-groups`` on run 29's base, at commit 3156255:

::

  SCAN_SHIFT chains 16 flops 33629 length 2101..2102 PASS
  XCHECK PASS 1686 samples of the control outputs over 6000 ns after reset
  GDS_LAYERS a818_xcvr4 TopMetal2 0 TopVia2 0 TopMetal1 33546 PASS
  IDLE_RATIO 0.109 limit 0.15 PASS
  FAIL slow: core_clk insertion delay 3.413 ns at u_xcvr.u_lane[1].u_lane.u_rx.u_buffer.hold_data[0][32]$_DFFE_PP0P_/CLK (limit 3.00)
  PASS slow: pixel port registers within 0.236 ns of their mean arrival 2.701 ns (limit 0.30)
  Verdict: EQUIVALENT
  FAIL 6_final: 3,293 hold cells (limit 3,000)

Reset isolation (tests ``resets`` and ``registers``) and the clock gates (tests ``idle``, ``counters`` and ``cuts``)
gave BENCH PASS. The idle ratio is 24.71 mW idle against 227.75 mW of workload standard-cell power, typical corner.
Power by group, from the base's first sign-off run: clock trees 71.13 mW, registers 162.99, combinational logic 29.20,
SRAMs 23.30. The clock report stops at the slow corner's failure, so its fast corner did not run. The hold cells were
1,750 in run 25 and 3,068 and 2,567 in runs 26 and 27; their paths have not been read. Both misses stand in
``signoff/pending`` under the keys ``clock-report`` and ``area-breakdown``.

On the revision, ``make eco-equivalence`` gave EQUIVALENT, and scan shift and the TopMetal2 check, run with the
revision's layout in place of the base's, passed:

::

  SCAN_SHIFT chains 16 flops 33629 length 2101..2102 PASS
  GDS_LAYERS a818_xcvr4 TopMetal2 0 TopVia2 0 TopMetal1 33546 PASS

Not run, or not passed
----------------------

- A whole sign-off of the base with the final bench (stopped for memory), so the base has no SIGNOFF PASS.
- The release runs of both levels, and release 2.0.
- The rest of the project's checks on the revision (four-state reset, reset isolation, clock gates, idle power, clock
  report, power by group), the hand-off views and
  timing models of run 29, and the worst-path tables; the integration notes still give run 25's views.
- The clock report at the fast corner; the core_clk trunk by hand, and clock buffers kept out of the channels between
  SRAM banks.
- The three-lane block with the mended RTL: no layout and no sign-off; its bench passes every sign-off run in CI.
- The mutant check at three lanes with the new bench.
