# scan shift mode
# In shift the three clock pins are one scan clock, so every path between the
# trees and every step of a chain has a hold check that the functional mode
# leaves out. The mode is timed beside the functional one once the trees are
# built, so that hold repair covers both. Its port budgets count from the
# mean arrival of its clock, so its scenes exist before its constraints.
proc read_shift_mode {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty [list $::env(STDCELL_SLOW_LIB) $::env(SRAM_SLOW_LIB)]
  define_scene shift_fast -mode shift -liberty [list $::env(STDCELL_FAST_LIB) $::env(SRAM_FAST_LIB)]
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func
}

# hold margin into the SRAMs
# Hold at the SRAM input pins reads worse at sign-off than on the flow's
# wires, so their clock pins carry more hold uncertainty than the constraints
# in both modes while the flow repairs.
proc keep_sram_hold_margin {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins "[$inst getName]/A_CLK"]
    }
  }
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(SRAM_HOLD_MARGIN)}] $pins
  }
}
