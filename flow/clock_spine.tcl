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

# one branch per strip between bank rows at each root gate
# No vertical layer crosses an SRAM bank, so a tree net with pins in a strip
# between two bank rows and pins outside it is routed round the banks. On
# run 29 a lane 1 RX net with pins 850 um apart took 3,437 um of wire, and
# routing added 0.6 ns to the latest core_clk arrival. The free core is cut
# into rectangles at every bank edge, and the sinks of each strip, a
# rectangle under 200 um high with banks above and below, get a branch buffer of their own at
# its point nearest the gate. The rest of the core is open from the lane's
# band down the margins and the centre column, and keeps the gate's own tree.
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend banks [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set edges [list [lindex $core_box 1] [lindex $core_box 3]]
foreach bank $banks {
  lappend edges [lindex $bank 1] [lindex $bank 3]
}
set edges [lsort -real -unique $edges]
set rectangles {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set cuts {}
  foreach bank $banks {
    lassign $bank left low right high
    if {$low < $top && $high > $bottom} {
      lappend cuts [list $left $right]
    }
  }
  set x [lindex $core_box 0]
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut left right
    if {$left > $x} {
      lappend rectangles [list $x $bottom $left $top]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [lindex $core_box 2]} {
    lappend rectangles [list $x $bottom [lindex $core_box 2] $top]
  }
}
set strips {}
set strip_height 200.0
set index 0
foreach rectangle $rectangles {
  lassign $rectangle left bottom right top
  set above 0
  set below 0
  foreach bank $banks {
    lassign $bank bank_left bank_bottom bank_right bank_top
    if {$bank_left < $right && $bank_right > $left} {
      if {$bank_bottom == $top} { set above 1 }
      if {$bank_top == $bottom} { set below 1 }
    }
  }
  if {$above && $below && $top - $bottom < $strip_height} {
    lappend strips $index
  }
  incr index
}
puts "clock spine: [llength $rectangles] free rectangles between [llength $banks] banks, strips $strips"

proc rectangle_of {x y} {
  set index 0
  foreach rectangle $::rectangles {
    lassign $rectangle left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $index
    }
    incr index
  }
  return -1
}

set strip_min_sinks 16
set strip_inset 4.0
proc strip_branches {net anchor_x anchor_y label} {
  set groups {}
  foreach term [clock_sinks $net] {
    set inst [$term getInst]
    if {[string match clock_* [$inst getName]] || [string match *_gate.u_cell [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [rectangle_of [microns $x] [microns $y]] $term
  }
  dict for {index sinks} $groups {
    if {$index ni $::strips || [llength $sinks] < $::strip_min_sinks} continue
    lassign [lindex $::rectangles $index] left bottom right top
    set x [expr {min(max($anchor_x, $left + $::strip_inset), $right - 2 * $::strip_inset)}]
    set y [expr {min(max($anchor_y, $bottom + $::strip_inset), $top - 2 * $::strip_inset)}]
    add_clock_buffer "clock_branch_${label}_strip$index" $net $x $y $sinks
    puts [format "clock spine: %s, strip branch at (%.1f, %.1f) for %d sinks between %.0f and %.0f um" $label $x $y \
      [llength $sinks] $bottom $top]
  }
}

foreach gate $gate_cells {
  lassign [$gate getLocation] gate_x gate_y
  set gate_name [string map {\\ {} .u_cell {}} [$gate getName]]
  regexp {u_lane\[(\d+)\]\.u_lane\.u_(\w+)_core_gate} $gate_name -> lane direction
  strip_branches [[$gate findITerm GCLK] getNet] [microns $gate_x] [expr {[microns $gate_y] - 8.0}] \
    "lane${lane}_$direction"
}

# one branch per side of the centre column at each root gate
# The tree builder roots each branch's tree at the centre of its sinks, so a
# side whose sinks reach far north and south of the gate gets a tree that
# runs from the gate to that centre and back out to both ends. On run 30 the
# deepest side trees, 1,000 to 1,700 sinks over 1,000 to 1,200 um of height,
# took 1.0 to 1.2 ns from the branch buffer to their latest register, and the
# routed insertion delay was 3.149 ns. A side whose sinks span more than
# branch_split_span (500 um) in height is therefore split at its median height into
# a south and a north branch, each with its own buffer at the gate.
set branch_split_span 500.0
foreach gate $gate_cells {
  lassign [$gate getLocation] gate_x gate_y
  set net [[$gate findITerm GCLK] getNet]
  set sides {}
  foreach term [clock_sinks $net] {
    if {[string match clock_branch_* [[$term getInst] getName]]} continue
    lassign [[$term getInst] getLocation] x y
    dict lappend sides [expr {$x < $gate_x ? "west" : "east"}] $term
  }
  if {[dict size $sides] < 2} continue
  set gate_name [string map {\\ {} .u_cell {}} [$gate getName]]
  regexp {u_lane\[(\d+)\]\.u_lane\.u_(\w+)_core_gate} $gate_name -> lane direction
  dict for {side sinks} $sides {
    set offset [expr {$side eq "west" ? -12.0 : 12.0}]
    set rows [lsort -real -index 1 [lmap term $sinks { list $term [microns [lindex [[$term getInst] getLocation] 1]] }]]
    set span [expr {[lindex $rows end 1] - [lindex $rows 0 1]}]
    if {$span > $::branch_split_span} {
      set half [expr {[llength $rows] / 2}]
      set parts [list s [lmap row [lrange $rows 0 [expr {$half - 1}]] { lindex $row 0 }] \
        n [lmap row [lrange $rows $half end] { lindex $row 0 }]]
    } else {
      set parts [list "" $sinks]
    }
    foreach {part part_sinks} $parts {
      set suffix [expr {$part eq "" ? "" : "_$part"}]
      set dy [expr {$part eq "n" ? 8.0 : -8.0}]
      add_clock_buffer "clock_branch_lane${lane}_${direction}_$side$suffix" $net [expr {[microns $gate_x] + $offset}] \
        [expr {[microns $gate_y] + $dy}] $part_sinks
      puts [format "clock spine: lane %d %s gate, %s%s branch for %d sinks over %.0f um" $lane $direction $side $suffix \
        [llength $part_sinks] $span]
    }
  }
}

detailed_placement
foreach inst $spine_buffers {
  $inst setPlacementStatus FIRM
}
