// Boundary register of the eight lanes in front of one slice's queues, with the queue write decode
//
// The spine holds one copy of this register per slice, placed beside that
// slice's queues, so that the long crossbar wires run from register to
// register and the decode stays local.
module rfe_lane_register
  import rfe_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  // expander pins
  input  logic [NUM_LANES-1:0]                 lane_valid,
  input  logic [NUM_LANES*BIN_BITS-1:0]        lane_bin,
  input  logic [NUM_LANES*WEIGHT_BITS-1:0]     lane_weight,
  input  logic [SLOT_BITS-1:0]                 lane_slot,
  input  logic                                 lane_close,

  // writes into this slice's queues
  output logic [NUM_LANES-1:0]                 queue_write,
  output logic [NUM_LANES-1:0][INC_BITS-1:0]   queue_data
);

  logic [NUM_LANES-1:0]                    valid_q;
  logic [NUM_LANES-1:0][BIN_BITS-1:0]      bin_q;
  logic [NUM_LANES-1:0][WEIGHT_BITS-1:0]   weight_q;
  logic [SLOT_BITS-1:0]                    slot_q;
  logic                                    close_q;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      close_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
      close_q <= lane_close;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= lane_bin;
    weight_q <= lane_weight;
    slot_q <= lane_slot;
  end

  // slice select and increment format
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      queue_write[lane] = close_q || (valid_q[lane] && (bin_q[lane][3:2] == 2'(SLICE)));

      queue_data[lane] = '0;
      queue_data[lane][INC_SLOT_LSB +: SLOT_BITS] = slot_q;
      if (close_q) begin
        queue_data[lane][INC_MARKER_BIT] = 1'b1;
      end else begin
        queue_data[lane][INC_LOW_LSB +: 2] = bin_q[lane][1:0];
        queue_data[lane][INC_HIGH_LSB +: 6] = bin_q[lane][9:4];
        queue_data[lane][INC_WEIGHT_LSB +: WEIGHT_BITS] = weight_q[lane];
      end
    end
  end

  // a close cycle carries no increment
  assert property (@(posedge clk) disable iff (!reset_n) close_q |-> (valid_q == '0));

endmodule
