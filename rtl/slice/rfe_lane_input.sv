// Input queue of one increment lane.
// The lane's pin register feeds a four-entry queue that an entry flows
// through when the queue is empty, so an entry can leave in the cycle after
// it arrives. The queue is a shift register, which keeps the head in one
// place. The spine holds one credit per entry and gets it back on pop.
module rfe_lane_input
  import rfe_pkg::*;
#(
  localparam int BANK_BITS = $clog2(NUM_BANKS)
)(
  input  logic                 clk,
  input  logic                 rst_n,

  // from the pin register
  input  logic                 in_valid,
  input  logic [INC_BITS-1:0]  in_data,

  // head of the lane
  input  logic                 pop,
  output logic                 head_valid,
  output logic                 head_marker,
  output logic [BANK_BITS-1:0] head_bank,
  output logic [6:0]           head_row,
  output logic [1:0]           head_counter,
  output logic [15:0]          head_weight
);

  localparam int ENTRY_BITS = 1 + BANK_BITS + 7 + 2 + WEIGHT_BITS;

  logic [BANK_BITS-1:0]  in_bank;
  logic [6:0]            in_row;
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] entries [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;
  logic [2:0]            count;

  // map the arriving increment
  rfe_bin_map u_map (
    .slot  (in_data[INC_SLOT_LSB +: SLOT_BITS]),
    .group (in_data[INC_HIGH_LSB +: 6]),
    .bank  (in_bank),
    .row   (in_row)
  );

  assign in_entry = {in_data[INC_MARKER_BIT],
                     in_bank,
                     in_row,
                     in_data[INC_LOW_LSB +: 2],
                     in_data[INC_WEIGHT_LSB +: WEIGHT_BITS]};

  // head
  assign head_valid = (count != 3'd0) || in_valid;
  assign head_entry = (count != 3'd0) ? entries[0] : in_entry;
  assign {head_marker, head_bank, head_row, head_counter, head_weight} = head_entry;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + 3'(in_valid) - 3'(pop);
    end
  end

  // storage
  // The queued entries and the pin entry form one list; a pop drops its
  // first element, and whatever remains is kept. The spine's credits keep
  // the count at four or less, so the last entry never takes a fifth.
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (pop) begin
        if (k + 1 < QUEUE_DEPTH && k + 1 < int'(count)) begin
          entries[k] <= entries[(k + 1) % QUEUE_DEPTH];
        end else if (k + 1 == int'(count) && in_valid) begin
          entries[k] <= in_entry;
        end
      end else if (k == int'(count) && in_valid) begin
        entries[k] <= in_entry;
      end
    end
  end

endmodule
