# via resistances of the technology LEF for extraction on routed wires
# The platform's RC settings, read with every constraint file, give each cut
# layer a tenth of the technology LEF's resistance per cut, and extraction from
# the database takes that value. On the four-lane core_clk trunk it took 35% of
# a net's resistance away, and the fast corner's hold slack read 0.13 ns better
# than sign-off's, which extracts from the DEF with the LEF's values (run 23).
proc lef_via_resistances {} {
  set resistances {}
  set layer ""
  set cut 0
  set lef [open $::env(TECH_LEF)]
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          dict set resistances $layer [lindex $words 1]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $lef
  return $resistances
}

proc restore_via_resistances {} {
  if {!$::env(EXTRACT_LEF_VIAS)} return
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} [lef_via_resistances] {
    if {[$tech findLayer $layer] eq "NULL"} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}
