proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flop swap
# Each flop is rebuilt as its scan twin under the same name, with the same
# connections and scan enable on SCE. SCD stays open until the chains are
# stitched after placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> q size]} continue
    set scan_master [$db findMaster sg13g2_sdfrbp${q}_$size]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# tie-offs and buffers left without loads
proc remove_dead_driver {net} {
  if {$net eq "NULL" || $net eq ""} return
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    if {![regexp {^sg13g2_(tie|buf)} [[$driver getMaster] getName]]} return
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set input [$driver findITerm A]
    set upstream ""
    if {$input ne "NULL" && $input ne ""} {
      set upstream [$input getNet]
    }
    odb::dbInst_destroy $driver
    remove_dead_driver $upstream
  }
}

# clock domain of a register, traced back through buffers and clock gates to a port
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && $input ne "" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# A lockup latch reads the last flop of a domain, so that flop must not be a
# synchronizer's first stage: swap it with an earlier flop of its domain.
proc keep_synchronizers_off_lockups {ordered} {
  set total [llength $ordered]
  for {set i 0} {$i < $total - 1} {incr i} {
    lassign [lindex $ordered $i] domain inst
    if {$domain eq [lindex $ordered [expr {$i + 1}] 0]} continue
    if {![regexp {stage1} [$inst getName]]} continue
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $ordered $j] other_domain other_inst
      if {$other_domain ne $domain} break
      if {[regexp {stage1} [$other_inst getName]]} continue
      set swapped [lindex $ordered $j]
      lset ordered $j [lindex $ordered $i]
      lset ordered $i $swapped
      break
    }
  }
  return $ordered
}

# scan chain stitching by location
# Flops are ordered by clock domain, then along rows of the placement in
# alternating directions, and cut into chains that differ by one flop at most.
# A lockup latch on the launching clock joins two domains within a chain, and
# no chain ends on the first stage of a synchronizer.
proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_pitch [expr {50 * $dbu}]

  set chain_count 0
  while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  if {$chain_count == 0} {
    error "scan: the design has no scan_in ports"
  }

  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $domain $row $along $inst]
  }
  set ordered [lmap item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    list [lindex $item 0] [lindex $item 3]
  }]
  set total [llength $ordered]

  set ordered [keep_synchronizers_off_lockups $ordered]

  # Where a configuration names SCAN_FIRST_CLOCK, every chain begins with its
  # share of that clock's flops and goes on with its share of the others. A
  # chain that began on another clock's flops put its scan input on a crossing
  # bound, which counts the port delay from the tree's mean arrival: run 28's
  # scan_in[14] had 0.18 ns left there, 3.4 mm from its first flop.
  set first_clock $::env(SCAN_FIRST_CLOCK)
  set leading [lmap item $ordered { expr {[lindex $item 0] eq $first_clock ? $item : [continue]} }]
  set trailing [lmap item $ordered { expr {[lindex $item 0] ne $first_clock ? $item : [continue]} }]
  set lead_start 0
  set trail_start 0

  set lockup_master [$db findMaster sg13g2_dllrq_1]
  set tie_master [$db findMaster sg13g2_tiehi]
  set gate_master [$db findMaster sg13g2_and2_1]
  set buffer_master [$db findMaster sg13g2_buf_2]
  set test_mode_net [port_net $block test_mode]
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    if {$first_clock eq ""} {
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
    } else {
      set lead_length [expr {[llength $leading] / $chain_count + ($chain < [llength $leading] % $chain_count ? 1 : 0)}]
      set trail_length [expr {$length - $lead_length}]
      set members [concat [lrange $leading $lead_start [expr {$lead_start + $lead_length - 1}]] \
        [lrange $trailing $trail_start [expr {$trail_start + $trail_length - 1}]]]
      incr lead_start $lead_length
      incr trail_start $trail_length
      set members [keep_synchronizers_off_lockups $members]
    }
    incr start $length

    # A synchronizer's first stage at the end of the chain swaps places with an
    # earlier flop of its domain, so that the order of domains stays as it is.
    set last [expr {[llength $members] - 1}]
    if {[regexp {stage1} [[lindex $members $last 1] getName]]} {
      for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
        if {[lindex $members $j 0] ne [lindex $members $last 0]} break
        if {![regexp {stage1} [[lindex $members $j 1] getName]]} {
          set moved [lindex $members $j]
          lset members $j [lindex $members $last]
          lset members $last $moved
          break
        }
      }
    }

    set previous_net [port_net $block "scan_in\[$chain\]"]
    set previous_domain ""
    set previous_inst ""
    foreach member $members {
      lassign $member domain inst
      if {$previous_inst ne "" && $domain ne $previous_domain} {
        set name "scan_lockup_$chain\_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_b"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [output_net $block $latch Q]
        lassign [$previous_inst getLocation] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        incr lockups
      }
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [output_net $block $inst Q]
      set previous_domain $domain
      set previous_inst $inst
    }

    # The scan output leaves its tie-off for the last flop, through an AND with
    # test_mode, so that it stays 0 in functional use as the interface requires.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $port_net
    $bterm connect $port_net
    lassign [$previous_inst getLocation] x y
    foreach cell [list $gate $buffer] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    remove_dead_driver $old_net
    puts "scan: chain $chain has [llength $members] flops"
  }
  puts "scan: $total flops on $chain_count chains, $lockups lockup latches"
}
