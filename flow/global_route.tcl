source flow/setup.tcl
source flow/reports.tcl
source flow/timing.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SETUP_MARGIN)
estimate_parasitics -placement
read_shift_mode
keep_sram_hold_margin
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# layer capacity
# Metal2 and Metal3 carry the cells' pin access and the bank buses, so the
# router plans on less of them; over the SRAMs only Metal5 is open.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt

# timing on global routes, then route again where cells moved
# Routed wires load drivers more than the estimates did, so load and slew
# keep a margin under their limits.
# Setup repair on global routes keeps a further margin for what detailed
# routing and extraction add. Hold is left to the repair after the tree and
# the one on extracted wires: global routes put the trees' arrivals up to
# 0.3 ns away from their extracted values, and hold repair here added 2,528
# buffers to run 15 where the worst hold slack was +0.001 ns.
estimate_parasitics -global_routing
free_test_inputs
repair_design -case_ports -cap_margin 30 -slew_margin 20
if {$::env(PORT_DRIVER_SLEW) ne ""} {
  source flow/port_drivers.tcl
  estimate_parasitics -global_routing
  upsize_port_drivers $::env(PORT_DRIVER_SLEW)
}
read_constraints $::env(SETUP_MARGIN)
read_shift_mode
keep_sram_hold_margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
global_route -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_connect
check_antennas -report_file $build_dir/reports/5_global_route_antennas.rpt

read_constraints 0.0
estimate_parasitics -global_routing
report_stage_timing 5_global_route
report_clock_arrivals 5_global_route

save_stage 5_global_route
