rtl/common/rfe_pkg.sv
rtl/common/rfe_sync.sv
rtl/common/rfe_reset_sync.sv
rtl/common/rfe_fifo_ram.sv
rtl/common/rfe_clock_gate.sv
rtl/top/rfe_feature_fifo.sv
rtl/top/rfe_feature_output.sv
rtl/top/rfe_fifo_read.sv
rtl/top/rfe_fifo_write.sv
rtl/top/rfe_lane_queue.sv
rtl/top/rfe_lane_register.sv
rtl/top/rfe_readout_sequencer.sv
rtl/top/rfe_record_order_queue.sv
rtl/top/rfe_reset_control.sv
rtl/top/rfe_status_buffer.sv
rtl/top/rfe_spine.sv
rtl/expander/rfe_expander.sv
rtl/slice/rfe_slice.sv
rtl/top/rfe_top.sv
