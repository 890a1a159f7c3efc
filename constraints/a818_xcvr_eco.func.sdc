# functional mode of the 130 MHz revision
set ::CORE_PERIOD 7.692
source constraints/a818_xcvr.func.sdc

# The specification's limits hold core_clk's setup uncertainty at no less than 0.24 ns, 3% of the base's period and
# more than 3% of 7.692 ns, so the revision keeps 0.24 ns.
set_clock_uncertainty -setup [expr {0.24 + $::SETUP_MARGIN}] [get_clocks core_clk]
