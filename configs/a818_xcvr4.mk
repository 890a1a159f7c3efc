# The four-lane block: a818_xcvr4, which holds a818_xcvr with LANES = 4.
LANES := 4
SYNTH_PARAMETERS :=
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# Clocks, modes, port names and budgets are those of the three-lane block.
CONSTRAINTS := a818_xcvr

# the transceiver stands in the four-lane top as u_xcvr
HIER_PREFIX := u_xcvr.

# die width and height in um, fixed at the first four-lane synthesis
OUTLINE := 2346.08 3051.56

# Adjacent lane bands are mirrored. Both pairs of a band stand side by side,
# at the north edge of lanes 0 and 2 and the south edge of lanes 1 and 3.
MIRROR_LANES := 1

# lane taps and root gate branches placed ahead of the core_clk tree
CLOCK_SPINE_SCRIPT := flow/clock_spine.tcl
CLOCK_SPINE_CELL := sg13g2_buf_16

# spare cells for a later metal-only change, about 1% of the cells
SPARE_SCRIPT := flow/spares.tcl

# Tie cells hold pins within 100 um of each other, since tie nets are kept
# from repair and run 28's longest crossed an SRAM bank.
TIE_SPAN := 100

# every scan chain begins on core_clk flops, the clock of the scan ports'
# functional budget
SCAN_FIRST_CLOCK := core_clk

# Extraction on routed wires takes the technology LEF's via resistances, as
# sign-off's does. The four-lane core_clk trunk is long enough for the
# difference to hide hold misses at the fast corner (run 23).
EXTRACT_LEF_VIAS := 1

# The pixel and register ports cross up to half the die to their pins, and the
# slow edges into their last cells took the timing model 13 ps from the
# netlist (run 24).
PORT_DRIVER_SLEW := 0.4

# SRAM clock pins about 1.0 ns ahead of their capture flops, each behind a
# buffer of its own. A_DIN and A_BM hold 1.05 ns after A_CLK at the slow
# corner, and at 0.5 ns they took 964 hold chains on run 29's placement.
SRAM_CLOCK_EARLY := 1.0
SRAM_CLOCK_DRIVER := sg13g2_buf_8

# spare flop taps brought forward on global routes to the latest functional
# register (run 29: lane 1 spares latest, 3.22 ns at global routing)
SPARE_CLOCK_TRIM := 1
