# Hopkinsia-RFE top level, limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                  # twice the top logic's planned 24,000 cells

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.7407          # FIFO pointers and asynchronous inputs: one clk_core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.0223]

[[timing.clock]]
name = "clk_score"
modes = ["func"]
period_ns = 0.909              # 1.1 GHz
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift, 200 MHz
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["feat_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeregfile_128x64 = 0.8    # feature FIFO SRAMs

[[goal]]
figure = "bench_hits_per_kcycle"     # FIGURE hits_per_kcycle from the sustained workload run
min = 850

[[goal]]
figure = "die_area_um2"              # outline near 1.6:1 from the partitions at 62% and 64%: 339.01 x 211.68 um
max = 71763.0

[[goal]]
figure = "power_mw"                  # whole block on the workload at the typical corner; release 1.0 drew 297.9 mW
max = 230.0
