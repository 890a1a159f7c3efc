name,figure,value
a818_xcvr,bench_idle_from_ns,17286
a818_xcvr,bench_idle_to_ns,33280
a818_xcvr,bench_lane_mpixel_s,137.37
a818_xcvr,bench_power_from_ns,126456
a818_xcvr,bench_power_to_ns,156088
a818_xcvr,cell_area_um2,2.55024e+06
a818_xcvr,core_area_um2,5.27345e+06
a818_xcvr,die_area_um2,5.37546e+06
a818_xcvr,excepted_endpoints,4640
a818_xcvr,exceptions,8
a818_xcvr,hold_slack_ns,0.010525
a818_xcvr,max_delays_ns,7.5
a818_xcvr,period_ns,8
a818_xcvr,power_mw,201.725
a818_xcvr,setup_slack_ns,0.062344
a818_xcvr,synth_cells,115005
a818_xcvr,timed_endpoints,137542
a818_xcvr,wire_length_um,7.80202e+06
a818_xcvr4,bench_idle_from_ns,20166
a818_xcvr4,bench_idle_to_ns,36160
a818_xcvr4,bench_lane_mpixel_s,137.37
a818_xcvr4,bench_power_from_ns,130560
a818_xcvr4,bench_power_to_ns,160192
a818_xcvr4,cell_area_um2,3.68218e+06
a818_xcvr4,core_area_um2,7.04141e+06
a818_xcvr4,die_area_um2,7.1592e+06
a818_xcvr4,excepted_endpoints,6346
a818_xcvr4,exceptions,8
a818_xcvr4,hold_slack_ns,0.067527
a818_xcvr4,max_delays_ns,7.5
a818_xcvr4,period_ns,8
a818_xcvr4,power_mw,294.146
a818_xcvr4,setup_slack_ns,0.844865
a818_xcvr4,synth_cells,164888
a818_xcvr4,timed_endpoints,193912
a818_xcvr4,wire_length_um,1.14357e+07
a818_xcvr4_eco,bench_idle_from_ns,20166
a818_xcvr4_eco,bench_idle_to_ns,36160
a818_xcvr4_eco,bench_lane_mpixel_s,137.37
a818_xcvr4_eco,bench_power_from_ns,130560
a818_xcvr4_eco,bench_power_to_ns,160192
a818_xcvr4_eco,cell_area_um2,3.6846e+06
a818_xcvr4_eco,core_area_um2,7.04141e+06
a818_xcvr4_eco,die_area_um2,7.1592e+06
a818_xcvr4_eco,eco_change_share,0.00173344
a818_xcvr4_eco,excepted_endpoints,6346
a818_xcvr4_eco,exceptions,8
a818_xcvr4_eco,hold_slack_ns,0.067526
a818_xcvr4_eco,max_delays_ns,7.5
a818_xcvr4_eco,period_ns,7.692
a818_xcvr4_eco,power_mw,301.291
a818_xcvr4_eco,setup_slack_ns,0.536865
a818_xcvr4_eco,synth_cells,164888
a818_xcvr4_eco,timed_endpoints,193912
a818_xcvr4_eco,wire_length_um,1.14399e+07
a818_xcvr_eco,bench_idle_from_ns,17286
a818_xcvr_eco,bench_idle_to_ns,33280
a818_xcvr_eco,bench_lane_mpixel_s,137.37
a818_xcvr_eco,bench_power_from_ns,126456
a818_xcvr_eco,bench_power_to_ns,156088
a818_xcvr_eco,cell_area_um2,2.5506e+06
a818_xcvr_eco,core_area_um2,5.27345e+06
a818_xcvr_eco,die_area_um2,5.37546e+06
a818_xcvr_eco,eco_change_share,0.000479118
a818_xcvr_eco,excepted_endpoints,4640
a818_xcvr_eco,exceptions,8
a818_xcvr_eco,hold_slack_ns,0.0104
a818_xcvr_eco,max_delays_ns,7.5
a818_xcvr_eco,period_ns,7.692
a818_xcvr_eco,power_mw,206.406
a818_xcvr_eco,setup_slack_ns,0.187515
a818_xcvr_eco,synth_cells,115005
a818_xcvr_eco,timed_endpoints,137542
a818_xcvr_eco,wire_length_um,7.80112e+06
