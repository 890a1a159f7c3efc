# output arrivals at one corner, timed on the block's netlist and SPEF or
# through its timing model under the wrapper, with the same resolved constraints
set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set view $::env(CHECK_VIEW)

if {$view eq "flat"} {
  read_liberty $::env(STDCELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_verilog $views_dir/$design.v
  link_design $design
} elseif {$view eq "model"} {
  read_liberty $views_dir/${design}_$corner.lib
  read_verilog $::env(WRAPPER)
  link_design ${design}_top
} else {
  puts "model check: FAIL CHECK_VIEW is $view, not flat or model"
  exit 1
}
read_sdc $::env(CHECK_SDC)
if {$view eq "flat"} {
  read_spef $views_dir/${design}_$corner.spef
}

foreach check {max min} {
  report_checks -to [all_outputs] -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -format json > $::env(OUT_DIR)/$view.$corner.$check.json
}
