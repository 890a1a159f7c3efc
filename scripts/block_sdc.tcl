# the hand-off constraints as a top level reads them, with the block's Liberty
# model alone: the block is an instance of its model under a wrapper with the
# same ports, and each SDC must read without a warning and time a path
set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

proc fail {text} {
  puts "block sdc: FAIL $text"
  exit 1
}

# ports from the netlist's declarations
set ports {}
set handle [open $views_dir/$design.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || ([llength $ports] && [regexp {^\s*\S+\s+\S+\s*\(} $line])} {
    break
  }
}
close $handle
if {![llength $ports]} {
  fail "no port declared in $views_dir/$design.v"
}
set wrapper $work_dir/${design}_top.v
set handle [open $wrapper w]
puts $handle "module ${design}_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
foreach port $ports {
  lassign $port direction range name
  puts $handle "  $direction $range $name;"
}
puts $handle "  $design block ([join [lmap port $ports { set name [lindex $port 2]; string cat ".$name" "($name)" }] {, }]);"
puts $handle "endmodule"
close $handle

set failures 0
foreach corner $::env(VIEW_CORNERS) {
  foreach mode $::env(VIEW_MODES) {
    set sdc $views_dir/$design.$mode.$corner.sdc
    set log $work_dir/$mode.$corner.log
    set script $work_dir/$mode.$corner.tcl
    set handle [open $script w]
    puts $handle "read_liberty $views_dir/${design}_$corner.lib"
    puts $handle "read_verilog $wrapper"
    puts $handle "link_design ${design}_top"
    puts $handle "read_sdc $sdc"
    puts $handle "report_checks -path_delay max -digits 4"
    close $handle
    if {[catch {exec $::env(STA) -no_init -no_splash -exit $script >& $log} error]} {
      puts "block sdc: FAIL $sdc: the timer stopped ($error), see $log"
      incr failures
      continue
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set complaints [regexp -all -line -inline {^.*(Warning|Error|error).*$} $text]
    if {[llength $complaints]} {
      puts "block sdc: FAIL $sdc: [lindex $complaints 0]"
      incr failures
    } elseif {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      puts "block sdc: FAIL $sdc: no path timed, see $log"
      incr failures
    } else {
      puts "block sdc: PASS $sdc reads with ${design}_$corner.lib alone"
    }
  }
}
if {$failures} {
  exit 1
}
