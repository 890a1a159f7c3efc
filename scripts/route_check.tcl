source flow/setup.tcl

set work $::env(ROUTE_CHECK_DIR)
read_db $::env(ROUTE_CHECK_LAYOUT)
set ::clock_tree_built 1

# signal nets without wires
# A net that joins two or more pins and has no routed wire is unrouted. Nets
# that the router has in part show up below as partly annotated drivers.
set unrouted {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
# Drivers without a load have no wire to extract: outputs left open, such as
# those of the spare gates, and input ports that nothing reads.
set open_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] eq "NULL"} {
      lappend open_outputs "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend open_outputs [$bterm getName]
  }
}
set handle [open $work/open_outputs.txt w]
foreach name $open_outputs {
  puts $handle $name
}
close $handle

set handle [open $work/nets.txt w]
puts $handle "routed signal nets: $routed"
puts $handle "unrouted signal nets: [llength $unrouted]"
foreach name $unrouted {
  puts $handle "unrouted: $name"
}
close $handle

# both modes at both corners
# The constraints are those of sign-off, with no margin of the flow's.
set_mode func
set ::SETUP_MARGIN 0.0
read_sdc $::env(ROUTE_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_mode shift
define_scene shift_slow -mode shift -liberty [list $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)]
define_scene shift_fast -mode shift -liberty [list $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIB)]
read_sdc $::env(ROUTE_CHECK_SHIFT_SDC)
set_mode func

# parasitics of each corner
# Each corner is extracted from the DEF as the hand-off views and sign-off
# extract it, with the technology LEF's via resistances, and each file serves
# the scenes of both modes at its corner. The layout tool's extraction from the
# database read release 1.1's setup 0.07 ns under sign-off's.
set scenes_of(slow) {slow shift_slow}
set scenes_of(fast) {fast shift_fast}
foreach corner {slow fast} {
  foreach scene $scenes_of($corner) {
    read_spef -corner $scene $::env(ROUTE_CHECK_SPEF_$corner)
  }
}
report_parasitic_annotation -report_unannotated > $work/annotation.txt

# worst slack of each mode and corner
# A check with no constrained endpoint gets no line, which fails the check.
proc worst_slack {report} {
  set worst ""
  set listing [open $report]
  while {[gets $listing line] >= 0} {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $listing
  return $worst
}

set handle [open $work/slack.txt w]
foreach {mode corner check scene} {
  func slow setup slow
  func slow hold slow
  func fast hold fast
  shift slow setup shift_slow
  shift slow hold shift_slow
  shift fast hold shift_fast
} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set_mode $mode
  set report $work/$mode.$corner.$check.rpt
  report_checks -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end \
    -digits 4 > $report
  report_checks -path_delay $delay -scenes $scene -group_path_count 3 -format full_clock_expanded \
    > $work/$mode.$corner.$check.paths.rpt
  set worst [worst_slack $report]
  if {$worst ne ""} {
    puts $handle "$mode $corner $check $worst"
  }
}
set_mode func
close $handle
