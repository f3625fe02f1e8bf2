include = "signoff/rfe_expander.limits.toml"
design = "designs/rfe_expander.json"

[files]
synth = "build/rfe_expander/synth/1_synth.v"
def = "build/rfe_expander/layout/final.def"
gds = "build/rfe_expander/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfe_expander.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_expander.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan and the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_async_n"]
reason = "the asynchronously asserted core reset clears only the hit_ready pin flop"
