read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_def $::env(POWER_DEF)

# parasitics
# A routed layout is extracted. A placed one gets wire estimates, and its figures are estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  puts "PARASITICS extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS estimated from placement"
}

# port drivers and loads only
# No clock is defined, so every pin, clock pins included, takes its activity from the simulation.
source $::env(POWER_PORTS_SDC)

foreach {run saif} $::env(POWER_RUNS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "RUN $run"
  report_activity_annotation
  report_power -digits 6
}
