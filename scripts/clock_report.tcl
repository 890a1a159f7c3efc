set corner $::env(CORNER)
set insertion_limit $::env(INSERTION_LIMIT)
set spread_limit $::env(PORT_SPREAD_LIMIT)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(STDCELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# parasitics of the routed wires at the corner's RC, as sign-off extracts them
set spef $::env(WORK_DIR)/[file rootname [file tail $::env(LAYOUT_DEF)]]_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
source flow/reports.tcl

set failures {}
proc check {condition message} {
  set passed [uplevel 1 [list expr $condition]]
  puts "[expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    lappend ::failures $message
  }
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# a built tree: no register hangs on the clock port's own net, and it keeps the fanout limit
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set port_loads [llength [$port_net getITerms]]
set port_registers [llength [lmap term [$port_net getITerms] { expr {[is_flop [$term getInst]] ? 1 : [continue]} }]]
set registers [all_registers -clock core_clk -clock_pins]
check {[llength $registers] > 0 && $port_registers == 0 && $port_loads <= 8} \
  "core_clk has a buffered tree ($port_loads loads on the port net, $port_registers of them registers)"

# insertion delay: the latest arrival over all sinks, SRAM clock pins too
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro == 1" *] -filter "is_clock == 1"]
set latest 0.0
set latest_pin ""
foreach pin [concat $registers $macro_pins] {
  set time [arrival $pin]
  if {$time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
}
set insertion $latest
check {$insertion > 0 && $insertion <= $insertion_limit} \
  [format "%s: core_clk insertion delay %.3f ns at %s (limit %.2f)" $corner $insertion $latest_pin $insertion_limit]

# pixel port registers
set pins [pixel_port_clock_pins]
set count [llength $pins]
check {$count > 0} "$corner: $count pixel port registers for [llength [get_ports {s_pix_* m_pix_*}]] pixel ports"
if {$count > 0} {
  set times [lmap pin $pins { arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set spread [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
  check {$spread <= $spread_limit} [format "%s: pixel port registers within %.3f ns of their mean arrival %.3f ns (limit %.2f)" \
    $corner $spread $mean $spread_limit]
}

if {[llength $failures]} {
  puts "clock report: [llength $failures] failures at the $corner corner"
  exit 1
}
puts "clock report: all passed at the $corner corner"
