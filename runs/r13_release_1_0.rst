r13: final sign-off of both revisions and release 1.0
=====================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 5d79e90, with an empty build folder. It
rebuilt the base from the RTL to GDS and the ECO round on it, ran the whole sign-off of both revisions, recorded their
figures in ``runs/signoff.csv``, and ran the project's checks and the hand-off. The base it built is run 15, byte for
byte (the same DEF as the trial of r10), and its ECO round is the one of r12, also byte for byte.

That commit's bench was the one before the third mutation attempt (r11), so both whole runs left the draw over all
modules open at 25 of 30. Two steps of the run failed and were mended in later commits. The base's clock report found
no scaled extraction rules (RCX-0468), because its prerequisite named a variable that the Makefile set further down, and
the failed check stopped the equivalence check behind it. The worst-path table could not read the timer's warnings
ahead of its report. The revision's checks, which would have met the same fault, were stopped to free the
machine for the release runs. ``make handoff`` built every view of both revisions from the clean checkout, 13 files
and 14 with the change list, each folder with its manifest, and every resolved constraint file read with the block's
Liberty model alone.

The project's checks were run again on the same two layouts at commit 1ec758d and the worst-path tables at commit
a0c86a6. The release runs of both configurations, with every check and the release bars, ran at commit c4d07ed, which
holds the bench of r11 and the record of the clean run, on the layouts of the clean build.

Base, 125 MHz
-------------

Lines of the whole sign-off of the clean run (``signoff run signoff/a818_xcvr.toml --record``):

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: ... cell_area_um2=2.6116e+06 wire_length_um=7.7421e+06 power_mw=202.18 period_ns=8
            setup_slack_ns=0.12951 hold_slack_ns=0.070321 ...
   SIGNOFF OPEN a818_xcvr (not signed off): 28 passed; open: mutants

Revision, 130 MHz
-----------------

The revision's whole sign-off in the same run is in r12: 29 passed, the draw open at 25 of 30 with that commit's
bench, setup +0.143 ns at 7.692 ns, hold +0.081 ns, 206.97 mW, frozen 5 of 5, goals 5 of 5.

Project checks
--------------

Run at commit 1ec758d on the same two layouts (``make -k checks equivalence eco-checks eco-equivalence``):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - revision
   * - scan shift
     - ``SCAN_SHIFT chains 16 flops 24418 length 1526..1527 PASS``
     - the same
   * - four-state reset
     - ``XCHECK PASS 1686 samples``
     - the same
   * - reset isolation
     - ``BENCH PASS`` in both runs
     - the same
   * - TopMetal2
     - ``GDS_LAYERS a818_xcvr TopMetal2 0 TopVia2 0 TopMetal1 25537 PASS``
     - the same
   * - idle ratio
     - ``IDLE_RATIO 0.102 limit 0.15 PASS``
     - ``IDLE_RATIO 0.100 limit 0.15 PASS`` at 7.692 ns
   * - clock report, slow
     - insertion delay 2.695 ns, port registers within 173 ps
     - insertion delay 2.699 ns, port registers within 172 ps
   * - clock report, fast
     - insertion delay 1.302 ns, port registers within 132 ps
     - insertion delay 1.305 ns, port registers within 132 ps
   * - equivalence of the routed netlist
     - equivalent
     - equivalent

Worst paths
-----------

The tables below are written by ``make worst-paths`` (``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``) from
the hand-off parasitics of each revision, which are sign-off's: the five worst setup paths at the slow corner and the
five worst hold paths at the fast corner, of each mode. Latencies count from the clock port, the logic column holds
every cell arc after the launch, and the wire column every net.

