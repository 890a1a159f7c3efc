# scan shift mode
# In shift the three clock pins are one scan clock, so every path between the
# trees and every step of a chain has a hold check that the functional mode
# leaves out. The mode is timed beside the functional one once the trees are
# built, so that hold repair covers both. Its port budgets count from the
# mean arrival of its clock, so its scenes exist before its constraints.
proc read_shift_mode {} {
  set_mode shift
  if {[info exists ::shift_scenes]} {
    read_sdc $::env(SHIFT_SDC_FILE)
    set_mode func
    return
  }
  set ::shift_scenes 1
  define_scene shift_slow -mode shift -liberty [list $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)]
  define_scene shift_fast -mode shift -liberty [list $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIB)]
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func
}

# scan_en and test_mode hold constants in both modes, and repair passes over
# the nets behind a constant, so their buffer trees are repaired with the two
# set free; reading the constraints again holds them once more
proc free_test_inputs {} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

# hold margin into the SRAMs
# While the flow repairs, the SRAM clock pins carry SRAM_HOLD_MARGIN of hold
# uncertainty on top of the constraints' in both modes.
proc keep_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
  }
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $pins
  }
}

# mean arrival at the edge-triggered register clock pins of one clock, as the
# flow's timer gives it (latest arrival, slow corner); macros are left out
proc mean_register_arrival {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} {
    error "clock $clock has no registers"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Puts buffers of the given cell, one after another, between the port of each
# clock in $clocks and everything on its port net, until the clock's mean
# register arrival is within half a stage of the reference clock's mean plus
# the allowance. The chain stands beside the first cell on the port net.
proc align_clock_roots {reference clocks cell allowance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock alignment cell $cell is missing"
  }
  set target [expr {[mean_register_arrival $reference] + $allowance}]
  puts [format "clock alignment: %s mean register arrival %.3f ns, target %.3f ns" $reference \
    [mean_register_arrival $reference] $target]
  foreach clock $clocks {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set loads [lmap term [$port_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {![llength $loads]} {
      error "clock port $clock drives nothing"
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set before [mean_register_arrival $clock]
    set mean $before
    set stages 0
    set stage_delay 0.0
    set tail $port_net
    while {1} {
      set gap [expr {$target - $mean}]
      if {$stages > 0 && $gap < $stage_delay / 2.0} break
      if {$stages == 0 && $gap <= 0} break
      if {$stages >= 40} {
        error "clock alignment of $clock needs more than 40 stages"
      }
      set name "clkbuf_align_${clock}_$stages"
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$inst findITerm A] connect $tail
      foreach term $loads {
        $term disconnect
        $term connect $net
      }
      [$inst findITerm X] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set tail $net
      incr stages
      estimate_parasitics -placement
      set previous $mean
      set mean [mean_register_arrival $clock]
      set stage_delay [expr {$mean - $previous}]
      if {$stage_delay <= 0} {
        error "clock alignment of $clock: a stage added no delay"
      }
    }
    puts [format "clock alignment: %s mean register arrival %.3f ns before, %.3f ns after %d stages of %s" \
      $clock $before $mean $stages $cell]
  }
}
