# hand-off views of the final layout, one corner a session
# A timing view is written in a session that holds its corner alone, since with
# several corners loaded the fast view takes the slow clock-to-output.
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_STDCELL_LIB)
read_liberty $::env(VIEW_SRAM_LIB)
read_db $build_dir/6_final.odb

# constraints without the port drivers, which the top level gives
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/$::env(DESIGN)_$corner.spef
write_timing_model -library_name $::env(DESIGN)_$corner $views_dir/$::env(DESIGN)_$corner.lib

# corner-free views, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/$::env(DESIGN).lef
  write_verilog $views_dir/$::env(DESIGN).v
  write_def $views_dir/$::env(DESIGN).def
}
