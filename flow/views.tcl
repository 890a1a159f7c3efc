# hand-off views of the final layout, one corner a session
# A timing view is written in a session that holds its corner alone, since with
# several corners loaded the fast view takes the slow clock-to-output.
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set spef $views_dir/$::env(DESIGN)_$corner.spef
set_thread_count $::env(THREADS)

if {$step eq "parasitics"} {
  # The corner is extracted from the DEF, with the via resistances of the
  # technology LEF, as sign-off extracts it. The router's own extraction gave
  # 3.9% more capacitance on the same layout.
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $build_dir/6_final.def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  write_spef $spef
} elseif {$step eq "timing"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(VIEW_STDCELL_LIB)
  read_liberty $::env(VIEW_SRAM_LIB)
  read_db $build_dir/6_final.odb

  # timing sees the extracted wires only once the SPEF is read
  read_spef $spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name $::env(DESIGN)_$corner $views_dir/$::env(DESIGN)_$corner.lib

  if {$corner eq "slow"} {
    write_abstract_lef $views_dir/$::env(DESIGN).lef
    write_verilog $views_dir/$::env(DESIGN).v
    write_def $views_dir/$::env(DESIGN).def
  }
} else {
  error "views: VIEW_STEP is $step, not parasitics or timing"
}
