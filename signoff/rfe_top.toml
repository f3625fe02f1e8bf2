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

# The project's flat timing must fail when a partition's clock root is weak.
[[fault]]
name = "flat_weak_slice_clock_root"
build = "sed -i 's/BUFx12f_ASAP7_75t_L clkbuf_0_clk_core /BUFx2_ASAP7_75t_R clkbuf_0_clk_core /' build/rfe_slice/layout/final.v"
command = "make flat-func-slow"
says = "MISS flat-timing/skew/clk_core"
needs = ["build/rfe_top/layout/final.v", "build/rfe_top/layout/final.spef", "build/rfe_slice/layout/final.v", "build/rfe_slice/layout/final.spef", "build/rfe_expander/layout/final.v", "build/rfe_expander/layout/final.spef"]

# The interface ECO's budgets in flat timing must fail on a slow hit_ready wire.
[[fault]]
name = "eco_budget_slow_hit_ready"
build = "sed -i '/^\\*P hit_ready O$/,/^\\*END/s/^\\([0-9]* [^ ]* [^ ]*\\) [0-9.e+-]*$/\\1 50000/' build/rfe_top/layout/final.spef"
command = "make flat-func-slow"
says = "MISS eco-budget/hit_ready"
needs = ["build/rfe_top/layout/final.v", "build/rfe_top/layout/final.spef", "build/rfe_slice/layout/final.v", "build/rfe_slice/layout/final.spef", "build/rfe_expander/layout/final.v", "build/rfe_expander/layout/final.spef"]

# The floorplan check must fail when a slice leaves its channel.
[[fault]]
name = "slice_channel_too_wide"
build = "perl -pi -e 's/(- u_slice3 rfe_slice \\+ FIXED \\( )(\\d+)/$1.($2+8000)/e' build/rfe_top/layout/4_place.def"
command = "make top-check-now"
says = "between slice columns channel"
needs = ["build/rfe_top/layout/4_place.def"]

# The four-state reset simulation must fail when feat_valid loses its reset.
[[fault]]
name = "feat_valid_without_reset"
build = "sed -i 's/feat_valid <= 1.b0;/feat_valid <= feat_valid;/g' rtl/top/rfe_feature_output.sv"
command = "make xcheck"
says = "feat_valid is x while rst_score_n is asserted"

# The keep-out wire check must fail on a via moved into the keep-out.
[[fault]]
name = "via_in_keepout"
build = "sed -i '0,/NEW M3 ( [0-9]* [0-9]* ) VIA34/s//NEW M3 ( 110000 100000 ) VIA34/' build/rfe_top/layout/final.def"
command = "make keepout-wires"
says = "in the keep-out"
needs = ["build/rfe_top/layout/final.def"]

# The IR sum must fail once the top's and a partition's drops pass 3%.
[[fault]]
name = "ir_sum_over"
build = "sed -i 's/\"0.9 %/\"1.2 %/' tests/cases/ir_sum/top.json"
command = "python3 flow/checks/ir_sum.py tests/cases/ir_sum/top.json tests/cases/ir_sum/slice.json"
says = "MISS ir-sum/VDD"

# The gate checks must catch top mutant 94: the FIFO write data gate held open.
# The copy goes to build/faults/NAME, as for the slice's bank check faults.
[[fault]]
name = "fifo_beat_gate_held_open"
build = '''mkdir -p build/faults/fifo_beat_gate_held_open && cp rtl/top/rfe_fifo_write.sv build/faults/fifo_beat_gate_held_open/ && sed -i "s/(beat_valid || [!]reset_n)/(beat_valid || 1'b1)/" build/faults/fifo_beat_gate_held_open/rfe_fifo_write.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/fifo_beat_gate_held_open"
says = "u_beat_gate cycle"
needs = ["rtl/top/rfe_fifo_write.sv"]
