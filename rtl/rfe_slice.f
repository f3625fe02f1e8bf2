rtl/common/rfe_pkg.sv
rtl/common/rfe_bank_ram.sv
rtl/common/rfe_clock_gate.sv
rtl/slice/rfe_bank.sv
rtl/slice/rfe_bank_arbiter.sv
rtl/slice/rfe_bin_map.sv
rtl/slice/rfe_conflict_queue.sv
rtl/slice/rfe_drain_tracker.sv
rtl/slice/rfe_lane_input.sv
rtl/slice/rfe_slice.sv
