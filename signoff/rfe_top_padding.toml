include = "signoff/rfe_top.limits.toml"
name = "rfe_top_padding"
design = "build/padding/rfe_top_padding.json"

[files]
synth = "build/rfe_top/synth/1_synth.v"
def = "build/rfe_top_padding/layout/final.def"
gds = "build/rfe_top_padding/layout/final.gds"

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
lef = "build/rfe_expander_padding/layout/rfe_expander.lef"
gds = "build/rfe_expander_padding/layout/final.gds"
lib = { slow = "build/rfe_expander_padding/layout/rfe_expander_slow.lib", fast = "build/rfe_expander_padding/layout/rfe_expander_fast.lib", typical = "build/rfe_expander_padding/layout/rfe_expander_typical.lib" }
report = "build/signoff/rfe_expander_padding/report.json"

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
scheme = "other"
from = ["rst_core_n", "rst_score_n"]
modes = ["func"]
reason = "outside reset pins: each is released through its own two-flop synchronizer, and also clears that synchronizer's asynchronous stage at once, whose output clears only the hit_ready and feat_valid pin flops so that no transfer completes once a reset is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_fifo.u_read.descriptor_read_gray", "u_spine.u_fifo.u_write.descriptor_write_gray"]
reason = "the FIFO's descriptor pointers cross in Gray code, one step per record, through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_reset.u_core_reset.stage2", "u_spine.u_reset.u_score_reset.stage2"]
reason = "each domain's synchronized reset crosses into the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_fifo.u_write.descriptor_status", "u_spine.u_fifo.u_write.descriptor_end"]
reason = "descriptor words are written on clk_core before the Gray write pointer that publishes them moves, and the read side uses a descriptor only once the synchronized pointer shows it"

# The base top's own layout is used unchanged, with the padding expander's
# abstract, timing views and GDS in place of the base expander's.
[frozen]
start = "build/rfe_top/layout/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the padding change is made inside the expander alone, in its metal, and keeps its abstract's pins, so this top is the base top's routed layout as it stands"
