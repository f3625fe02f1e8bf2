// Credit counters of the 32 spine queues
//
// One counter per queue (index lane * 4 + slice) starts at the queue depth.
// A queue has a credit when its counter is nonzero or a credit arrives in the
// same cycle, which keeps the credit loop at four registers. The nonzero flags
// are registered so that the issue test reads no counter.
module rfe_expander_credits
  import rfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic [NUM_LANES*NUM_SLICES-1:0]     lane_credit,
  input  logic [NUM_LANES*NUM_SLICES-1:0]     spend,
  output logic [NUM_LANES*NUM_SLICES-1:0]     available
);

  localparam int QUEUES = NUM_LANES * NUM_SLICES;

  logic [QUEUES-1:0] credit_pin;
  logic [QUEUES-1:0][2:0] count;
  logic [QUEUES-1:0] nonzero;

  // credit pin register
  always_ff @(posedge clk) begin
    credit_pin <= lane_credit;
  end

  assign available = nonzero | credit_pin;

  // counters
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [2:0] next;

      next = count[q] + {2'd0, credit_pin[q]} - {2'd0, spend[q]};
      if (!reset_n) begin
        count[q] <= 3'(QUEUE_DEPTH);
        nonzero[q] <= 1'b1;
      end else begin
        count[q] <= next;
        nonzero[q] <= (next != 3'd0);
      end
    end
  end

  // rules
  for (genvar q = 0; q < QUEUES; q++) begin : g_rules
    assert property (@(posedge clk) disable iff (!reset_n) count[q] <= 3'(QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (!reset_n) !(spend[q] && !available[q]));
    assert property (@(posedge clk) disable iff (!reset_n) nonzero[q] == (count[q] != 3'd0));
  end

endmodule
