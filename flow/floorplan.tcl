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

# outline
# At RTL freeze the cells filled the target share of the core less the SRAMs
# and their halos, and the die was solved for its height to width ratio with
# the core margin. The configuration keeps that outline (OUTLINE), so a later
# netlist fills the same die; without OUTLINE the die follows the netlist.
set utilization $::env(UTILIZATION)
set aspect $::env(ASPECT_RATIO)
set halo $::env(MACRO_HALO)
set margin $::env(CORE_MARGIN)
set site_width 0.48
set row_height 3.78
set macro_keepout [expr {[llength $macros] * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
if {$::env(OUTLINE) ne ""} {
  lassign $::env(OUTLINE) die_width die_height
  set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
  set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
} else {
  set core_target [expr {$cell_area / $utilization + $macro_keepout}]
  set a $aspect
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
  set rows [expr {int(round(($aspect * $die_width - 2 * $margin) / $row_height))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die: width %.2f um, height %.2f um, area %.3f mm2, height/width %.4f" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_height / $die_width}]]
puts [format "core: %.2f x %.2f um, %.3f mm2 less %.3f mm2 for SRAMs and halos" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$macro_keepout / 1e6}]]
puts [format "starting utilization %.1f%%" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_keepout)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site CoreSite

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# lane bands and columns
# Lanes are horizontal bands, lane 0 at the north. Each band holds its TX pair
# above its RX pair, each pair two banks facing each other across a bank
# channel. The RX pair stands toward the west edge, next to the pixel output,
# and the TX pair toward the east edge, next to the framer and encoder.
set lanes $::env(LANES)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set band_height [expr {($core_top - $core_bottom) / $lanes}]
set centre_column $::env(CENTRE_COLUMN)
set side_strip [expr {($core_width - 2 * $macro_width - $centre_column) / 2.0}]
if {$side_strip < 2 * $halo + 100} {
  error [format "west and east strips of %.1f um leave no room beside the SRAM pairs" $side_strip]
}
set rx_x [expr {$core_left + $side_strip}]
set tx_x [expr {$rx_x + $macro_width + $centre_column}]
puts [format "columns: west strip %.1f um, RX pairs, centre %.1f um, TX pairs, east strip %.1f um" \
  $side_strip $centre_column $side_strip]

# bank channels and the height of a band
# The bank buses can leave a channel only along its two ends, since the banks
# above and below it block Metal1 to Metal4 and nothing upright runs over
# them, so every channel keeps the planned width. Where a band can't stack
# both pairs and their halos, the TX pair still stands higher than the RX
# pair and the two overlap in height, apart in x across the centre column.
set channel $::env(BANK_CHANNEL)
set channel_halo $::env(CHANNEL_HALO)
set pair_height [expr {2 * $macro_height + $channel}]
set stack [expr {2 * $pair_height + 4 * $halo}]
set overlap [expr {max(0.0, $stack - $band_height)}]
set channel_rows [expr {int(floor(($channel - 2 * $channel_halo) / $row_height))}]
if {$::env(MIRROR_LANES)} {
  puts [format "bands: %.2f um, mirrored; a pair with its %.1f um channel and halos needs %.2f um, leaving %.2f um" \
    $band_height $channel [expr {$pair_height + 2 * $halo}] [expr {$band_height - $pair_height - 2 * $halo}]]
} else {
  puts [format "bands: %.2f um; two pairs with %.1f um channels and their halos need %.2f um; pairs overlap by %.2f um" \
    $band_height $channel $stack $overlap]
}
puts [format "bank channels: %.2f um, %d rows between %.1f um halos" $channel $channel_rows $channel_halo]
if {$overlap > 0 && $tx_x - $rx_x - $macro_width < 2 * $halo} {
  error [format "a band of %.1f um can't hold both pairs, and they share columns" $band_height]
}
if {$pair_height + 2 * $halo > $band_height} {
  error [format "a band of %.1f um can't hold a bank pair of %.1f um" $band_height $pair_height]
}

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# bank placement
# Bank 0 sits on top in R0 with its pins at its bottom edge, bank 1 below it in
# MX with its pins at its top edge, so both face the bank channel. The top row
# of the channel ends just over one channel halo under bank 0, so that the
# halo cuts no whole row.
set placed 0
set pairs {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_lane\[(\d+)\]} $name -> lane]
      || ![regexp {.*\mu_(tx|rx)(?:_\w+)?\..*bank\[?(\d+)} $name -> direction bank]} {
    error "SRAM $name belongs to no lane buffer bank"
  }
  set band_top [expr {$core_top - $lane * $band_height}]
  set band_bottom [expr {$band_top - $band_height}]
  set clearance [expr {$channel_halo + 0.1}]
  # With mirrored lanes both pairs of a band stand side by side at its outer
  # edge, so the lane strips of lanes 0 and 1, and of lanes 2 and 3, meet.
  if {$::env(MIRROR_LANES)} {
    set upper [expr {$lane % 2 == 0}]
  } else {
    set upper [expr {$direction eq "tx"}]
  }
  if {$upper} {
    set limit [expr {$band_top - $halo - $macro_height - $clearance}]
    set row_edge [expr {$core_bottom + floor(($limit - $core_bottom) / $row_height) * $row_height}]
  } else {
    set limit [expr {$band_bottom + $halo + $macro_height + $channel - $clearance}]
    set row_edge [expr {$core_bottom + ceil(($limit - $core_bottom) / $row_height) * $row_height}]
  }
  set channel_top [expr {$row_edge + $clearance}]
  if {$bank == 0} {
    set y $channel_top
    set orientation R0
  } else {
    set y [expr {$channel_top - $channel - $macro_height}]
    set orientation MX
  }
  set x [expr {$direction eq "rx" ? $rx_x : $tx_x}]
  set x [snap $x $core_left $site_width]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact -location [list $x $y]
  $inst setPlacementStatus FIRM
  dict set pairs "$lane $direction" [list $x [expr {$channel_top - $channel - $macro_height}] \
    [expr {$channel_top + $macro_height}]]
  incr placed
}
puts "placed $placed SRAMs"

# halos and keep-outs
# Rows stop a full halo from the banks' outer edges and sides, and a small
# halo from their pin edges, so that the capture flops sit at the pins. The
# legalizer treats a density-limited blockage as a full one, so the channels
# carry no blockage.
cut_rows -halo_width_x $halo -halo_width_y $channel_halo
dict for {key box} $pairs {
  lassign $box x bottom top
  set left [expr {$x - $halo}]
  set right [expr {$x + $macro_width + $halo}]
  create_blockage -region [list $left $top $right [expr {$top + $halo}]]
  create_blockage -region [list $left [expr {$bottom - $halo}] $right $bottom]
}

# pins by interface
# Each lane's pixel pins lie on the west edge and its SerDes pins on the east
# edge, the TX pins in the upper half of its band beside the TX pair and the RX
# pins in the lower half. Bits of a per-lane bus are split by lane from the bus
# width.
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
      set half [expr {[string match s_pix_* $base] || [string match ser_tx_* $base] ? "tx" : "rx"}]
      dict lappend lane_pins "$edge $lane $half" $name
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
  lassign $key edge lane half
  set upper [expr {$half eq "tx"}]
  if {$::env(MIRROR_LANES) && $lane % 2} {
    set upper [expr {!$upper}]
  }
  set top [expr {$core_top - $lane * $band_height - ($upper ? 0 : $band_height / 2.0)}]
  set bottom [expr {$top - $band_height / 2.0}]
  set_io_pin_constraint -pin_names $names -region $edge:[expr {$bottom + $pin_margin}]-[expr {$top - $pin_margin}]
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
