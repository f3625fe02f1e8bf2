// Bank checks in every bank of every slice
bind rfe_bank rfe_bank_checks #(
  .QUEUE_ENTRIES (QUEUE_ENTRIES)
) u_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .scan_en            (scan_en),
  .gated_clk          (gated_clk),
  .op_valid           (op_valid),
  .queue_push         (queue_push),
  .queue_count        (queue_count),
  .queue_read_pointer (u_queue.read_pointer),
  .queue_entries      (u_queue.entries),
  .r_valid            (r_valid),
  .r_read             (r_read),
  .r_marker           (r_marker),
  .r_clear            (r_clear),
  .r_row              (r_row),
  .d_valid            (d_valid),
  .d_write            (d_write),
  .d_clear            (d_clear),
  .d_row              (d_row),
  .w_write            (w_write),
  .w_marker           (w_marker),
  .w_row              (w_row),
  .readout_valid      (readout_valid),
  .ram_read_clk       (u_ram.u_ram.rclk),
  .ram_read_enable    (u_ram.u_ram.ren_in),
  .ram_write_clk      (u_ram.u_ram.wclk),
  .ram_write_enable   (u_ram.u_ram.wen_in),
  .drain_valid        (rfe_slice.drain_valid),
  .drain_slot         (rfe_slice.drain_slot)
);
