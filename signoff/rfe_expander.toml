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

# The floorplan check must fail when the synthesized area no longer fits
# the expander's utilization.
[[fault]]
name = "cell_area_over_utilization"
build = "perl -pi -e 's/(cell_area\\) )([\\d.]+)/$1.($2*1.1)/e' build/rfe_expander/layout/area.tcl"
command = "make expander-check-now"
says = "MISS: planned utilization"
needs = ["build/rfe_expander/layout/area.tcl", "build/rfe_expander/layout/4_place.def"]

# The gate checks must catch expander mutant 4: table 0's port gate with its
# test enable held at 1. The copy goes to build/faults/NAME, as for the
# slice's bank check faults.
[[fault]]
name = "table_gate_test_enable_held"
build = '''mkdir -p build/faults/table_gate_test_enable_held && cp rtl/expander/rfe_expander_table.sv build/faults/table_gate_test_enable_held/ && sed -i "0,/[.]scan_en    (scan_en),/s//.scan_en    (1'b1),/" build/faults/table_gate_test_enable_held/rfe_expander_table.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/table_gate_test_enable_held"
says = "u_table.u_table0.u_gate cycle"
needs = ["rtl/expander/rfe_expander_table.sv"]

# The credit check must catch expander mutant 16: bit 0 of the credit counter
# of queue 12 (lane 3 to slice 0) stuck at 1. The copy also drops the file's
# assertions, as the mutants check reads the RTL without them, because they
# would otherwise stop the run before the credit check sees a full queue.
[[fault]]
name = "queue_credit_bit_held"
build = '''mkdir -p build/faults/queue_credit_bit_held && cp rtl/expander/rfe_expander_credits.sv build/faults/queue_credit_bit_held/ && sed -i "s/<= next;/<= next | 3'(q == 12);/; s/<= 3'(QUEUE_DEPTH);/<= 3'(QUEUE_DEPTH) | 3'(q == 12);/; /assert property/d" build/faults/queue_credit_bit_held/rfe_expander_credits.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/queue_credit_bit_held"
says = "expander credit 12"
needs = ["rtl/expander/rfe_expander_credits.sv"]
