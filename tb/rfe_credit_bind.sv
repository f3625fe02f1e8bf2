// Credit checks on the 32 spine lane queues
bind rfe_lane_queue rfe_credit_checks u_credit_checks (
  .clk     (clk),
  .reset_n (reset_n),
  .write   (write),
  .count   (count)
);
