// Gate checks on the top's register gates and the table and FIFO SRAM port gates
//
// Scan shift is taken from the top's pin rather than from the scan_en that
// reaches each gate, so that a fault on one gate's test enable is judged
// rather than taken for scan shift.
bind rfe_clock_gate rfe_gate_census u_census ();

// FIFO write data registers, loaded with each beat
bind rfe_fifo_write rfe_gate_checks #(
  .GATE ("u_beat_gate")
) u_beat_checks (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (beat_valid),
  .gated_clk (beat_clk)
);

// lane queue storage, loaded on a push
bind rfe_lane_queue rfe_gate_checks #(
  .GATE ("u_entries_gate")
) u_entries_checks (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (push),
  .gated_clk (entries_clk)
);

// status buffer entries, each loaded when a record arrives for it
bind rfe_status_buffer rfe_gate_checks #(
  .GATE ("gen_entry[0].u_gate")
) u_entry0_checks (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (valid_q && write_pointer == 2'd0),
  .gated_clk (entry_clk[0])
);

bind rfe_status_buffer rfe_gate_checks #(
  .GATE ("gen_entry[1].u_gate")
) u_entry1_checks (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (valid_q && write_pointer == 2'd1),
  .gated_clk (entry_clk[1])
);

bind rfe_status_buffer rfe_gate_checks #(
  .GATE ("gen_entry[2].u_gate")
) u_entry2_checks (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (valid_q && write_pointer == 2'd2),
  .gated_clk (entry_clk[2])
);

bind rfe_status_buffer rfe_gate_checks #(
  .GATE ("gen_entry[3].u_gate")
) u_entry3_checks (
  .clk       (clk),
  .rst_n     (reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (valid_q && write_pointer == 2'd3),
  .gated_clk (entry_clk[3])
);

// SRAM port gates, judged on the macro's own enables
bind rfe_table_ram rfe_gate_checks #(
  .GATE ("u_gate")
) u_port_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (rfe_top.scan_en),
  .used      (u_macro.ce_in),
  .gated_clk (u_macro.clk)
);

bind rfe_fifo_ram rfe_gate_checks #(
  .GATE ("u_write_gate")
) u_write_port_checks (
  .clk       (write_clk),
  .rst_n     (write_reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (u_macro.wen_in),
  .gated_clk (u_macro.wclk)
);

bind rfe_fifo_ram rfe_gate_checks #(
  .GATE ("u_read_gate")
) u_read_port_checks (
  .clk       (read_clk),
  .rst_n     (read_reset_n),
  .scan_en   (rfe_top.scan_en),
  .used      (u_macro.ren_in),
  .gated_clk (u_macro.rclk)
);
