// Fill check on the record order queue
bind rfe_record_order_queue rfe_order_queue_checks u_order_queue_checks (
  .clk     (clk),
  .reset_n (reset_n),
  .full    (count == COUNT_BITS'(DEPTH))
);
