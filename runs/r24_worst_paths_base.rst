Worst paths of run 31, base at 8.0 ns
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
     - 0.736
     - ``u_xcvr.u_core_link_link_reset.clear_n$_DFF_P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.g_read_sync[4].u_sync.stage1$_DFF_PP0_/RESET_B``
     - 
     - 3.041
     - 
     - 0.393
     - 7.164
     - 0.142
     - 2.507
     - 0.245
     - 0.090
   * - func
     - slow
     - setup
     - 0.749
     - ``u_xcvr.u_core_link_link_reset.clear_n$_DFF_P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.write_pointer[1]$_DFFE_PP0P_/RESET_B``
     - 
     - 3.041
     - 
     - 0.393
     - 7.164
     - 0.142
     - 2.515
     - 0.242
     - 0.090
   * - func
     - slow
     - setup
     - 0.751
     - ``u_xcvr.u_core_link_link_reset.clear_n$_DFF_P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.write_gray[4]$_DFFE_PP0P_/RESET_B``
     - 
     - 3.041
     - 
     - 0.393
     - 7.164
     - 0.142
     - 2.516
     - 0.242
     - 0.090
   * - func
     - slow
     - setup
     - 0.761
     - ``u_xcvr.u_core_link_link_reset.clear_n$_DFF_P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.g_read_sync[2].u_sync.stage2$_DFF_PP0_/RESET_B``
     - 
     - 3.041
     - 
     - 0.393
     - 7.164
     - 0.142
     - 2.527
     - 0.240
     - 0.090
   * - func
     - slow
     - setup
     - 0.762
     - ``u_xcvr.u_core_link_link_reset.clear_n$_DFF_P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.g_read_sync[4].u_sync.stage2$_DFF_PP0_/RESET_B``
     - 
     - 3.041
     - 
     - 0.393
     - 7.164
     - 0.142
     - 2.527
     - 0.240
     - 0.090
   * - func
     - fast
     - hold
     - 0.085
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[1][25]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[25]``
     - 
     - 1.164
     - 
     - 0.165
     - 0.000
     - 0.002
     - 0.927
     - 0.346
     - -0.077
   * - func
     - fast
     - hold
     - 0.088
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[1][41]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[41]``
     - 
     - 1.173
     - 
     - 0.162
     - 0.000
     - 0.002
     - 0.927
     - 0.349
     - -0.077
   * - func
     - fast
     - hold
     - 0.091
     - ``u_xcvr.u_lane[2].u_lane.u_tx.u_buffer.pin_data[0][60]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[2].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[60]``
     - 
     - 1.093
     - 
     - 0.163
     - 0.000
     - 0.001
     - 0.842
     - 0.346
     - -0.073
   * - func
     - fast
     - hold
     - 0.093
     - ``u_xcvr.u_lane[2].u_lane.u_rx.u_buffer.pin_data[1][47]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[2].u_lane.u_rx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[47]``
     - 
     - 1.091
     - 
     - 0.159
     - 0.000
     - 0.001
     - 0.833
     - 0.348
     - -0.073
   * - func
     - fast
     - hold
     - 0.093
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[1][27]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[27]``
     - 
     - 1.163
     - 
     - 0.147
     - 0.087
     - 0.002
     - 0.927
     - 0.405
     - -0.077
   * - shift
     - slow
     - setup
     - 10.370
     - ``rst_core_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.g_read_sync[4].u_sync.stage1$_DFF_PP0_/RESET_B``
     - 18.780
     - 
     - 
     - 
     - 11.550
     - 0.360
     - 2.507
     - 0.245
     - 0.000
   * - shift
     - slow
     - setup
     - 10.380
     - ``rst_core_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.write_pointer[1]$_DFFE_PP0P_/RESET_B``
     - 18.780
     - 
     - 
     - 
     - 11.550
     - 0.360
     - 2.515
     - 0.242
     - 0.000
   * - shift
     - slow
     - setup
     - 10.380
     - ``rst_core_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.write_gray[4]$_DFFE_PP0P_/RESET_B``
     - 18.780
     - 
     - 
     - 
     - 11.550
     - 0.360
     - 2.516
     - 0.242
     - 0.000
   * - shift
     - slow
     - setup
     - 10.390
     - ``rst_core_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.g_read_sync[2].u_sync.stage2$_DFF_PP0_/RESET_B``
     - 18.780
     - 
     - 
     - 
     - 11.550
     - 0.360
     - 2.527
     - 0.240
     - 0.000
   * - shift
     - slow
     - setup
     - 10.390
     - ``rst_core_n``
     - ``u_xcvr.u_lane[1].u_lane.u_rx.u_fifo.g_read_sync[4].u_sync.stage2$_DFF_PP0_/RESET_B``
     - 18.780
     - 
     - 
     - 
     - 11.550
     - 0.360
     - 2.527
     - 0.240
     - 0.000
   * - shift
     - fast
     - hold
     - 0.085
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[1][25]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[25]``
     - 
     - 1.164
     - 
     - 0.165
     - 0.000
     - 0.002
     - 0.927
     - 0.346
     - -0.077
   * - shift
     - fast
     - hold
     - 0.088
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[1][41]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[41]``
     - 
     - 1.173
     - 
     - 0.162
     - 0.000
     - 0.002
     - 0.927
     - 0.349
     - -0.077
   * - shift
     - fast
     - hold
     - 0.092
     - ``u_xcvr.u_lane[2].u_lane.u_tx.u_buffer.pin_data[0][60]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[2].u_lane.u_tx.u_buffer.g_bank[0].u_sram.u_macro/A_DIN[60]``
     - 
     - 1.093
     - 
     - 0.163
     - 0.000
     - 0.001
     - 0.842
     - 0.346
     - -0.073
   * - shift
     - fast
     - hold
     - 0.093
     - ``u_xcvr.u_lane[2].u_lane.u_rx.u_buffer.pin_data[1][47]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[2].u_lane.u_rx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[47]``
     - 
     - 1.091
     - 
     - 0.159
     - 0.000
     - 0.001
     - 0.833
     - 0.348
     - -0.073
   * - shift
     - fast
     - hold
     - 0.093
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.pin_data[1][27]$_DFFE_PP0P_/Q``
     - ``u_xcvr.u_lane[1].u_lane.u_tx.u_buffer.g_bank[1].u_sram.u_macro/A_DIN[27]``
     - 
     - 1.163
     - 
     - 0.147
     - 0.087
     - 0.002
     - 0.927
     - 0.405
     - -0.077
