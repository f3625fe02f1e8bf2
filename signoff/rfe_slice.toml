include = "signoff/rfe_slice.limits.toml"
design = "designs/rfe_slice.json"

[files]
synth = "build/rfe_slice/synth/1_synth.v"
def = "build/rfe_slice/layout/final.def"
gds = "build/rfe_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan and the first global placement"
