// Credit check, issue and close cycle
//
// The issue stage takes its item from a two-entry skid in front of it. A hit
// issues when every valid lane's queue has a credit, and the last hit of a
// document is followed by a close cycle that needs a credit on all 32 queues.
// A status item waits until the status builder is ready. The earlier stages
// advance on a registered signal that is high only while the skid can take
// every item that may still arrive, so the late issue decision never fans out
// to them.
module rfe_expander_issue
  import rfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  output logic                                 advance,
  output logic                                 advance_next,

  // item from record decode
  input  logic                                 in_valid_next,
  input  logic                                 in_valid,
  input  logic                                 in_hit,
  input  logic [1:0]                           in_kind,
  input  logic [7:0]                           in_row,
  input  logic                                 in_table,
  input  logic [SLOT_BITS-1:0]                 in_slot,
  input  logic                                 in_opened,
  input  logic                                 in_last,
  input  logic [NUM_LANES-1:0]                 in_lane_valid,
  input  logic [NUM_LANES*NUM_SLICES-1:0]      in_queue,
  input  logic [NUM_LANES*BIN_BITS-1:0]        in_lane_bin,
  input  logic [NUM_LANES*WEIGHT_BITS-1:0]     in_lane_weight,

  // credits
  input  logic [NUM_LANES*NUM_SLICES-1:0]      available,
  output logic [NUM_LANES*NUM_SLICES-1:0]      spend,
  input  logic                                 status_ready,

  // events for the status record
  output logic                                 hit_fire,
  output logic                                 close_fire,
  output logic                                 status_fire,
  output logic                                 head_opened,
  output logic [1:0]                           head_kind,
  output logic [7:0]                           head_row,
  output logic                                 head_table,

  // lanes to the spine
  output logic [NUM_LANES-1:0]                 lane_valid,
  output logic [NUM_LANES*BIN_BITS-1:0]        lane_bin,
  output logic [NUM_LANES*WEIGHT_BITS-1:0]     lane_weight,
  output logic [SLOT_BITS-1:0]                 lane_slot,
  output logic                                 lane_close
);

  localparam int LANE_BITS = NUM_LANES * (1 + NUM_SLICES + BIN_BITS + WEIGHT_BITS);
  localparam int ITEM_BITS = 1 + 2 + 8 + 1 + SLOT_BITS + 1 + 1 + LANE_BITS;

  logic [ITEM_BITS-1:0]             in_item;
  logic [ITEM_BITS-1:0]             head_item;
  logic                             head_valid;
  logic                             head_hit;
  logic [SLOT_BITS-1:0]             head_slot;
  logic                             head_last;
  logic [NUM_LANES-1:0]             head_lane_valid;
  logic [NUM_LANES*NUM_SLICES-1:0]  head_queue;
  logic [NUM_LANES*BIN_BITS-1:0]    head_lane_bin;
  logic [NUM_LANES*WEIGHT_BITS-1:0] head_lane_weight;
  logic [1:0]                       count_next;
  logic                             closing;
  logic                             pop;

  // skid
  assign in_item = {in_hit, in_kind, in_row, in_table, in_slot, in_opened, in_last,
                    in_lane_valid, in_queue, in_lane_bin, in_lane_weight};

  rfe_expander_skid #(
    .WIDTH (ITEM_BITS)
  ) u_skid (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (in_valid),
    .in_data    (in_item),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_item),
    .count_next (count_next)
  );

  assign {head_hit, head_kind, head_row, head_table, head_slot, head_opened, head_last,
          head_lane_valid, head_queue, head_lane_bin, head_lane_weight} = head_item;

  // credit test
  assign hit_fire = head_valid & head_hit & !closing & (&(~head_queue | available));
  assign close_fire = head_valid & closing & (&available);
  assign status_fire = head_valid & !head_hit & status_ready;
  assign pop = (hit_fire & !head_last) | close_fire | status_fire;

  assign spend = {(NUM_LANES*NUM_SLICES){close_fire}} | ({(NUM_LANES*NUM_SLICES){hit_fire}} & head_queue);

  // close cycle after the last hit
  always_ff @(posedge clk) begin
    if (!reset_n)
      closing <= 1'b0;
    else if (close_fire)
      closing <= 1'b0;
    else if (hit_fire && head_last)
      closing <= 1'b1;
  end

  // registered stall to the earlier stages
  assign advance_next = (count_next == 2'd0) | ((count_next == 2'd1) & !in_valid_next);

  always_ff @(posedge clk) begin
    if (!reset_n)
      advance <= 1'b0;
    else
      advance <= advance_next;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      lane_close <= 1'b0;
    end else begin
      lane_valid <= hit_fire ? head_lane_valid : '0;
      lane_close <= close_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      lane_bin <= head_lane_bin;
      lane_weight <= head_lane_weight;
      lane_slot <= head_slot;
    end
  end

  // rules
  assert property (@(posedge clk) disable iff (!reset_n) !(closing && !(head_valid && head_hit && head_last)));
  assert property (@(posedge clk) disable iff (!reset_n) !(lane_close && lane_valid != '0));
  assert property (@(posedge clk) disable iff (!reset_n) 32'(hit_fire) + 32'(close_fire) + 32'(status_fire) <= 1);

endmodule
