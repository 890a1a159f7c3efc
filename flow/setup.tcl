set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
# setup is repaired at the slow corner and hold at both
define_corners slow fast
read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
read_liberty -corner slow $::env(SRAM_SLOW_LIB)
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
read_liberty -corner fast $::env(SRAM_FAST_LIB)

# The flow repairs core_clk against its period less the setup margin, and
# reports against the sign-off constraints with no margin.
proc read_constraints {margin} {
  set ::SETUP_MARGIN $margin
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# tie-offs, scan flops and clock gates stay as built; repair uses no scan or gating cells
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dll* sg13g2_dlh*}

