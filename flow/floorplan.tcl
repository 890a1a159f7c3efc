source flow/setup.tcl
source flow/scan.tcl

read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $::env(SETUP_MARGIN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area
set cell_area 0.0
set logic_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
    incr logic_cells
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set area_report [open $build_dir/reports/2_floorplan_area.txt w]
puts $area_report [format "cells without buffers and ties %d, standard-cell area %.1f um2" $logic_cells $cell_area]
close $area_report
puts [format "netlist: %d cells without buffers and ties, standard-cell area %.0f um2, %d SRAMs" \
  $logic_cells $cell_area [llength $macros]]

# outline from the utilization target
# The cells fill the target share of the core less the SRAMs and their halos;
# the die is then solved for its height to width ratio with the core margin.
set utilization $::env(UTILIZATION)
set aspect $::env(ASPECT_RATIO)
set halo $::env(MACRO_HALO)
set margin $::env(CORE_MARGIN)
set site_width 0.48
set row_height 3.78
set macro_keepout [expr {[llength $macros] * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set core_target [expr {$cell_area / $utilization + $macro_keepout}]
set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set rows [expr {int(round(($aspect * $die_width - 2 * $margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die: width %.2f um, height %.2f um, area %.3f mm2, height/width %.4f" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_height / $die_width}]]
puts [format "core: %.2f x %.2f um, %.3f mm2 less %.3f mm2 for SRAMs and halos" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$macro_keepout / 1e6}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site CoreSite

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# lane bands and columns
# Lanes are horizontal bands, lane 0 at the north. Each band holds the RX pair in
# the west half and the TX pair in the east half, each pair two banks facing
# each other across the bank channel. Lanes 0 and 1 (and 2 and 3) are mirrored
# so that their lane strips lie side by side.
set lanes $::env(LANES)
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set band_height [expr {$core_height / $lanes}]
set channel $::env(BANK_CHANNEL)
set centre_column $::env(CENTRE_COLUMN)
set edge_gap $::env(PAIR_EDGE_GAP)
set side_strip [expr {($core_width - 2 * $macro_width - $centre_column) / 2.0}]
if {$side_strip < 2 * $halo + 100} {
  error [format "west and east strips of %.1f um leave no room beside the SRAM pairs" $side_strip]
}
set pair_height [expr {2 * $macro_height + $channel}]
if {$pair_height + $edge_gap + 2 * $halo + 100 > $band_height} {
  error [format "a lane band of %.1f um can't hold a bank pair of %.1f um and its lane strip" $band_height $pair_height]
}
set rx_x [expr {$core_left + $side_strip}]
set tx_x [expr {$rx_x + $macro_width + $centre_column}]
puts [format "columns: west strip %.1f um, centre %.1f um, east strip %.1f um, bands %.1f um" \
  $side_strip $centre_column $side_strip $band_height]

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# bank placement
# Bank 0 sits on top in R0 with its pins at its bottom edge, bank 1 below it in
# MX with its pins at its top edge, so both face the bank channel.
set placed 0
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_lane\[(\d+)\]} $name -> lane]
      || ![regexp {.*\mu_(tx|rx)(?:_\w+)?\..*bank\[?(\d+)} $name -> direction bank]} {
    error "SRAM $name belongs to no lane buffer bank"
  }
  set band_top [expr {$core_top - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  if {$lane % 2 == 0} {
    set pair_bottom [expr {$band_top - $edge_gap - $pair_height}]
  } else {
    set pair_bottom [expr {$band_bottom + $edge_gap}]
  }
  if {$bank == 0} {
    set y [expr {$pair_bottom + $macro_height + $channel}]
    set orientation R0
  } else {
    set y $pair_bottom
    set orientation MX
  }
  set x [expr {$direction eq "rx" ? $rx_x : $tx_x}]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [snap $x $core_left $site_width] [snap $y $core_bottom $row_height]]
  $inst setPlacementStatus FIRM
  incr placed
}
puts "placed $placed SRAMs"

# halos and keep-outs
# The gaps between a pair and the core edge or the next lane's pair carry
# wires only. The bank channels stay open for the capture flops and bank
# select, since the legalizer treats a density-limited blockage as a full one.
cut_rows -halo_width_x $halo -halo_width_y $halo
for {set lane 0} {$lane < $lanes} {incr lane} {
  set band_top [expr {$core_top - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  if {$lane % 2 == 0} {
    set gap [list $band_top [expr {$band_top - $edge_gap}]]
  } else {
    set gap [list [expr {$band_bottom + $edge_gap}] $band_bottom]
  }
  foreach x [list $rx_x $tx_x] {
    create_blockage -region [list [expr {$x - $halo}] [lindex $gap 1] \
      [expr {$x + $macro_width + $halo}] [lindex $gap 0]]
  }
}

# pins by interface
# Each lane's pixel pins lie on the west edge and its SerDes pins on the east
# edge, within the height of its band. Bits of a per-lane bus are split by lane
# from the bus width.
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index]} {
    dict incr widths $base
  }
}
set lane_pins {}
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set base $name
    set index 0
  }
  switch -glob $base {
    s_pix_* - m_pix_* - ser_* {
      set lane [expr {$index * $lanes / [dict get $widths $base]}]
      set edge [expr {[string match ser_* $base] ? "right" : "left"}]
      dict lappend lane_pins "$edge $lane" $name
    }
    scan_* - test_mode {
      lappend south_pins $name
    }
    link_clk - core_clk {
    }
    default {
      lappend north_pins $name
    }
  }
}
set pin_margin 20.0
dict for {key names} $lane_pins {
  lassign $key edge lane
  set top [expr {$margin + $core_height - $lane * $band_height - $pin_margin}]
  set bottom [expr {$top - $band_height + 2 * $pin_margin}]
  set_io_pin_constraint -pin_names $names -region $edge:$bottom-$top
}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$middle - 400}]-[expr {$middle + 400}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 400}]-[expr {$middle + 400}]

# clocks at the middle of their edges
place_pin -pin_name core_clk -layer Metal2 -location [list [snap $middle 0 0.48] $die_height] -force_to_die_boundary
place_pin -pin_name link_clk -layer Metal3 -location [list $die_width [snap [expr {$die_height / 2.0}] 0 0.42]] -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

swap_scan_flops

source flow/pdn.tcl

save_stage 2_floorplan
