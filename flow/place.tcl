source flow/setup.tcl
source flow/scan.tcl

read_db $build_dir/2_floorplan.odb
read_constraints $::env(SETUP_MARGIN)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

stitch_scan_chains

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# supply pins of the scan and repair cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing against the sign-off constraints
read_constraints 0.0
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/reports/3_place_hold.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage 3_place