The base's margin at 8.0 ns is held by the TX framer's word select of lane 2 (``word_index`` to ``out_data``): the
launching scan flop takes 1.1 ns from clock to output under its load, the select logic 5.9 ns over ten cells, and the
capture flop's clock arrives 0.22 ns before the launching one. The revision's worst setup path at 7.692 ns is the RX
deframer's destination compare of lane 0 (``held_word`` to ``did_match``), whose launching flop takes 1.4 ns, then the
same word select; the ECO round mended the word select's paths by sizing, but can size neither the scan flops, which
the flow excludes from sizing, nor the clock tree, which is frozen. What would be tried next for the revision's margin:
let the round size the loaded scan flops to sg13g2_sdfrbpq_2, which keeps their scan function and adds no flop, and
buffer the ``word_index`` and ``held_word`` fanout behind the flop. The shift mode's setup is more than 10 ns to
spare. The hold minima, +0.07 to +0.095 ns, lie on scan paths from a flop's output to the next flop's scan input,
which the fast corner times in both modes.

.. list-table:: Worst paths of the base at 8.0 ns
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - start
     - end
     - input delay
     - launch clock
     - SRAM clock to output
     - register clock to output
     - logic
     - wire
     - capture clock
     - setup or hold time
     - pessimism removed
   * - func
     - slow
     - setup
     - 0.130
     - ``u_lane[2].u_lane.u_tx.u_framer.word_index[2]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[9]$_DFFE_PP0P_/D``
     - 
     - 2.436
     - 
     - 1.106
     - 5.875
     - 0.193
     - 2.214
     - 0.383
     - 0.149
   * - func
     - slow
     - setup
     - 0.139
     - ``u_lane[2].u_lane.u_tx.u_framer.word_index[2]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[8]$_DFFE_PP0P_/D``
     - 
     - 2.436
     - 
     - 1.106
     - 5.872
     - 0.197
     - 2.207
     - 0.366
     - 0.149
   * - func
     - slow
     - setup
     - 0.201
     - ``u_lane[2].u_lane.u_tx.u_framer.word_index[2]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[14]$_DFFE_PP0P_/D``
     - 
     - 2.436
     - 
     - 0.991
     - 5.921
     - 0.203
     - 2.203
     - 0.360
     - 0.149
   * - func
     - slow
     - setup
     - 0.356
     - ``u_core_link_core_reset.isolate_reg$_DFF_P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[20]$_DFFE_PP0P_/D``
     - 
     - 2.529
     - 
     - 0.838
     - 5.755
     - 0.229
     - 2.431
     - 0.542
     - 0.057
   * - func
     - slow
     - setup
     - 0.369
     - ``scan_in[14]``
     - ``u_lane[0].u_lane.u_rx.u_fifo.entry[8][1]$_DFFE_PP_/SCD``
     - 5.647
     - 
     - 
     - 
     - 0.431
     - 0.622
     - 2.012
     - 0.431
     - 0.000
   * - func
     - fast
     - hold
     - 0.070
     - ``u_lane[2].u_lane.u_tx.u_buffer.capture[0][28]$_DFF_PP0_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[19]$_DFFE_PP0P_/SCD``
     - 
     - 1.062
     - 
     - 0.162
     - 0.000
     - 0.002
     - 1.302
     - -0.100
     - -0.097
   * - func
     - fast
     - hold
     - 0.074
     - ``u_lane[1].u_lane.u_rx.u_buffer.pin_data[1][52]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[7].u_counter.count[7]$_DFF_PP0_/SCD``
     - 
     - 1.015
     - 
     - 0.157
     - 0.052
     - 0.001
     - 1.219
     - -0.091
     - -0.027
   * - func
     - fast
     - hold
     - 0.077
     - ``u_lane[1].u_lane.u_rx.u_buffer.pin_data[1][53]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[7].u_counter.count[6]$_DFF_PP0_/SCD``
     - 
     - 1.016
     - 
     - 0.157
     - 0.054
     - 0.001
     - 1.219
     - -0.091
     - -0.027
   * - func
     - fast
     - hold
     - 0.081
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[106]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[90]$_DFFE_PP0P_/SCD``
     - 
     - 1.028
     - 
     - 0.145
     - 0.000
     - 0.001
     - 1.232
     - -0.097
     - -0.092
   * - func
     - fast
     - hold
     - 0.083
     - ``u_lane[0].u_lane.u_rx.u_buffer.capture[1][49]$_DFF_PP0_/Q``
     - ``u_lane[0].u_lane.u_rx.u_buffer.pin_data[1][56]$_DFFE_PP0P_/SCD``
     - 
     - 1.002
     - 
     - 0.141
     - 0.000
     - 0.001
     - 1.175
     - -0.095
     - -0.070
   * - shift
     - slow
     - setup
     - 10.940
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[232]$_DFFE_PP1P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.680
     - 0.230
     - 1.817
     - 0.322
     - 0.000
   * - shift
     - slow
     - setup
     - 10.940
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[226]$_DFFE_PP1P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.680
     - 0.230
     - 1.817
     - 0.322
     - 0.000
   * - shift
     - slow
     - setup
     - 10.940
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[231]$_DFFE_PP0P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.680
     - 0.230
     - 1.817
     - 0.321
     - 0.000
   * - shift
     - slow
     - setup
     - 10.940
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[233]$_DFFE_PP0P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.680
     - 0.230
     - 1.817
     - 0.321
     - 0.000
   * - shift
     - slow
     - setup
     - 10.940
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[247]$_DFFE_PP0P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.680
     - 0.230
     - 1.818
     - 0.321
     - 0.000
   * - shift
     - fast
     - hold
     - 0.070
     - ``u_lane[2].u_lane.u_tx.u_buffer.capture[0][28]$_DFF_PP0_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[19]$_DFFE_PP0P_/SCD``
     - 
     - 1.062
     - 
     - 0.162
     - 0.000
     - 0.002
     - 1.302
     - -0.100
     - -0.097
   * - shift
     - fast
     - hold
     - 0.074
     - ``u_lane[1].u_lane.u_rx.u_buffer.pin_data[1][52]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[7].u_counter.count[7]$_DFF_PP0_/SCD``
     - 
     - 1.015
     - 
     - 0.157
     - 0.052
     - 0.001
     - 1.219
     - -0.091
     - -0.027
   * - shift
     - fast
     - hold
     - 0.077
     - ``u_lane[1].u_lane.u_rx.u_buffer.pin_data[1][53]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[7].u_counter.count[6]$_DFF_PP0_/SCD``
     - 
     - 1.016
     - 
     - 0.157
     - 0.054
     - 0.001
     - 1.219
     - -0.091
     - -0.027
   * - shift
     - fast
     - hold
     - 0.081
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[106]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[90]$_DFFE_PP0P_/SCD``
     - 
     - 1.028
     - 
     - 0.145
     - 0.000
     - 0.001
     - 1.232
     - -0.097
     - -0.092
   * - shift
     - fast
     - hold
     - 0.083
     - ``u_lane[0].u_lane.u_rx.u_buffer.capture[1][49]$_DFF_PP0_/Q``
     - ``u_lane[0].u_lane.u_rx.u_buffer.pin_data[1][56]$_DFFE_PP0P_/SCD``
     - 
     - 1.002
     - 
     - 0.141
     - 0.000
     - 0.001
     - 1.175
     - -0.095
     - -0.070

