include = ["signoff/a818_xcvr4.limits.toml", "signoff/a818_xcvr4.power.toml", "signoff/a818_xcvr.common.toml",
  "signoff/a818_xcvr4.crossings.toml"]
name = "a818_xcvr4_eco"
design = "designs/a818_xcvr4.json"
patience = 4

# the ECO revision at 130 MHz: the base's routed database, repaired by make eco
[vars]
base = "build/a818_xcvr4"
layout = "build/a818_xcvr4_eco"

[files]
synth = "$base/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/a818_xcvr_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/a818_xcvr.shift.sdc"]

# the workload's activity at the revision's core_clk period
[power]
workload = "test=workload +period_ns=7.692"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# An ECO round may size, buffer and move cells of the frozen base; its RTL, floorplan, pins, macros, clock tree and
# power grid stay as they are.
[frozen]
start = "$base/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO to 130 MHz sizes, buffers and moves cells of the routed 125 MHz base and changes nothing else"

# the revision's own targets: core_clk timed at 130 MHz, and the ECO's share of the base's standard cells
[[goal]]
figure = "period_ns"
max = 7.692

[[goal]]
figure = "eco_change_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03
