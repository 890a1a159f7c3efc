source flow/setup.tcl
source flow/reports.tcl
source flow/timing.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SETUP_MARGIN)
estimate_parasitics -placement
read_shift_mode
keep_sram_hold_margin
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# layer capacity
# Metal2 and Metal3 carry the cells' pin access and the bank buses, so the
# router plans on less of them; over the SRAMs only Metal5 is open.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt

# timing on global routes, then route again where cells moved
# Routed wires load drivers more than the estimates did, so load and slew
# keep a margin under their limits.
# Setup repair on global routes keeps a further margin for what detailed
# routing and extraction add. Hold is left to the repair after the tree and
# the one on extracted wires: global routes put the trees' arrivals up to
# 0.3 ns away from their extracted values, and hold repair here added 2,528
# buffers to run 15 where the worst hold slack was +0.001 ns.
estimate_parasitics -global_routing

# spare flop trees on global routes
# The spare flops of a band are few and far apart, so their tree's nets are
# long and go round the banks, and the tree builder balances them on
# placement estimates. On run 29's placement lane 1's spares came out 0.28 ns
# after the latest functional register at global routing. The buffers of one
# load that the tree builder put ahead of each spare tap for that balance are
# taken out, one at a time from the tap, until the spares' latest arrival
# lies within half a stage of the latest functional register's.
proc register_clock_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set output [$inst findITerm X]
      if {$output ne "NULL" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend pending [$output getNet]
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

if {$::env(SPARE_CLOCK_TRIM) eq "1"} {
  set block [ord::get_db_block]
  set functional {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match spare_* [get_full_name $cell]]} continue
    lappend functional $pin
  }
  set functional_latest [latest_arrival $functional]
  set taps [lmap inst [$block getInsts] { expr {[string match clock_tap_spare_lane* [$inst getName]] ? [$inst getName] : [continue]} }]
  foreach name $taps {
    set tap [$block findInst $name]
    set spares [register_clock_pins [[$tap findITerm X] getNet]]
    set removed 0
    while {1} {
      set spare_latest [latest_arrival $spares]
      set input [[$tap findITerm A] getNet]
      set driver ""
      foreach term [$input getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [llength [$input getITerms]] != 2 || ![string match clkbuf_* [$driver getName]]} break
      set stage [expr {[get_property [get_pins "[$driver getName]/X"] arrival_max_rise] - \
        [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]}]
      if {$spare_latest - $stage / 2.0 < $functional_latest} break
      set upstream [[$driver findITerm A] getNet]
      [$tap findITerm A] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $input
      [$tap findITerm A] connect $upstream
      estimate_parasitics -global_routing
      incr removed
    }
    puts [format "spare clock: %s, %d buffers taken out, spares latest %.3f ns, functional latest %.3f ns" \
      [$tap getName] $removed [latest_arrival $spares] $functional_latest]
  }
}

free_test_inputs
repair_design -case_ports -cap_margin 30 -slew_margin 20
if {$::env(PORT_DRIVER_SLEW) ne ""} {
  source flow/port_drivers.tcl
  estimate_parasitics -global_routing
  upsize_port_drivers $::env(PORT_DRIVER_SLEW)
}
read_constraints $::env(SETUP_MARGIN)
read_shift_mode
keep_sram_hold_margin
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
global_route -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_connect
check_antennas -report_file $build_dir/reports/5_global_route_antennas.rpt

read_constraints 0.0
estimate_parasitics -global_routing
report_stage_timing 5_global_route
report_clock_arrivals 5_global_route

save_stage 5_global_route
