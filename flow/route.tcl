source flow/setup.tcl
source flow/reports.tcl
source flow/timing.tcl
source flow/via_resistance.tcl

read_db $build_dir/5_global_route.odb
set ::clock_tree_built 1
set_mode func
read_constraints 0.0
read_shift_mode
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# fill without decap, placed ahead of the router so that it routes around it
# IHP's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build_dir/reports/6_route_drc.rpt -verbose 1

# Repair on extracted wires, where the router offers it. Sign-off extracts the
# slow corner with 12% more capacitance than these rules, so the repair keeps a
# margin for that, and a second repair reads the wires with ROUTED_LOAD_RULES.
if {$::env(ROUTED_REPAIR) ne ""} {
  read_constraints $::env(SETUP_MARGIN)
  read_shift_mode
  restore_via_resistances
  source $::env(ROUTED_REPAIR)
  source $::env(ROUTED_LOAD_REPAIR)

  # The repair passes over the nets behind the constants on scan_en and
  # test_mode, whose routed slews ran up to 2.527 ns against a limit of
  # 2.507 ns in run 26, so their trees get a design repair of their own.
  free_test_inputs
  source $::env(ROUTED_TEST_REPAIR)
  read_constraints 0.0
  read_shift_mode
}
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt

save_stage 6_final

# timing on extracted wires
restore_via_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage_timing 6_final
report_clock_arrivals 6_final