.. list-table:: Worst paths of the revision at 7.692 ns
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - start
     - end
     - input delay
     - launch clock
     - SRAM clock to output
     - register clock to output
     - logic
     - wire
     - capture clock
     - setup or hold time
     - pessimism removed
   * - func
     - slow
     - setup
     - 0.143
     - ``u_lane[0].u_lane.u_rx.u_deframer.held_word[25]$_DFFE_PP0P_/Q``
     - ``u_lane[0].u_lane.u_rx.u_deframer.did_match$_DFFE_PP0P_/D``
     - 
     - 2.504
     - 
     - 1.375
     - 5.170
     - 0.322
     - 2.237
     - 0.330
     - 0.155
   * - func
     - slow
     - setup
     - 0.160
     - ``u_lane[2].u_lane.u_tx.u_framer.word_index[2]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[14]$_DFFE_PP0P_/D``
     - 
     - 2.441
     - 
     - 0.995
     - 5.648
     - 0.204
     - 2.207
     - 0.360
     - 0.149
   * - func
     - slow
     - setup
     - 0.227
     - ``u_lane[2].u_lane.u_tx.u_framer.word_index[2]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[8]$_DFFE_PP0P_/D``
     - 
     - 2.441
     - 
     - 1.112
     - 5.464
     - 0.202
     - 2.211
     - 0.366
     - 0.149
   * - func
     - slow
     - setup
     - 0.228
     - ``u_lane[2].u_lane.u_tx.u_framer.word_item[0]$_DFFE_PP1P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[3]$_DFFE_PP0P_/D``
     - 
     - 2.567
     - 
     - 0.471
     - 6.094
     - 0.076
     - 2.212
     - 0.377
     - 0.149
   * - func
     - slow
     - setup
     - 0.268
     - ``u_lane[2].u_lane.u_tx.u_framer.word_item[1]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_tx.u_framer.out_data[26]$_DFFE_PP0P_/D``
     - 
     - 2.441
     - 
     - 0.604
     - 5.984
     - 0.166
     - 2.223
     - 0.361
     - 0.149
   * - func
     - fast
     - hold
     - 0.081
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[106]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[90]$_DFFE_PP0P_/SCD``
     - 
     - 1.031
     - 
     - 0.144
     - 0.000
     - 0.001
     - 1.235
     - -0.097
     - -0.093
   * - func
     - fast
     - hold
     - 0.082
     - ``u_lane[1].u_lane.u_tx.u_buffer.capture[1][36]$_DFF_PP0_/Q``
     - ``u_lane[1].u_lane.u_tx.u_buffer.capture[1][35]$_DFF_PP0_/SCD``
     - 
     - 1.009
     - 
     - 0.145
     - 0.000
     - 0.001
     - 1.183
     - -0.096
     - -0.065
   * - func
     - fast
     - hold
     - 0.091
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[5].u_counter.count[10]$_DFF_PP0_/Q``
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[5].u_counter.count[11]$_DFF_PP0_/SCD``
     - 
     - 1.033
     - 
     - 0.152
     - 0.000
     - 0.000
     - 1.235
     - -0.098
     - -0.093
   * - func
     - fast
     - hold
     - 0.092
     - ``u_lane[1].u_lane.u_csr.u_link_snapshot.u_served_sync.stage1$_DFF_PP0_/Q``
     - ``u_lane[1].u_lane.u_csr.u_link_snapshot.u_served_sync.stage2$_DFF_PP0_/D``
     - 
     - 0.779
     - 
     - 0.136
     - 0.000
     - 0.000
     - 0.929
     - -0.100
     - -0.057
   * - func
     - fast
     - hold
     - 0.095
     - ``u_lane[2].u_lane.u_rx.u_aligner.received[3][18]$_DFF_PP0_/Q``
     - ``u_lane[2].u_lane.u_rx.u_aligner.received[2][12]$_DFF_PP0_/SCD``
     - 
     - 0.942
     - 
     - 0.136
     - 0.000
     - 0.001
     - 1.088
     - -0.096
     - -0.059
   * - shift
     - slow
     - setup
     - 10.930
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[232]$_DFFE_PP1P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.730
     - 0.190
     - 1.818
     - 0.322
     - 0.000
   * - shift
     - slow
     - setup
     - 10.930
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[226]$_DFFE_PP1P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.730
     - 0.190
     - 1.818
     - 0.322
     - 0.000
   * - shift
     - slow
     - setup
     - 10.930
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[231]$_DFFE_PP0P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.730
     - 0.190
     - 1.818
     - 0.321
     - 0.000
   * - shift
     - slow
     - setup
     - 10.930
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[233]$_DFFE_PP0P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.730
     - 0.190
     - 1.818
     - 0.321
     - 0.000
   * - shift
     - slow
     - setup
     - 10.930
     - ``rst_reg_n``
     - ``u_lane[2].u_lane.u_csr.rx_held[247]$_DFFE_PP0P_/RESET_B``
     - 18.440
     - 
     - 
     - 
     - 10.730
     - 0.190
     - 1.818
     - 0.321
     - 0.000
   * - shift
     - fast
     - hold
     - 0.081
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[106]$_DFFE_PP0P_/Q``
     - ``u_lane[2].u_lane.u_csr.rx_snapshot[90]$_DFFE_PP0P_/SCD``
     - 
     - 1.031
     - 
     - 0.144
     - 0.000
     - 0.001
     - 1.235
     - -0.097
     - -0.093
   * - shift
     - fast
     - hold
     - 0.082
     - ``u_lane[1].u_lane.u_tx.u_buffer.capture[1][36]$_DFF_PP0_/Q``
     - ``u_lane[1].u_lane.u_tx.u_buffer.capture[1][35]$_DFF_PP0_/SCD``
     - 
     - 1.009
     - 
     - 0.145
     - 0.000
     - 0.001
     - 1.183
     - -0.096
     - -0.065
   * - shift
     - fast
     - hold
     - 0.091
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[5].u_counter.count[10]$_DFF_PP0_/Q``
     - ``u_lane[2].u_lane.u_csr.g_rx_counter[5].u_counter.count[11]$_DFF_PP0_/SCD``
     - 
     - 1.033
     - 
     - 0.152
     - 0.000
     - 0.000
     - 1.235
     - -0.098
     - -0.093
   * - shift
     - fast
     - hold
     - 0.092
     - ``u_lane[1].u_lane.u_csr.u_link_snapshot.u_served_sync.stage1$_DFF_PP0_/Q``
     - ``u_lane[1].u_lane.u_csr.u_link_snapshot.u_served_sync.stage2$_DFF_PP0_/D``
     - 
     - 0.779
     - 
     - 0.136
     - 0.000
     - 0.000
     - 0.929
     - -0.100
     - -0.057
   * - shift
     - fast
     - hold
     - 0.095
     - ``u_lane[2].u_lane.u_rx.u_aligner.received[3][18]$_DFF_PP0_/Q``
     - ``u_lane[2].u_lane.u_rx.u_aligner.received[2][12]$_DFF_PP0_/SCD``
     - 
     - 0.942
     - 
     - 0.136
     - 0.000
     - 0.001
     - 1.088
     - -0.096
     - -0.059


