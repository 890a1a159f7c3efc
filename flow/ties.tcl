# tie-offs by location
# Synthesis leaves one tie cell for each constant, and the placer's own repair
# builds a tree of buffers and inverters under it for the fanout limit, so the
# reset pins of the flops without reset hang on one tie-high cell. Each tie
# cell with such a tree, or with more pins than a group, gives way to new tie
# cells, one for each group of pins that lie together, of the level that the
# pins see. The tree goes. The new nets are kept from later repair, which
# would otherwise give most pins a tie cell of their own.

# Splits a list of {x y term name} along its longer side until no part holds
# more than $size pins or spans more than $span. A part that spans more is cut
# at its widest gap between pins. Any other part is cut near its middle,
# keeping every part but the last a multiple of $size.
proc tie_groups {points size span} {
  set count [llength $points]
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && $width <= $span && $height <= $span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  # sort on the long side, then the other, then the pin's name, so that the
  # groups do not depend on the order of the database
  set sorted [lsort -integer -index $index [lsort -integer -index [expr {1 - $index}] \
    [lsort -index 3 $points]]]
  if {[tcl::mathfunc::max $width $height] > $span} {
    set widest 0
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$gap > $widest} {
        set widest $gap
        set half $i
      }
    }
  } else {
    set half [expr {$size * int(ceil($count / (2.0 * $size)))}]
    if {$half >= $count} {
      set half [expr {$count - $size}]
    }
  }
  concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [tie_groups [lrange $sorted $half end] $size $span]
}

# the pins below a net through buffers and inverters, each with the constant
# that it sees; the cells passed are added to ::tie_buffers
proc tie_loads {net level} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend ::tie_buffers $inst
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $level : $level}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[tie_loads [$out getNet] $next]
        }
      }
    } else {
      lappend loads [list $term $level]
    }
  }
  return $loads
}

proc regroup_ties {group_size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_masters [list [$db findMaster sg13g2_tielo] [$db findMaster sg13g2_tiehi]]
  set tie_pins {L_LO L_HI}
  set ties [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} ? $inst : [continue]}
  }]
  # A tie net is kept from repair, so where a configuration sets TIE_SPAN its
  # wire is kept short instead. Run 28 had one across a lane's SRAM bank whose
  # byte-mask pins saw 0.968 ns of slew at the slow corner against their limit
  # of 0.595 ns.
  set span [expr {$::env(TIE_SPAN) > 0 ? $::env(TIE_SPAN) * [$block getDbUnitsPerMicron] : 1e12}]
  set removed_ties 0
  set removed_buffers 0
  set added 0
  foreach tie $ties {
    set level [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
    set out [$tie findITerm [lindex $tie_pins $level]]
    set net [$out getNet]
    if {$net eq "NULL"} continue
    set ::tie_buffers {}
    set loads [tie_loads $net $level]
    if {![llength $loads]} continue
    set points {0 {} 1 {}}
    set xs {}
    set ys {}
    foreach load $loads {
      lassign $load term value
      lassign [$term getAvgXY] found x y
      if {!$found} {
        lassign [[$term getInst] getLocation] x y
      }
      dict lappend points $value [list $x $y $term "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      lappend xs $x
      lappend ys $y
    }
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {![llength $::tie_buffers] && [llength $loads] <= $group_size && $extent <= $span} continue

    # take the old tree apart
    foreach load $loads {
      [lindex $load 0] disconnect
    }
    foreach buffer [lsort -unique $::tie_buffers] {
      foreach term [$buffer getITerms] {
        set buffer_net [$term getNet]
        if {$buffer_net eq "NULL" || [[$term getMTerm] getSigType] ni {SIGNAL}} continue
        $term disconnect
        if {$buffer_net ne $net && [llength [$buffer_net getITerms]] == 0 && [llength [$buffer_net getBTerms]] == 0} {
          odb::dbNet_destroy $buffer_net
        }
      }
      odb::dbInst_destroy $buffer
      incr removed_buffers
    }
    set base [$tie getName]
    $out disconnect
    odb::dbInst_destroy $tie
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed_ties

    # one tie cell for each group, at its centre
    set number 0
    foreach value {0 1} {
      if {![llength [dict get $points $value]]} continue
      foreach group [tie_groups [dict get $points $value] $group_size $span] {
        set name "tie_${base}_$number"
        set new [odb::dbInst_create $block [lindex $tie_masters $value] $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        [$new findITerm [lindex $tie_pins $value]] connect $new_net
        set sum_x 0
        set sum_y 0
        foreach point $group {
          lassign $point x y term
          $term connect $new_net
          incr sum_x $x
          incr sum_y $y
        }
        $new_net setDoNotTouch 1
        set count [llength $group]
        $new setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $new setPlacementStatus PLACED
        incr number
        incr added
      }
    }
  }
  puts "tie-offs: $removed_ties tie cells with $removed_buffers buffers and inverters behind them replaced by $added tie cells of at most $group_size pins"
}
