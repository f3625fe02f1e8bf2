// Four-entry queue of one lane in front of one slice, with both credit ends
//
// An entry that meets an empty queue goes straight to the output register
// when the slice has a credit, so the expander-to-spine and spine-to-slice
// loops each stay at four registers. Stored entries shift in at entry 0 and
// the oldest is at entry count - 1, so the storage loads only on a push, behind
// one clock gate. The expander's credit is returned in the cycle the entry
// leaves for the output register. The slice's credits are counted here, and a
// credit arriving from the slice can be spent in the same cycle.
module rfe_lane_queue
  import rfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // from the boundary register
  input  logic                write,
  input  logic [INC_BITS-1:0] write_data,

  // credit back to the expander
  output logic                lane_credit,

  // to the slice
  output logic                inc_valid,
  output logic [INC_BITS-1:0] inc_data,
  input  logic                inc_credit
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][INC_BITS-1:0] entries;
  logic [COUNT_BITS-1:0]                count;
  logic [COUNT_BITS-1:0]                slice_credits;
  logic                                 inc_credit_q;
  logic                                 entries_clk;

  logic                                 stored;
  logic                                 available;
  logic                                 send;
  logic                                 push;
  logic                                 pop;
  logic [POINTER_BITS-1:0]              head_index;
  logic [INC_BITS-1:0]                  head;

  // send decision
  assign stored = (count != '0);
  assign available = stored || write;
  assign send = available && ((slice_credits != '0) || inc_credit_q);
  assign head_index = POINTER_BITS'(count - 1'b1);
  assign head = stored ? entries[head_index] : write_data;
  assign pop = send && stored;
  assign push = write && !(send && !stored);

  // storage
  rfe_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (push || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    entries <= {entries[QUEUE_DEPTH-2:0], write_data};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // slice credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inc_credit_q <= 1'b0;
      slice_credits <= COUNT_BITS'(QUEUE_DEPTH);
    end else begin
      inc_credit_q <= inc_credit;
      slice_credits <= slice_credits + COUNT_BITS'(inc_credit_q) - COUNT_BITS'(send);
    end
  end

  // output and expander credit registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inc_valid <= 1'b0;
      lane_credit <= 1'b0;
    end else begin
      inc_valid <= send;
      lane_credit <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      inc_data <= head;
    end
  end

  // credit rules of both loops
  assert property (@(posedge clk) disable iff (!reset_n) push |-> (count < COUNT_BITS'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (!reset_n) slice_credits <= COUNT_BITS'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!reset_n) !(inc_credit_q && (slice_credits == COUNT_BITS'(QUEUE_DEPTH))));

endmodule