Release runs
------------

Both release runs ran at commit c4d07ed in a clean clone, on the layouts of the clean build, and compared their figures
with the record that the clean run wrote.

``signoff run signoff/a818_xcvr.toml --release``, the base at 8.0 ns:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  structure    7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   figures: ... cell_area_um2=2.6116e+06 power_mw=202.18 period_ns=8 setup_slack_ns=0.12951 hold_slack_ns=0.070321 ...
   SIGNOFF PASS a818_xcvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench of r11 gives 98.40% of lines, 96.39% of branches, and 26 of 30 and 14 of 20 mutants caught.

``signoff run signoff/a818_xcvr_eco.toml --release``, the revision at 7.692 ns:

::

   PASS  lock         1 of 1 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   figures: ... cell_area_um2=2.6167e+06 power_mw=206.97 period_ns=7.692 setup_slack_ns=0.14339 hold_slack_ns=0.080674
            ... eco_change_share=0.005736
   SIGNOFF PASS a818_xcvr_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 therefore signs off the base with core_clk at 8.0 ns (125 MHz) and the revision at 7.692 ns (130 MHz),
both from commit c4d07ed.

Not run or not judged
---------------------

CI was not run end to end from a clean checkout in this round of work. Each of its steps was run on the final files:
the model tests, the bench with coverage and mutants (in the release runs), the flow to GDS (the clean run), the early
sign-off (run 15's placement is run 14's, byte for byte, on which it passed), the reset isolation bench, the floorplan
check, sign-off's layout and timing groups (in the release runs) and the equivalence check. The area breakdown of the
clean run was not reached after its worst-path step failed; ``make area-breakdown`` ran on the same layout (r10).
