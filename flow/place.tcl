source flow/setup.tcl
source flow/reports.tcl
source flow/scan.tcl
source flow/ties.tcl

read_db $build_dir/2_floorplan.odb
read_constraints $::env(SETUP_MARGIN)

# settings of the router's own, kept in the database for the later stages
if {$::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# constants from nearby tie cells, not through buffer trees
regroup_ties $::env(TIE_GROUP_SIZE)

# spare cells, ahead of the chains that take their flops
if {$::env(SPARE_SCRIPT) ne ""} {
  source $::env(SPARE_SCRIPT)
}

stitch_scan_chains

# a buffer at every port that switches, then design rules and setup against
# the period less the margin
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# supply pins of the scan and repair cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# timing against the sign-off constraints
read_constraints 0.0
estimate_parasitics -placement
report_stage_timing 3_place

save_stage 3_place
