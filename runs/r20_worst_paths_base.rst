Worst paths of run 25, base at 8.0 ns
===========================================================

Written by ``make worst-paths DESIGN=a818_xcvr4`` (``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``) from the hand-off
views' SPEF of each corner, five paths a mode and corner.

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
     - 0.135
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_fifo.has_space$_DFF_PP0_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_framer.out_data[31]$_DFFE_PP0P_/D``
     - 
     - 2.548
     - 
     - 0.725
     - 5.608
     - 0.818
     - 2.369
     - 0.448
     - 0.152
   * - func
     - slow
     - setup
     - 0.441
     - ``scan_in[14]``
     - ``u_xcvr.u_lane[0].u_lane.u_rx.u_aligner.received[2][0]$_DFF_PP0_/SCD``
     - 5.918
     - 
     - 
     - 
     - 0.508
     - 0.298
     - 2.380
     - 0.335
     - 0.000
   * - func
     - slow
     - setup
     - 0.537
     - ``scan_in[13]``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_aligner.received[0][8]$_DFF_PP0_/SCD``
     - 5.918
     - 
     - 
     - 
     - 0.472
     - 0.231
     - 2.335
     - 0.342
     - 0.000
   * - func
     - slow
     - setup
     - 0.553
     - ``scan_in[15]``
     - ``u_xcvr.u_lane[2].u_lane.u_csr.tx_written[46]$_DFFE_PP0P_/SCD``
     - 5.918
     - 
     - 
     - 
     - 0.529
     - 0.178
     - 2.548
     - 0.322
     - 0.000
   * - func
     - slow
     - setup
     - 0.656
     - ``u_xcvr.u_lane[2].u_lane.u_tx.u_framer.word_item[3]$_DFFE_PP1P_/Q``
     - ``u_xcvr.u_lane[2].u_lane.u_tx.u_framer.out_data[23]$_DFFE_PP0P_/D``
     - 
     - 2.597
     - 
     - 0.553
     - 5.768
     - 0.327
     - 2.414
     - 0.433
     - 0.160
   * - func
     - fast
     - hold
     - 0.057
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[1][16]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[16]``
     - 
     - 1.002
     - 
     - 0.196
     - 0.093
     - 0.007
     - 0.897
     - 0.378
     - -0.084
   * - func
     - fast
     - hold
     - 0.058
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[0][53]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[53]``
     - 
     - 1.011
     - 
     - 0.170
     - 0.092
     - 0.009
     - 0.898
     - 0.360
     - -0.084
   * - func
     - fast
     - hold
     - 0.060
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[0][49]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[49]``
     - 
     - 1.009
     - 
     - 0.172
     - 0.099
     - 0.013
     - 0.898
     - 0.369
     - -0.084
   * - func
     - fast
     - hold
     - 0.060
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[0][21]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[21]``
     - 
     - 1.042
     - 
     - 0.138
     - 0.134
     - 0.009
     - 0.911
     - 0.386
     - -0.084
   * - func
     - fast
     - hold
     - 0.061
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[0][47]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[47]``
     - 
     - 1.015
     - 
     - 0.150
     - 0.087
     - 0.021
     - 0.898
     - 0.348
     - -0.084
   * - shift
     - slow
     - setup
     - 13.000
     - ``rst_link_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_decoder.word_data[23]$_DFF_PP0_/RESET_B``
     - 18.710
     - 
     - 
     - 
     - 9.070
     - 0.210
     - 2.469
     - 0.281
     - 0.000
   * - shift
     - slow
     - setup
     - 13.000
     - ``rst_link_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_decoder.word_data[22]$_DFF_PP0_/RESET_B``
     - 18.710
     - 
     - 
     - 
     - 9.070
     - 0.210
     - 2.469
     - 0.281
     - 0.000
   * - shift
     - slow
     - setup
     - 13.000
     - ``rst_link_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_decoder.write_word[29]$_DFF_PP0_/RESET_B``
     - 18.710
     - 
     - 
     - 
     - 9.070
     - 0.210
     - 2.469
     - 0.281
     - 0.000
   * - shift
     - slow
     - setup
     - 13.000
     - ``rst_link_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_decoder.write_word[23]$_DFF_PP0_/RESET_B``
     - 18.710
     - 
     - 
     - 
     - 9.070
     - 0.210
     - 2.469
     - 0.281
     - 0.000
   * - shift
     - slow
     - setup
     - 13.000
     - ``rst_link_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_decoder.word_data[16]$_DFF_PP0_/RESET_B``
     - 18.710
     - 
     - 
     - 
     - 9.070
     - 0.210
     - 2.469
     - 0.281
     - 0.000
   * - shift
     - fast
     - hold
     - 0.057
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[1][16]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[16]``
     - 
     - 1.002
     - 
     - 0.196
     - 0.093
     - 0.007
     - 0.897
     - 0.378
     - -0.084
   * - shift
     - fast
     - hold
     - 0.058
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[0][53]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[53]``
     - 
     - 1.011
     - 
     - 0.170
     - 0.092
     - 0.009
     - 0.898
     - 0.360
     - -0.084
   * - shift
     - fast
     - hold
     - 0.060
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[0][49]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[49]``
     - 
     - 1.009
     - 
     - 0.172
     - 0.099
     - 0.013
     - 0.898
     - 0.369
     - -0.084
   * - shift
     - fast
     - hold
     - 0.060
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[0][21]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[21]``
     - 
     - 1.042
     - 
     - 0.138
     - 0.134
     - 0.009
     - 0.911
     - 0.386
     - -0.084
   * - shift
     - fast
     - hold
     - 0.061
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.pin_data[0][47]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[0].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[47]``
     - 
     - 1.015
     - 
     - 0.150
     - 0.087
     - 0.021
     - 0.898
     - 0.348
     - -0.084
