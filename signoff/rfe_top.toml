include = "signoff/rfe_top.limits.toml"
design = "designs/rfe_top.json"

[files]
synth = "build/rfe_top/synth/1_synth.v"
def = "build/rfe_top/layout/final.def"
gds = "build/rfe_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "rfe_expander"
lef = "build/rfe_expander/layout/rfe_expander.lef"
gds = "build/rfe_expander/layout/final.gds"
lib = { slow = "build/rfe_expander/layout/rfe_expander_slow.lib", fast = "build/rfe_expander/layout/rfe_expander_fast.lib", typical = "build/rfe_expander/layout/rfe_expander_typical.lib" }

[[macro]]
name = "rfe_slice"
lef = "build/rfe_slice/layout/rfe_slice.lef"
gds = "build/rfe_slice/layout/final.gds"
lib = { slow = "build/rfe_slice/layout/rfe_slice_slow.lib", fast = "build/rfe_slice/layout/rfe_slice_fast.lib", typical = "build/rfe_slice/layout/rfe_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan and the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_score_n"]
modes = ["func"]
reason = "outside reset pins, each through its own synchronizer"
