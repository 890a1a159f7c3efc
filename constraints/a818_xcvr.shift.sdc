# scan shift mode of a818_xcvr
# The tester drives all three clock pins from one 25 MHz scan clock, so they form one clock here.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set scan_period 40.0

# clocks
create_clock -name scan_clk -period $scan_period [get_ports {core_clk link_clk reg_clk}]
set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the tester holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# tester inputs and outputs
set tester [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 16.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_output_delay {*}$tester -max 16.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
