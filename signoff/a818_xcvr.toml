include = "signoff/a818_xcvr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/a818_xcvr/1_synth.v"
def = "build/a818_xcvr/6_final.def"
gds = "build/a818_xcvr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/a818_xcvr.func.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/a818_xcvr.shift.sdc"]

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"
