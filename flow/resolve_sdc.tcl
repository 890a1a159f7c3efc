# one mode's constraints at one corner as plain SDC, for a top level that has
# the block's Liberty model alone
# The committed constraints give port delays against the clock arrival at a
# reference register, which only the routed layout knows. Each such delay here
# becomes a number against the clock at its port, as the timer applies it: an
# input gains the register's late arrival for -max and its early arrival for
# -min, and an output loses the early arrival for -max and the late one for
# -min. Port drivers are left out, since the top level gives its own.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set committed $::env(MODE_SDC)
set resolved $::env(RESOLVED_SDC)
set_thread_count $::env(THREADS)

proc fail {text} {
  error "resolve sdc: FAIL $text"
}

read_liberty $::env(VIEW_STDCELL_LIB)
read_liberty $::env(VIEW_SRAM_LIB)
read_db $::env(BUILD_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $committed

set handle [file tempfile written .sdc]
close $handle
write_sdc -digits 6 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

# the reference register's clock arrival, early or late, from the clock's edge
proc arrival {pin_name clock side} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "reference pin $pin_name is not one pin of the layout"
  }
  set clocks [lmap object [get_property $pin clocks] { get_property $object name }]
  if {$clock ni $clocks} {
    fail "reference pin $pin_name is not clocked by $clock but by {$clocks}"
  }
  if {![dict exists $::rises $clock]} {
    fail "$clock is no clock of the written constraints"
  }
  set edge [dict get $::rises $clock]
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time]} {
    fail "no arrival of $clock at $pin_name"
  }
  return [expr {$time - $edge}]
}

set kept {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_load set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_input_transition
}
set statements [lmap statement [split [string map [list "\\\n" " "] $text] \n] {
  string trim [regsub -all {\s+} $statement " "]
}]

# the first rising edge of each clock
set rises {}
foreach statement $statements {
  if {[regexp {^create_clock -name (\S+) } $statement -> clock]} {
    set rise 0.0
    regexp {\-waveform \{(\S+) } $statement -> rise
    dict set rises [lindex $clock 0] $rise
  }
}

set lines {}
set references {}
set drivers 0
set delays 0
foreach statement $statements {
  if {$statement eq "" || [string index $statement 0] eq "#"} continue
  set command [lindex [split $statement] 0]
  if {$command eq "current_design"} continue
  if {$command eq "set_driving_cell"} {
    incr drivers
    continue
  }
  if {$command in $kept} {
    lappend lines $statement
    continue
  }
  if {$command ni {set_input_delay set_output_delay}} {
    fail "the written constraints hold a command that is not resolved: $statement"
  }
  if {![regexp {^(\S+) (\S+) (.*)$} $statement -> command value rest] || ![string is double -strict $value]} {
    fail "unreadable delay: $statement"
  }
  if {![regexp {^(.*?) ?-reference_pin \[get_pins (\{[^\}]*\}|\S+)\](.*)$} $rest -> before pin_word after]} {
    lappend lines $statement
    continue
  }
  set pin_name [lindex $pin_word 0]
  set maximum [regexp {(^| )-max( |$)} $rest]
  set minimum [regexp {(^| )-min( |$)} $rest]
  if {$maximum == $minimum} {
    fail "a delay with a reference pin needs -max or -min alone: $statement"
  }
  if {[regexp {(^| )-(clock_fall|reference_pin_fall|fall_reference)( |$)} $rest]} {
    fail "a delay against a falling clock edge is not resolved: $statement"
  }
  if {![regexp {\-clock \[get_clocks (\{[^\}]*\}|\S+)\]} $rest -> clock_word]} {
    fail "a delay with a reference pin and no clock: $statement"
  }
  set clock [lindex $clock_word 0]
  if {$command eq "set_input_delay"} {
    set side [expr {$maximum ? "max" : "min"}]
    set sign 1
  } else {
    set side [expr {$maximum ? "min" : "max"}]
    set sign -1
  }
  if {![dict exists $references $clock $pin_name $side]} {
    dict set references $clock $pin_name $side [arrival $pin_name $clock $side]
  }
  set latency [dict get $references $clock $pin_name $side]
  set value [format %.6f [expr {$value + $sign * $latency}]]
  lappend lines [string trim [regsub -all {\s+} "$command $value $before$after" " "]]
  incr delays
}

set header [list "# $mode constraints of $::env(DESIGN) at the $corner corner, written by flow/resolve_sdc.tcl from $committed"]
lappend header "# Port delays count from the clock at its port. They hold the arrival at the reference register below, at this corner."
dict for {clock pins} $references {
  dict for {pin_name sides} $pins {
    set times {}
    foreach side {min max} {
      lappend times [if {[dict exists $sides $side]} { format %.6f [dict get $sides $side] } else { string cat "-" }]
    }
    lappend header "# $clock at $pin_name: early [lindex $times 0] ns, late [lindex $times 1] ns"
  }
}
set body [join [concat $header $lines] \n]\n
foreach word {source at_mean_arrival reference_pin get_pins get_cells get_nets set_driving_cell} {
  if {[string first $word $body] >= 0} {
    fail "the resolved constraints still hold $word"
  }
}
foreach command {create_clock set_input_delay set_output_delay} {
  if {![regexp "(^|\n)$command " $body]} {
    fail "the resolved constraints hold no $command"
  }
}
set handle [open $resolved w]
puts -nonewline $handle $body
close $handle
puts "resolve sdc: $resolved, $delays port delays resolved against [dict size $references] clocks,\
  $drivers port drivers left out, [llength $lines] commands"
