// Expansion record decode and bin add
//
// Each lane's 32-bit record gives a valid bit, an offset select, a base bin and
// a weight. The bin is the base plus the selected 4-bit offset, modulo 1,024.
// The queues that the item needs (lane * 4 + slice) are decoded here too, so
// that the issue stage only compares them with the credits. The register here
// always passes its item on, so it takes a bubble whenever the earlier stages
// hold.
module rfe_expander_records
  import rfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 advance,

  // table read data
  input  logic [127:0]                         table_read_data0,
  input  logic [127:0]                         table_read_data1,

  // item from the table stage
  input  logic                                 in_valid,
  input  logic                                 in_hit,
  input  logic [1:0]                           in_kind,
  input  logic [7:0]                           in_row,
  input  logic                                 in_table,
  input  logic [SLOT_BITS-1:0]                 in_slot,
  input  logic                                 in_opened,
  input  logic                                 in_last,
  input  logic [3:0]                           in_term,
  input  logic [3:0]                           in_position_bucket,
  input  logic [3:0]                           in_distance_bucket,

  // item to the issue stage
  output logic                                 valid_next,
  output logic                                 item_valid,
  output logic                                 item_hit,
  output logic [1:0]                           item_kind,
  output logic [7:0]                           item_row,
  output logic                                 item_table,
  output logic [SLOT_BITS-1:0]                 item_slot,
  output logic                                 item_opened,
  output logic                                 item_last,
  output logic [NUM_LANES-1:0]                 item_lane_valid,
  output logic [NUM_LANES*NUM_SLICES-1:0]      item_queue,
  output logic [NUM_LANES*BIN_BITS-1:0]        item_lane_bin,
  output logic [NUM_LANES*WEIGHT_BITS-1:0]     item_lane_weight
);

  logic [255:0]                     row_data;
  logic [NUM_LANES-1:0]             lane_valid;
  logic [NUM_LANES*NUM_SLICES-1:0]  queue;
  logic [NUM_LANES*BIN_BITS-1:0]    lane_bin;
  logic [NUM_LANES*WEIGHT_BITS-1:0] lane_weight;

  assign row_data = {table_read_data1, table_read_data0};

  // lane records
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      logic [31:0]         record;
      logic [3:0]          offset;
      logic [BIN_BITS-1:0] bin;

      record = row_data[32*i +: 32];
      case (record[REC_SELECT_LSB +: 2])
        SELECT_POSITION: offset = in_position_bucket;
        SELECT_DISTANCE: offset = in_distance_bucket;
        SELECT_TERM: offset = in_term;
        default: offset = 4'd0;
      endcase
      bin = record[REC_BASE_LSB +: BIN_BITS] + {6'd0, offset};

      lane_valid[i] = in_hit & record[REC_VALID_BIT];
      lane_bin[BIN_BITS*i +: BIN_BITS] = bin;
      queue[NUM_SLICES*i +: NUM_SLICES] = {NUM_SLICES{lane_valid[i]}} & (4'b0001 << bin[3:2]);
      lane_weight[WEIGHT_BITS*i +: WEIGHT_BITS] = record[REC_WEIGHT_LSB +: WEIGHT_BITS];
    end
  end

  // item register
  assign valid_next = advance & in_valid;

  always_ff @(posedge clk) begin
    if (!reset_n)
      item_valid <= 1'b0;
    else
      item_valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    item_hit <= in_hit;
    item_kind <= in_kind;
    item_row <= in_row;
    item_table <= in_table;
    item_slot <= in_slot;
    item_opened <= in_opened;
    item_last <= in_last;
    item_lane_valid <= lane_valid;
    item_queue <= queue;
    item_lane_bin <= lane_bin;
    item_lane_weight <= lane_weight;
  end

endmodule
