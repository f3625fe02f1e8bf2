// Fill check on the record order queue: counts the cycles that end with the
// queue at its depth. A run given +order_queue_full=N fails at its end when
// the queue was full in fewer than N cycles, so that a case written to fill
// the queue cannot pass without doing so. The queue's own assertions catch a
// push into a full queue.
module rfe_order_queue_checks (
  input logic clk,
  input logic reset_n,
  input logic full
);

  int required = 0;
  int full_cycles = 0;
  longint cycle = 0;
  bit was_full = 1'b0;

  initial begin
    void'($value$plusargs("order_queue_full=%d", required));
  end

  always @(posedge clk) begin
    cycle++;
  end

  // The count changes only at rising edges, so it is judged at the falling
  // edge between them. Each time the queue becomes full the run says so,
  // ahead of the testbench's verdict line.
  always @(negedge clk) begin
    if (reset_n && full) begin
      full_cycles++;
      if (!was_full && required > 0) begin
        $display("order queue check: the queue is full at cycle %0d", cycle);
      end
    end
    was_full = reset_n && full;
  end

  final begin
    if (required > 0 && full_cycles < required) begin
      $error("order queue check: the queue was full in %0d cycles, fewer than the %0d that the run asks for", full_cycles, required);
    end
  end

endmodule
