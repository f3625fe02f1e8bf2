// Per-document proximity tracker
//
// Each slot keeps the position and term of its latest hit, the latest position
// of any other term before that, and the set of terms seen. A hit picks the
// latest preceding hit of another term as its reference, marks whether it is
// the first of its term, and buckets its position. The distance itself is taken
// in the next stage, off this stage's loop through the slot state. A newly
// opened slot reads as empty, so its stale state from an earlier document is
// never used, and the latest hit is valid on every later hit of the document.
module rfe_expander_proximity
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 advance,

  // item from decode
  input  logic                 in_valid,
  input  logic                 in_hit,
  input  logic                 in_write,
  input  logic [1:0]           in_kind,
  input  logic [7:0]           in_row,
  input  logic                 in_table,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_opened,
  input  logic                 in_last,
  input  logic [3:0]           in_term,
  input  logic [2:0]           in_field,
  input  logic [23:0]          in_position,

  // item to the address stage
  output logic                 item_valid,
  output logic                 item_hit,
  output logic                 item_write,
  output logic [1:0]           item_kind,
  output logic [7:0]           item_row,
  output logic                 item_table,
  output logic [SLOT_BITS-1:0] item_slot,
  output logic                 item_opened,
  output logic                 item_last,
  output logic [3:0]           item_term,
  output logic [2:0]           item_field,
  output logic                 item_first,
  output logic [3:0]           item_position_bucket,
  output logic [23:0]          item_position,
  output logic                 item_reference_valid,
  output logic [23:0]          item_reference
);

  logic [23:0] last_position [NUM_SLOTS];
  logic [3:0]  last_term [NUM_SLOTS];
  logic [23:0] other_position [NUM_SLOTS];
  logic        other_valid [NUM_SLOTS];
  logic [15:0] seen [NUM_SLOTS];

  logic [23:0] slot_last_position;
  logic [3:0]  slot_last_term;
  logic        slot_last_valid;
  logic [23:0] slot_other_position;
  logic        slot_other_valid;
  logic [15:0] slot_seen;
  logic        term_changed;
  logic [23:0] reference;
  logic        reference_valid;
  logic [3:0]  position_bucket;
  logic        update;

  // slot state read
  assign slot_last_position = last_position[in_slot];
  assign slot_last_term = last_term[in_slot];
  assign slot_last_valid = !in_opened;
  assign slot_other_position = other_position[in_slot];
  assign slot_other_valid = !in_opened & other_valid[in_slot];
  assign slot_seen = in_opened ? 16'd0 : seen[in_slot];

  // nearest preceding hit of another term
  assign term_changed = slot_last_valid & (in_term != slot_last_term);
  assign reference = term_changed ? slot_last_position : slot_other_position;
  assign reference_valid = term_changed | slot_other_valid;

  // position bucket, bit length saturated at 15
  always_comb begin
    position_bucket = 4'd0;
    for (int b = 0; b < 15; b++)
      if (in_position[b])
        position_bucket = 4'(b + 1);
    if (|in_position[23:15])
      position_bucket = 4'd15;
  end

  // slot state update
  assign update = advance & in_valid & in_hit;

  always_ff @(posedge clk) begin
    if (update) begin
      if (!slot_last_valid || in_term != slot_last_term) begin
        other_position[in_slot] <= slot_last_position;
        other_valid[in_slot] <= slot_last_valid;
      end
      last_position[in_slot] <= in_position;
      last_term[in_slot] <= in_term;
      seen[in_slot] <= slot_seen | (16'd1 << in_term);
    end
  end

  // item register
  always_ff @(posedge clk) begin
    if (!reset_n)
      item_valid <= 1'b0;
    else if (advance)
      item_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      item_hit <= in_hit;
      item_write <= in_write;
      item_kind <= in_kind;
      item_row <= in_row;
      item_table <= in_table;
      item_slot <= in_slot;
      item_opened <= in_opened;
      item_last <= in_last;
      item_term <= in_term;
      item_field <= in_field;
      item_first <= !slot_seen[in_term];
      item_position_bucket <= position_bucket;
      item_position <= in_position;
      item_reference_valid <= reference_valid;
      item_reference <= reference;
    end
  end

endmodule
