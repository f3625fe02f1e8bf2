include = "signoff/rfe_expander.limits.toml"
name = "rfe_expander_padding"
design = "build/padding/rfe_expander_padding.json"

[files]
synth = "build/rfe_expander_padding/synth/1_synth.v"
def = "build/rfe_expander_padding/layout/final.def"
gds = "build/rfe_expander_padding/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfe_expander.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_expander.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/padding/src/sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan and the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_core_async_n"]
reason = "the top's reset synchronizer asserts this reset asynchronously and releases it on a clk_core edge, so it reaches the partition already synchronized; it only clears the hit_ready pin flop, so that no hit is taken once the core reset is asserted"

[[timing.port]]
name = ["hit_valid", "hit_data*", "hit_ready"]
modes = ["func"]
input_ns = [0, 0.3926]
output_ns = [0, 0.3778]

[[timing.port]]
name = ["lane_valid*", "lane_bin*", "lane_weight*", "lane_slot*", "lane_close", "stat_valid", "stat_data*"]
modes = ["func"]
output_ns = [0, 0.2222]

[[timing.port]]
name = ["lane_credit*", "stat_credit", "slot_release_valid", "slot_release_id*"]
modes = ["func"]
input_ns = [0, 0.5185]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0, 0.5926]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_ns = [0, 0.2963]
output_ns = [0, 0.4444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is declared at every level so that each partition's ports match the top's; inside the partition no logic reads it (the reset synchronizers that it bypasses are at the top)"

# The padding change is made in metal on the routed expander of the base
# layers: two spare gates are connected and six nets routed again, on M4
# and below.
[frozen]
start = "build/rfe_expander/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]
reason = "a change in metal only: every cell, fill included, keeps its master and place, the ports, pins, outline and clock tree stay as they are, and the patch's wires stay on M4 and below, so the masks of M5, M6, V4 and V5 are the base layers' own"
