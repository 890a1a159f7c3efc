r12: ECO round 1 to 130 MHz on run 15
======================================

Run 15 rebuilt the base from the clock tree on (run record r10), so the ECO round was run again on its routed
database, by the same script (``make eco``, ``flow/eco.tcl`` with ``tools/eco_repair.tcl``). The record of the round on
run 14 is r09.

What the round changed and why
------------------------------

The round times core_clk at 7.692 ns with its setup uncertainty kept at 0.24 ns, extracts with the kit's rules at 1.12
times their capacitance (the slow corner's maximum RC), locks the 4,444 cells that drive clock nets, and repairs by
sizing and buffering only. Its steps, from the round's log:

.. list-table::
   :header-rows: 1

   * - step
     - why
     - change
   * - design rules
     - slew and capacitance on the extracted wires
     - 27 cells resized, 16 buffers
   * - setup
     - 4 core_clk endpoints under 0 at 7.692 ns, the TX framer's ``out_data`` of lane 2, worst -0.204 ns
     - 7 cells resized, worst slack then +0.115 ns
   * - hold
     - paths under the round's 0.08 ns hold margin, most of them into the SRAMs' inputs (worst +0.063 ns at the start)
     - 50 cells resized, 650 buffers, worst hold then +0.123 ns
   * - legalization and routing
     - room for the new cells
     - 48 cells moved by at most 48.7 um, the touched nets routed again, no router or antenna violation

On the round's own extraction the slow-corner setup slack went from -0.203 ns to +0.141 ns, with hold at +0.121 ns. The
round's second and third repair passes changed nothing.

Change count
------------

``make eco-changes`` and the sign-off's frozen check count the same cells. ``a818_xcvr.eco_changes.csv`` of the
revision's hand-off lists each one (``scripts/eco_changes.py --list``).

::

   eco changes: 140864 standard cells at the start without fill, 141532 after
   eco changes: 668 added, 0 removed, 80 resized, 48 moved
   PASS 796 cells changed, 0.57% of the start, at most 3.00%
   PASS no flop or latch added

Of the 668 added cells 654 are sg13g2_buf_1 and 7 sg13g2_buf_4. The 80 resized cells are buffers, delay cells and
inverters. Five scan flops were moved by the legalization and none was resized or added.

Sign-off's frozen check counts 60 moved cells where ``make eco-changes`` counts 48, since the two take a move at
different distances; its ``eco_change_share`` of 808 over the base's 140,864 cells is 0.0057, under the revision's goal
of 0.03.

Sign-off at 130 MHz
-------------------

The revision's whole sign-off in ``make signoff`` from a clean checkout (commit 5d79e90, ``signoff run
signoff/a818_xcvr_eco.toml --record``), with every target of the base's limits and its own goals, in part:

::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  clocks       16 of 16 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=2.6167e+06 power_mw=206.97 period_ns=7.692 setup_slack_ns=0.14339
            hold_slack_ns=0.080674 ... eco_change_share=0.005736
   SIGNOFF OPEN a818_xcvr_eco (not signed off): 29 passed; open: mutants

The draw was open with that commit's bench; the bench of r11 catches 26 of 30, and the release run of the revision at
the final commit judges it (r13). Setup at 7.692 ns is +0.143 ns at the slow corner (the flow's own extraction read
+0.141 ns), and hold +0.081 ns at the fast corner; frozen logic, pins, pin order, outline and clock tree show 0 changes.

Equivalence and the other targets
---------------------------------

At commit 1ec758d, on this layout (``make eco-checks eco-equivalence``): the routed netlist of the revision is
equivalent to the frozen RTL (``make eco-equivalence``), besides sign-off's own equivalence check (6 of 6), and the
project's checks pass with the idle power judged at the revision's period.

::

   SCAN_SHIFT chains 16 flops 24418 length 1526..1527 PASS
   XCHECK PASS 1686 samples of the control outputs over 6000 ns after reset
   GDS_LAYERS a818_xcvr TopMetal2 0 TopVia2 0 TopMetal1 25537 PASS
   IDLE_RATIO 0.100 limit 0.15 PASS
   PASS slow: core_clk insertion delay 2.699 ns at u_lane[0].u_lane.u_tx.u_packer.window_one$_DFFE_PP0P_/CLK (limit 3.00)
   PASS fast: core_clk insertion delay 1.305 ns at u_lane[2].u_lane.u_tx.u_framer.out_data[19]$_DFFE_PP0P_/CLK (limit 3.00)

Left unchecked
--------------

The equivalence check holds ``scan_en`` and ``test_mode`` at 0 and does not judge glitches or crossings, as for the base
(``tools/README.rst``). The round's repair read the router's own extraction, which holds more capacitance than
sign-off's, so its margins are pessimistic rather than exact. The sign-off run above judged the draw with the bench
before r11; the release run of the revision at the final commit judges it with the bench of r11 (r13).

The revision's own targets
--------------------------

The revision's configuration holds two goals of its own: ``period_ns`` at most 7.692 and ``eco_change_share``, the
added, removed, resized and moved cells over the base's standard cells, at most 0.03. A copy of the configuration with
the base's functional constraints in place of its own, run on ECO round 1 of run 14 with ``--only
lock,placement,bench,frozen,slack,goals``, failed as it should (``fail period_ns: 8 (at most 7.692)``), and the same run
with its own constraints passed its goals.
