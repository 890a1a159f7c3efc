# stage timing reports
# Endpoints under the setup margin are counted against the sign-off period, so
# the ECO to 130 MHz knows how many paths it starts with.
proc report_stage_timing {stage} {
  set reports $::build_dir/reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.rpt
  set margin $::env(SETUP_MARGIN)
  report_checks -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $reports/${stage}_margin.rpt
  set under 0
  set listing [open $reports/${stage}_margin.rpt]
  while {[gets $listing line] >= 0} {
    if {[regexp {\((MET|VIOLATED)\)$} $line]} {
      incr under
    }
  }
  close $listing
  set summary [format "%s: setup wns %.3f tns %.3f, hold wns %.3f, %d endpoints under %.2f ns, %d instances, utilization %.1f%%" \
    $stage [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $under $margin \
    [llength [get_cells *]] [expr {100.0 * [rsz::utilization]}]]
  puts $summary
  set handle [open $reports/${stage}_summary.txt w]
  puts $handle $summary
  close $handle
}

# pixel port registers
# The registers on the paths of every pixel port: forward from each input and
# back from each output, through logic, up to the first flops.
proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]}
}

proc port_path_registers {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[is_flop $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  dict keys $found
}

proc pixel_port_clock_pins {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(s|m)_pix_} [$bterm getName]]} continue
    foreach name [port_path_registers $bterm] {
      dict set registers $name 1
    }
  }
  lmap name [dict keys $registers] { get_pins "$name/CLK" }
}

# clock arrivals at the registers
# Insertion delay is the latest arrival over each clock's register clock pins,
# and the pixel port registers are given with their spread about the mean.
proc report_clock_arrivals {stage} {
  set handle [open $::build_dir/reports/${stage}_clocks.txt w]
  foreach clock {core_clk link_clk reg_clk} {
    set times [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
    set line [format "%s: %d register clock pins, arrival %.3f to %.3f ns" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $line
    puts $handle $line
  }
  set pins [pixel_port_clock_pins]
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
  set line [format "pixel port registers: %d, mean arrival %.3f ns, farthest %.3f ns from the mean" \
    [llength $pins] $mean $spread]
  puts $line
  puts $handle $line
  close $handle
}
