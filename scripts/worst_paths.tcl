# worst paths of one mode at one corner, as the timer reports them
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
if {[info exists ::env(CORE_PERIOD)]} {
  set ::CORE_PERIOD $::env(CORE_PERIOD)
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the worst paths of every path group, which the table sorts across groups
report_checks -path_delay $::env(CHECK) -group_path_count $::env(COUNT) -endpoint_path_count 1 -format json \
  > $::env(OUT)
