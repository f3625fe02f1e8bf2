// Operation select of one bank.
// Each cycle the bank's read stage takes, in priority order, a clear row
// after reset, a readout read, the conflict queue head, or one lane picked
// round robin. One more requesting lane, the next in round-robin order, is
// pushed into the conflict queue, and the other lanes wait at their heads.
// Two queued increments of one row leave the queue together as one operation.
module rfe_bank_arbiter
  import rfe_pkg::*;
#(
  parameter int BANK = 0,
  parameter int QUEUE_ENTRIES = 8,
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1),
  localparam int ENTRY_BITS = 1 + 7 + 2 + WEIGHT_BITS,
  localparam int ORDER_LEVELS = $clog2(2 * NUM_LANES)
)(
  input  logic                                clk,
  input  logic                                rst_n,

  // lane heads
  input  logic [NUM_LANES-1:0]                lane_valid,
  input  logic [NUM_LANES-1:0]                lane_marker,
  input  logic [NUM_LANES*BANK_BITS-1:0]      lane_bank,
  input  logic [NUM_LANES*7-1:0]              lane_row,
  input  logic [NUM_LANES*2-1:0]              lane_counter,
  input  logic [NUM_LANES*WEIGHT_BITS-1:0]    lane_weight,
  output logic [NUM_LANES-1:0]                lane_grant,

  // clear, readout and close markers
  input  logic                                clear_valid,
  input  logic [6:0]                          clear_row,
  input  logic                                readout_valid,
  input  logic [6:0]                          readout_row,
  input  logic                                marker_push,
  input  logic [6:0]                          marker_row,

  // conflict queue
  input  logic [COUNT_BITS-1:0]               queue_count,
  input  logic [ENTRY_BITS-1:0]               queue_head,
  input  logic [ENTRY_BITS-1:0]               queue_next,
  output logic                                queue_accept,
  output logic                                queue_push,
  output logic [ENTRY_BITS-1:0]               queue_push_entry,
  output logic [1:0]                          queue_pop_count,

  // operation into the read stage
  output logic                                activity,
  output logic                                op_valid,
  output logic                                op_marker,
  output logic                                op_read,
  output logic                                op_clear,
  output logic [6:0]                          op_row,
  output logic [1:0]                          op_counter_a,
  output logic [WEIGHT_BITS-1:0]              op_weight_a,
  output logic [1:0]                          op_counter_b,
  output logic [WEIGHT_BITS-1:0]              op_weight_b
);

  // at least two bits set
  function automatic logic several(input logic [NUM_LANES-1:0] bits);
    several = 1'b0;
    for (int i = 0; i < NUM_LANES; i++) begin
      for (int k = i + 1; k < NUM_LANES; k++) begin
        several = several || (bits[i] && bits[k]);
      end
    end
  endfunction

  logic [NUM_LANES-1:0]   request;
  logic [NUM_LANES-1:0]   upper;
  logic [2*NUM_LANES-1:0] ordered;
  logic [2*NUM_LANES-1:0] none_up_to [ORDER_LEVELS+1];
  logic [2*NUM_LANES-1:0] one_up_to [ORDER_LEVELS+1];
  logic [2*NUM_LANES-1:0] first_ordered;
  logic [2*NUM_LANES-1:0] second_ordered;
  logic                   any_request;
  logic                   several_requests;
  logic                   push_allowed;
  logic [NUM_LANES-1:0]   first;
  logic [NUM_LANES-1:0]   second;
  logic [NUM_LANES-1:0]   grant_read;
  logic [NUM_LANES-1:0]   grant_push;
  logic [NUM_LANES-1:0]   last_grant;
  logic                   take_readout;
  logic                   take_queue;
  logic                   take_lane;
  logic                   merge;
  logic                   head_marker;
  logic [6:0]             head_row;
  logic [1:0]             head_counter;
  logic [WEIGHT_BITS-1:0] head_weight;
  logic                   next_marker;
  logic [6:0]             next_row;
  logic [1:0]             next_counter;
  logic [WEIGHT_BITS-1:0] next_weight;
  logic [6:0]             lane_pick_row [2];
  logic [1:0]             lane_pick_counter [2];
  logic [WEIGHT_BITS-1:0] lane_pick_weight [2];

  // requests
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      request[i] = lane_valid[i] && !lane_marker[i] && (lane_bank[i*BANK_BITS +: BANK_BITS] == BANK_BITS'(BANK));
    end
  end

  assign activity = clear_valid || readout_valid || marker_push || any_request || (queue_count != '0);

  // read stage source
  assign {head_marker, head_row, head_counter, head_weight} = queue_head;
  assign {next_marker, next_row, next_counter, next_weight} = queue_next;

  assign take_readout = !clear_valid && readout_valid;
  assign take_queue = !clear_valid && !readout_valid && (queue_count != '0);
  assign take_lane = !clear_valid && !readout_valid && (queue_count == '0);
  assign merge = take_queue && (queue_count >= COUNT_BITS'(2)) && !head_marker && !next_marker && (head_row == next_row);
  assign queue_pop_count = take_queue ? (merge ? 2'd2 : 2'd1) : 2'd0;

  // round robin
  // The requests at and after the pointer come first, then the wrapped ones.
  // A prefix count of earlier requests, saturated at two, finds the first
  // and the second request in log2 levels.
  assign ordered = {request & ~upper, request & upper};
  assign none_up_to[0] = ~ordered;
  assign one_up_to[0] = ordered;

  for (genvar level = 0; level < ORDER_LEVELS; level++) begin : g_order
    for (genvar p = 0; p < 2 * NUM_LANES; p++) begin : g_position
      if (p >= (1 << level)) begin : g_combine
        assign none_up_to[level+1][p] = none_up_to[level][p - (1 << level)] && none_up_to[level][p];
        assign one_up_to[level+1][p] = (one_up_to[level][p - (1 << level)] && none_up_to[level][p])
                                    || (none_up_to[level][p - (1 << level)] && one_up_to[level][p]);
      end else begin : g_pass
        assign none_up_to[level+1][p] = none_up_to[level][p];
        assign one_up_to[level+1][p] = one_up_to[level][p];
      end
    end
  end

  assign first_ordered = ordered & {none_up_to[ORDER_LEVELS][2*NUM_LANES-2:0], 1'b1};
  assign second_ordered = ordered & {one_up_to[ORDER_LEVELS][2*NUM_LANES-2:0], 1'b0};
  assign first = first_ordered[NUM_LANES-1:0] | first_ordered[2*NUM_LANES-1:NUM_LANES];
  assign second = second_ordered[NUM_LANES-1:0] | second_ordered[2*NUM_LANES-1:NUM_LANES];
  assign any_request = request != '0;
  assign several_requests = several(request);
  assign grant_read = take_lane ? first : '0;

  // A full queue still takes a push in a cycle in which it pops, or a
  // saturated bank would only move a lane every other cycle.
  assign queue_accept = (queue_count < COUNT_BITS'(QUEUE_ENTRIES)) || take_queue;
  assign push_allowed = !clear_valid && queue_accept;
  assign grant_push = push_allowed ? (take_lane ? second : first) : '0;
  assign lane_grant = grant_read | grant_push;
  assign last_grant = (grant_push != '0) ? grant_push : grant_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (lane_grant != '0) begin
      for (int i = 0; i < NUM_LANES; i++) begin
        upper[i] <= 1'b0;
        for (int k = 0; k < i; k++) begin
          if (last_grant[k]) begin
            upper[i] <= 1'b1;
          end
        end
      end
    end
  end

  // lane fields of the two picks
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_pick_row[p] = '0;
      lane_pick_counter[p] = '0;
      lane_pick_weight[p] = '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        if ((p == 0) ? grant_read[i] : grant_push[i]) begin
          lane_pick_row[p] = lane_pick_row[p] | lane_row[i*7 +: 7];
          lane_pick_counter[p] = lane_pick_counter[p] | lane_counter[i*2 +: 2];
          lane_pick_weight[p] = lane_pick_weight[p] | lane_weight[i*WEIGHT_BITS +: WEIGHT_BITS];
        end
      end
    end
  end

  // queue push
  assign queue_push = marker_push || (push_allowed && (take_lane ? several_requests : any_request));
  assign queue_push_entry = marker_push ? {1'b1, marker_row, 2'd0, WEIGHT_BITS'(0)}
                                        : {1'b0, lane_pick_row[1], lane_pick_counter[1], lane_pick_weight[1]};

  // operation
  assign op_valid = clear_valid || readout_valid || take_queue || (take_lane && any_request);
  assign op_marker = take_queue && head_marker;
  assign op_read = take_readout || (take_queue && !head_marker) || (take_lane && any_request);
  assign op_clear = clear_valid || readout_valid;

  always_comb begin
    op_row = lane_pick_row[0];
    op_counter_a = lane_pick_counter[0];
    op_weight_a = lane_pick_weight[0];
    op_counter_b = '0;
    op_weight_b = '0;
    if (clear_valid) begin
      op_row = clear_row;
      op_weight_a = '0;
    end else if (readout_valid) begin
      op_row = readout_row;
      op_weight_a = '0;
    end else if (take_queue) begin
      op_row = head_row;
      op_counter_a = head_counter;
      op_weight_a = head_weight;
      if (merge) begin
        op_counter_b = next_counter;
        op_weight_b = next_weight;
      end
    end
  end


  // consistency of the push decision
  // These hold in every state, so they need no reset to have passed.
  assert property (@(posedge clk) queue_push == (marker_push || grant_push != '0));
  assert property (@(posedge clk) !marker_push || grant_push == '0);
  assert property (@(posedge clk) (grant_push & (grant_push - 1'b1)) == '0);
  assert property (@(posedge clk) (grant_read & (grant_read - 1'b1)) == '0);

endmodule
