source flow/setup.tcl
source flow/reports.tcl
source flow/timing.tcl

read_db $build_dir/3_place.odb
set_mode func
read_constraints $::env(SETUP_MARGIN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

# bank pairs by lane
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  regexp {u_lane\[(\d+)\]} $name -> lane
  regexp {\mu_(tx|rx)\.} $name -> direction
  set box [$inst getBBox]
  set key "$lane $direction"
  if {[dict exists $pairs $key]} {
    lassign [dict get $pairs $key] left bottom right top
    dict set pairs $key [list [expr {min($left, [microns [$box xMin]])}] [expr {min($bottom, [microns [$box yMin]])}] \
      [expr {max($right, [microns [$box xMax]])}] [expr {max($top, [microns [$box yMax]])}]]
  } else {
    dict set pairs $key [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# root clock gates at their branch points
# The core_clk trunk runs down the centre column between the RX and TX pairs.
# Each lane's TX and RX gates stand on it at the height of their pair, where
# the branch turns west and east; the TX link gate stands in the east strip
# beside the encoder.
set core [$block getCoreArea]
set core_right [microns [$core xMax]]
set root_gates {}
proc place_gate {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock gate $name is missing"
  }
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::root_gates $inst
}
for {set lane 0} {[dict exists $pairs "$lane tx"]} {incr lane} {
  lassign [dict get $pairs "$lane rx"] rx_left rx_bottom rx_right rx_top
  lassign [dict get $pairs "$lane tx"] tx_left tx_bottom tx_right tx_top
  set centre [expr {($rx_right + $tx_left) / 2.0}]
  set prefix "$::env(HIER_PREFIX)u_lane\\\[$lane\\\].u_lane"
  place_gate "$prefix.u_tx_core_gate.u_cell" $centre [expr {($tx_bottom + $tx_top) / 2.0}]
  place_gate "$prefix.u_rx_core_gate.u_cell" $centre [expr {($rx_bottom + $rx_top) / 2.0}]
  place_gate "$prefix.u_tx_link_gate.u_cell" [expr {($tx_right + $core_right) / 2.0}] [expr {($tx_bottom + $tx_top) / 2.0}]
}
detailed_placement

# the gates stay where they were legalized, through the tree and every repair
foreach inst $::root_gates {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "clock gate %s at (%.1f, %.1f)" [$inst getName] [microns $x] [microns $y]]
}

# the configuration's own trunk, placed ahead of the tree
if {$::env(CLOCK_SPINE_SCRIPT) ne ""} {
  source $::env(CLOCK_SPINE_SCRIPT)
}

# clock trees
# IHP's fanout limit of 8 binds clock nets too, so leaf clusters hold 8 sinks
# at most. The skew bound keeps the pixel port registers of all lanes together.
# Nets above the leaves run on Metal4 and Metal5, whose lower resistance keeps
# the long trunk from the north edge to the southern lane inside the insertion
# delay limit.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -max_skew $::env(CLOCK_MAX_SKEW) -no_gate_clones -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# one scan clock, three trees
# In scan shift the tester drives core_clk, link_clk and reg_clk from one
# clock, so every path between the trees is timed against their difference.
# The tree builder balances each tree on its own, and the link_clk and
# reg_clk trees are shallower than core_clk's. A chain of buffers between
# each of their ports and its tree's root delays that tree until its mean
# register arrival meets core_clk's, to the nearest stage. Routing adds more
# to the core_clk tree than to the smaller ones, so the chains aim that much
# later.
align_clock_roots core_clk {link_clk reg_clk} $::env(CLOCK_ALIGN_CELL) $::env(CLOCK_ALIGN_ROUTING)

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc remove_dead_clock_buffer {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} return
    set driver [$term getInst]
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} return
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_dead_clock_buffer $upstream
}

# early clock at the SRAMs
# The read from A_CLK to A_DOUT leaves little of the period, so each bank's
# clock pin moves up its branch to the net whose arrival lies closest to the
# designed amount before the mean arrival at its capture flops, which may sit
# behind repair buffers. Only nets with room under the fanout limit are taken.
# Every target is set before the first pin moves. With SRAM_CLOCK_DRIVER the
# pin hangs on a buffer of that cell beside the net's driver, since a bank's
# wire on a net near the root gate slowed every register behind that net by
# up to 0.5 ns in a trial of 1.0 ns on run 29's placement.
set early $::env(SRAM_CLOCK_EARLY)
set sram_driver $::env(SRAM_CLOCK_DRIVER)
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set captures {}
foreach inst $srams {
  set name [$inst getName]
  set capture_arrivals {}
  set pending {}
  foreach term [$inst getITerms] {
    if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[string match sg13g2_buf* [[$cell getMaster] getName]]} {
        lappend pending [[$cell findITerm X] getNet]
      } elseif {[[$load getMTerm] getName] eq "D"} {
        lappend capture_arrivals [arrival [get_pins "[$cell getName]/CLK"]]
      }
    }
  }
  if {![llength $capture_arrivals]} {
    error "SRAM $name has no capture flops at A_DOUT"
  }
  lappend captures [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
}
set moved {}
set sram_index 0
foreach inst $srams capture $captures {
  set clock_term [$inst findITerm A_CLK]
  set target [expr {$capture - $early}]
  set best ""
  set best_driver ""
  set best_gap 1e9
  set net [$clock_term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} break
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set gap [expr {abs([arrival $driver_pin] - $target)}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$gap < $best_gap && ($net eq [$clock_term getNet] || $loads < 8)} {
      set best $net
      set best_driver [$driver getInst]
      set best_gap $gap
    }
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf* [[$driver_inst getMaster] getName]]} break
    set net [[$driver_inst findITerm A] getNet]
  }
  set old [$clock_term getNet]
  if {$best ne $old} {
    $clock_term disconnect
    if {$sram_driver ne ""} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_driver] clkbuf_sram_$sram_index]
      set buffer_net [odb::dbNet_create $block clkbuf_sram_${sram_index}_out]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm X] connect $buffer_net
      $clock_term connect $buffer_net
      lassign [$best_driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr sram_index
    } else {
      $clock_term connect $best
    }
    remove_dead_clock_buffer $old
  }
  lappend moved $inst $capture
}
if {$sram_index > 0} {
  detailed_placement
}

estimate_parasitics -placement
foreach {inst capture} $moved {
  set sram_arrival [arrival [get_pins "[$inst getName]/A_CLK"]]
  puts [format "early clock: %s A_CLK at %.3f ns, capture flops at %.3f ns, %.3f ns early" \
    [$inst getName] $sram_arrival $capture [expr {$capture - $sram_arrival}]]
}

# timing with the built tree
# The port budgets count from the mean register arrival, so the constraints
# are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SETUP_MARGIN)
estimate_parasitics -placement
read_shift_mode
keep_sram_hold_margin
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

global_connect
read_constraints 0.0
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew -digits 3
report_clock_arrivals 4_cts

save_stage 4_cts
