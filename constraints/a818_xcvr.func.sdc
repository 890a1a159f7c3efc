# functional mode of a818_xcvr
# CORE_PERIOD is 8.0 ns for the base and 7.692 ns for the ECO revision. SETUP_MARGIN is added to the core_clk setup
# uncertainty by the implementation flow only (0.3 ns, so that the ECO to 130 MHz starts from positive slack).
if {![info exists ::CORE_PERIOD]} {
  set ::CORE_PERIOD 8.0
}
if {![info exists ::SETUP_MARGIN]} {
  set ::SETUP_MARGIN 0.0
}
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_HELPER)
}
set core_period $::CORE_PERIOD
set link_period 9.411
set reg_period 20.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period + $::SETUP_MARGIN}] [get_clocks core_clk]
# 3% of 9.411 ns is 0.28233 ns, rounded up to the picosecond
set_clock_uncertainty -setup 0.283 [get_clocks link_clk]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}] [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional use holds test_mode and scan_en low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# pixel input, west edge
set pixel_in [at_mean_arrival core_clk]
set s_pix_inputs [get_ports {s_pix_tvalid* s_pix_tdata* s_pix_tuser* s_pix_tlast*}]
set_input_delay {*}$pixel_in -max [expr {0.403 * $core_period}] $s_pix_inputs
set_input_delay {*}$pixel_in -min 0.0 $s_pix_inputs
set_output_delay {*}$pixel_in -max [expr {0.403 * $core_period}] [get_ports s_pix_tready*]
set_output_delay {*}$pixel_in -min 0.0 [get_ports s_pix_tready*]

# pixel output, west edge
set m_pix_outputs [get_ports {m_pix_tvalid* m_pix_tdata* m_pix_tuser* m_pix_tlast* m_pix_hsync* m_pix_vsync* m_pix_de*}]
set_output_delay {*}$pixel_in -max [expr {0.455 * $core_period}] $m_pix_outputs
set_output_delay {*}$pixel_in -min 0.0 $m_pix_outputs
set_input_delay {*}$pixel_in -max [expr {0.455 * $core_period}] [get_ports m_pix_tready*]
set_input_delay {*}$pixel_in -min 0.0 [get_ports m_pix_tready*]

# serdes, east edge
set serdes [at_mean_arrival link_clk]
set_input_delay {*}$serdes -max 4.7 [get_ports ser_rx_data*]
set_input_delay {*}$serdes -min 0.0 [get_ports ser_rx_data*]
set_output_delay {*}$serdes -max 4.2 [get_ports ser_tx_data*]
set_output_delay {*}$serdes -min 0.0 [get_ports ser_tx_data*]

# register port, north edge
set register_port [at_mean_arrival reg_clk]
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata* csr_irq}]
set_input_delay {*}$register_port -max 10.0 $csr_inputs
set_input_delay {*}$register_port -min 0.0 $csr_inputs
set_output_delay {*}$register_port -max 10.0 $csr_outputs
set_output_delay {*}$register_port -min 0.0 $csr_outputs

# scan ports in functional use
# The scan inputs reach only the scan inputs of flops, which scan_en deselects here, and scan_out is gated by test_mode.
# They get the pixel budget of the west edge so that no port is left without a delay.
set scan_ports_in [get_ports scan_in*]
set scan_ports_out [get_ports scan_out*]
set_input_delay {*}$pixel_in -max [expr {0.403 * $core_period}] $scan_ports_in
set_input_delay {*}$pixel_in -min 0.0 $scan_ports_in
set_output_delay {*}$pixel_in -max [expr {0.403 * $core_period}] $scan_ports_out
set_output_delay {*}$pixel_in -min 0.0 $scan_ports_out

# asynchronous resets
# Each reset pin reaches only the first stages of two-flop synchronizers, which retime its assertion and release. The
# bound keeps the pin's wire short; it is the specification's longest bound on an asynchronous input.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]

# clock domain crossings
# Every crossing goes through a two-flop synchronizer or is held data qualified by a synchronized toggle. The bound
# limits the skew between the bits of a Gray pointer or a held word to less than one destination period.
foreach from_clock {core_clk link_clk reg_clk} {
  foreach to_clock {core_clk link_clk reg_clk} {
    if {$from_clock ne $to_clock} {
      set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks $to_clock]
      set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    }
  }
}
