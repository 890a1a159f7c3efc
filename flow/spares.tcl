# Spare cells for a later metal-only change, in groups spread so that every
# point of the placement area is within SPARE_DISTANCE of one. Gate inputs are
# tied low and outputs left open. The gates and their ties are dont_touch. The flop is a scan flop on the core_clk port
# net, so that the lane taps take it into its band's tree and the chains take
# it by location; it stays free, since the tree builder can't reconnect a
# dont_touch flop.

set spare_gates {
  nand2_0 sg13g2_nand2_1 {A B}
  nand2_1 sg13g2_nand2_1 {A B}
  nor2_0 sg13g2_nor2_1 {A B}
  nor2_1 sg13g2_nor2_1 {A B}
  inv_0 sg13g2_inv_1 {A}
  inv_1 sg13g2_inv_1 {A}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  xor2 sg13g2_xor2_1 {A B}
  aoi21 sg13g2_a21oi_1 {A1 A2 B1}
}
set spare_flop sg13g2_sdfrbpq_1
set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc spare_um {value} {
  expr {double($value) / $::dbu}
}

proc keepout_at {keepouts x y} {
  foreach box $keepouts {
    lassign $box a b c d
    if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} { return 1 }
  }
  return 0
}

proc spare_sites {distance step reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [spare_um [$core xMin]]
  set y0 [spare_um [$core yMin]]
  set x1 [spare_um [$core xMax]]
  set y1 [spare_um [$core yMax]]

  # keep-outs: SRAMs with their channel halos, and the placement blockages
  # that hold their outer halos
  set halo $::env(CHANNEL_HALO)
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
      [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  # placement area: the rows, cut around the SRAMs, where no keep-out covers
  # any of their height, sampled every step um along every row; a sample
  # keeps its row, and whether a group has room beside it
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [spare_um [$box xMin]]
    set row_high [spare_um [$box xMax]]
    set bottom [expr {[spare_um [$box yMin]] + 0.1}]
    set top [expr {[spare_um [$box yMax]] - 0.1}]
    set y [expr {($bottom + $top) / 2.0}]
    for {set x [expr {$row_low + $step / 2.0}]} {$x < $row_high} {set x [expr {$x + $step}]} {
      if {[keepout_at $keepouts $x $bottom] || [keepout_at $keepouts $x $top]} continue
      set room [expr {$x - $reach >= $row_low && $x + $reach <= $row_high}]
      foreach dx [list -$reach $reach] {
        foreach dy [list $bottom $top] {
          if {[keepout_at $keepouts [expr {$x + $dx}] $dy]} { set room 0 }
        }
      }
      lappend samples [list $x $y $row $room]
    }
  }
  if {![llength $samples]} {
    error "spares: the placement area has no free sample"
  }

  # Each group goes to the sample farthest from every group so far, or to the
  # nearest one with room for it, until all are within distance. A square
  # lattice with groups added where it left gaps took 30 more groups, since
  # the strips between the SRAMs need their own.
  set sites {}
  set nearest [lrepeat [llength $samples] 1e9]
  while 1 {
    set worst_distance [tcl::mathfunc::max {*}$nearest]
    if {$worst_distance <= $distance} break
    set worst [lindex $samples [lsearch -exact -real $nearest $worst_distance]]
    if {![lindex $worst 3]} {
      lassign $worst wx wy
      set closest 1e9
      foreach sample $samples {
        if {![lindex $sample 3]} continue
        lassign $sample sx sy
        set d [expr {hypot($sx - $wx, $sy - $wy)}]
        if {$d < $closest} { set closest $d; set worst $sample }
      }
    }
    lappend sites [lrange $worst 0 2]
    lassign $worst gx gy
    set index 0
    foreach sample $samples {
      lassign $sample sx sy
      lset nearest $index [expr {min([lindex $nearest $index], hypot($gx - $sx, $gy - $sy))}]
      incr index
    }
  }
  puts [format "spares: %d groups, every sample of the placement area within %.1f um of one" [llength $sites] $worst_distance]
  return $sites
}

# lane band of a point: bands are quarters of the core, lane 0 at the north
proc spare_lane {y} {
  set core [[ord::get_db_block] getCoreArea]
  set top [spare_um [$core yMax]]
  set height [expr {$top - [spare_um [$core yMin]]}]
  set band [expr {int(floor(($top - $y) / ($height / $::env(LANES))))}]
  expr {min(max($band, 0), $::env(LANES) - 1)}
}

proc add_spare_group {index x y row} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lane [spare_lane $y]
  set prefix [format "spare_lane%d_%03d" $lane $index]
  set cells {}
  set untouched {}

  # tied inputs, at most TIE_GROUP_SIZE pins a tie cell
  set low_pins {}
  foreach {kind master pins} $::spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    lappend cells $inst
    lappend untouched $inst
    foreach pin $pins { lappend low_pins [$inst findITerm $pin] }
  }
  set flop [odb::dbInst_create $block [$db findMaster $::spare_flop] ${prefix}_flop]
  lappend cells $flop
  lappend low_pins [$flop findITerm D]

  set tie_count 0
  for {set first 0} {$first < [llength $low_pins]} {incr first $::env(TIE_GROUP_SIZE)} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tie_low$tie_count]
    set net [odb::dbNet_create $block ${prefix}_low$tie_count]
    [$tie findITerm L_LO] connect $net
    foreach term [lrange $low_pins $first [expr {$first + $::env(TIE_GROUP_SIZE) - 1}]] {
      $term connect $net
    }
    lappend cells $tie
    lappend untouched $tie
    incr tie_count
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tie_high]
  set net [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm L_HI] connect $net
  [$flop findITerm RESET_B] connect $net
  lappend cells $tie

  # clock and scan enable of the flop
  [$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
  [$flop findITerm SCE] connect [[$block findBTerm scan_en] getNet]

  # The group stands side by side in its row, FIRM, so that legalizing moves
  # the cells around it and not the group out of a narrow strip.
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  set left [expr {max([$box xMin], min([$box xMax] - $width, round($x * $::dbu) - $width / 2))}]
  set left [expr {[$box xMin] + ($left - [$box xMin]) / $site_width * $site_width}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $left [$box yMin]
    $cell setPlacementStatus FIRM
    incr left [[$cell getMaster] getWidth]
  }
  foreach cell $untouched {
    $cell setDoNotTouch 1
  }
  return [llength $cells]
}

set spare_cells 0
set index 0
foreach site [spare_sites $::env(SPARE_DISTANCE) 10.0 30.0] {
  incr spare_cells [add_spare_group $index {*}$site]
  incr index
}
puts "spares: $spare_cells cells in $index groups"
