# The tree builder roots every tree at the centre of its sinks. On the four-lane
# die that took the port's tree down the centre column and back up to the
# northern lanes, and each TX gate's tree east to the framer and back west to
# the pixel input registers. The taps below give it trees that start where
# their sinks are: one buffer per lane in the centre column for the lane's
# share of the port net, and at each root gate one buffer per side of the
# column.

set spine_cell [[ord::get_db] findMaster $::env(CLOCK_SPINE_CELL)]
set spine_buffers {}

proc clock_sinks {net} {
  lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc add_clock_buffer {name driver_net x y sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::spine_cell $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm X] connect $net
  foreach term $sinks {
    $term disconnect
    $term connect $net
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::spine_buffers $inst
}

# lane taps on the port net
set port_net [[$block findBTerm core_clk] getNet]
set lane_sinks {}
set spare_sinks {}
set tap_x {}
foreach term [clock_sinks $port_net] {
  set name [string map {\\ {}} [[$term getInst] getName]]
  if {[regexp {u_lane\[(\d+)\]} $name -> lane]} {
    dict lappend lane_sinks $lane $term
  } elseif {[regexp {^spare_lane(\d+)_} $name -> lane]} {
    dict lappend spare_sinks $lane $term
  }
}
set gate_cells {}
dict for {lane sinks} $lane_sinks {
  set prefix "$::env(HIER_PREFIX)u_lane\\\[$lane\\\].u_lane"
  set gates [lmap direction {tx rx} { $block findInst "$prefix.u_${direction}_core_gate.u_cell" }]
  set x [expr {[tcl::mathop::+ {*}[lmap gate $gates { microns [lindex [$gate getLocation] 0] }]] / 2.0}]
  set y [expr {[tcl::mathop::+ {*}[lmap gate $gates { microns [lindex [$gate getLocation] 1] }]] / 2.0 + 8.0}]
  add_clock_buffer "clock_tap_lane$lane" $port_net $x $y $sinks
  dict set tap_x $lane $x
  lappend gate_cells {*}$gates
  puts [format "clock spine: lane %d tap at (%.1f, %.1f) for %d sinks" $lane $x $y [llength $sinks]]
}

# Spare flops hang on a tap of their own in their band's centre, since on the
# lane's tap their tree across the band put the root gates, and every tree
# behind them, 0.23 ns later (run 24 at the tree stage).
dict for {lane sinks} $spare_sinks {
  set ys [lmap term $sinks { microns [lindex [[$term getInst] getLocation] 1] }]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  add_clock_buffer "clock_tap_spare_lane$lane" $port_net [dict get $tap_x $lane] $y $sinks
  puts [format "clock spine: lane %d spare tap at (%.1f, %.1f) for %d sinks" $lane [dict get $tap_x $lane] $y \
    [llength $sinks]]
}

# one branch per side of the centre column at each root gate
foreach gate $gate_cells {
  lassign [$gate getLocation] gate_x gate_y
  set net [[$gate findITerm GCLK] getNet]
  set sides {}
  foreach term [clock_sinks $net] {
    lassign [[$term getInst] getLocation] x y
    dict lappend sides [expr {$x < $gate_x ? "west" : "east"}] $term
  }
  if {[dict size $sides] < 2} continue
  set gate_name [string map {\\ {} .u_cell {}} [$gate getName]]
  regexp {u_lane\[(\d+)\]\.u_lane\.u_(\w+)_core_gate} $gate_name -> lane direction
  dict for {side sinks} $sides {
    set offset [expr {$side eq "west" ? -12.0 : 12.0}]
    add_clock_buffer "clock_branch_lane${lane}_${direction}_$side" $net [expr {[microns $gate_x] + $offset}] \
      [expr {[microns $gate_y] - 8.0}] $sinks
    puts [format "clock spine: lane %d %s gate, %s branch for %d sinks" $lane $direction $side [llength $sinks]]
  }
}

detailed_placement
foreach inst $spine_buffers {
  $inst setPlacementStatus FIRM
}
