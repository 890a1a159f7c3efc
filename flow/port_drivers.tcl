# drivers of the output ports' last cells
# A slow edge into a port's last cell makes the block's timing model depart
# from its netlist. Run 24's slow-corner model held outputs up to 13 ps later
# than the netlist where that edge took 0.8 to 1.5 ns, against the 10 ps that
# the hand-off allows. A buffer or inverter that drives such an edge takes the
# size 8 of its kind, so that the edge stays under PORT_DRIVER_SLEW.
proc upsize_port_drivers {limit} {
  set block [ord::get_db_block]
  set resized 0
  set left {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set last ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set last [$term getInst] }
    }
    if {$last eq "" || [$last findITerm A] eq "NULL"} continue
    set slew [get_property [get_pins "[$last getName]/A"] slew_max]
    if {$slew <= $limit} continue
    set upstream [[$last findITerm A] getNet]
    set driver ""
    foreach term [$upstream getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver ne "" && [regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size] && $size < 8} {
      replace_cell [$driver getName] sg13g2_${kind}_8
      incr resized
    } else {
      lappend left [$bterm getName]
    }
  }
  puts "port drivers: $resized resized to size 8, [llength $left] over [format %.2f $limit] ns left as they are ([join [lrange $left 0 4] {, }])"
}
