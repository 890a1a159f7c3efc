source flow/setup.tcl
source flow/reports.tcl
source flow/timing.tcl
source flow/via_resistance.tcl

# one round of the ECO to 130 MHz, on the database of the round before
set round $::env(ECO_ROUND)
read_db $::env(ECO_START)
set build_dir $::env(ECO_DIR)
set ::build_dir $build_dir
set ::clock_tree_built 1
set_mode func
read_constraints 0.0
read_shift_mode
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
keep_sram_hold_margin
restore_via_resistances

# the start, on wires extracted as sign-off reads the slow corner
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
report_stage_timing 7_eco${round}_start

# clock tree cells stay where the base placed them
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
      break
    }
  }
}
puts "eco: [llength $clock_cells] clock tree cells locked"
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}

# sizing and buffering only: the frozen design keeps its flops, clock tree and tie-offs
source $::env(ECO_REPAIR)
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement
check_antennas -report_file $build_dir/reports/7_eco${round}_antennas.rpt

write_db $build_dir/7_eco${round}.odb
write_def $build_dir/7_eco${round}.def

extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
report_stage_timing 7_eco${round}
