// Table row address and the registers at the table pins
//
// The row key of a hit is {term slot, field, first}, and a table write uses
// the header's row. Each table has its own address, enable, write and write
// data flops so that they can sit beside its macro. A table is enabled only for
// the cycle in which the pipeline advances past the item, so its read data
// holds through a stall. The distance to the reference hit and its bucket are
// taken here, off the loop of the proximity stage.
module rfe_expander_address
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 advance,
  input  logic                 advance_next,

  // item from the proximity stage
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
  input  logic                 in_first,
  input  logic [3:0]           in_position_bucket,
  input  logic [23:0]          in_position,
  input  logic                 in_reference_valid,
  input  logic [23:0]          in_reference,
  input  logic [127:0]         table_data,

  // table pins
  output logic [1:0]           table_enable,
  output logic [1:0]           table_write,
  output logic [7:0]           table_address0,
  output logic [7:0]           table_address1,
  output logic [127:0]         table_write_data0,
  output logic [127:0]         table_write_data1,

  // item to the table stage
  output logic                 item_valid,
  output logic                 item_hit,
  output logic [1:0]           item_kind,
  output logic [7:0]           item_row,
  output logic                 item_table,
  output logic [SLOT_BITS-1:0] item_slot,
  output logic                 item_opened,
  output logic                 item_last,
  output logic [3:0]           item_term,
  output logic [3:0]           item_position_bucket,
  output logic [3:0]           item_distance_bucket
);

  logic [7:0] key;
  logic [24:0] forward;
  logic [23:0] backward;
  logic [23:0] distance;
  logic [3:0] distance_bucket;
  logic       item_write;
  logic       next_valid;
  logic       next_hit;
  logic       next_write;
  logic       next_table;

  // row key
  assign key = in_hit ? {in_term, in_field, in_first} : in_row;

  // absolute distance to the reference hit
  assign forward = {1'b0, in_position} - {1'b0, in_reference};
  assign backward = in_reference - in_position;
  assign distance = forward[24] ? backward : forward[23:0];

  // distance bucket, bit length saturated at 14, 15 when no other term
  always_comb begin
    distance_bucket = 4'd0;
    for (int b = 0; b < 14; b++)
      if (distance[b])
        distance_bucket = 4'(b + 1);
    if (|distance[23:14])
      distance_bucket = 4'd14;
    if (!in_reference_valid)
      distance_bucket = 4'd15;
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
      item_position_bucket <= in_position_bucket;
      item_distance_bucket <= distance_bucket;
      table_address0 <= key;
      table_address1 <= key;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid && in_write && !in_table)
      table_write_data0 <= table_data;
    if (advance && in_valid && in_write && in_table)
      table_write_data1 <= table_data;
  end

  // table enables for the coming cycle
  assign next_valid = advance ? in_valid : item_valid;
  assign next_hit = advance ? in_hit : item_hit;
  assign next_write = advance ? in_write : item_write;
  assign next_table = advance ? in_table : item_table;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_enable <= 2'b00;
      table_write <= 2'b00;
    end else begin
      table_enable[0] <= advance_next & next_valid & (next_hit | (next_write & !next_table));
      table_enable[1] <= advance_next & next_valid & (next_hit | (next_write & next_table));
      table_write[0] <= advance_next & next_valid & next_write & !next_table;
      table_write[1] <= advance_next & next_valid & next_write & next_table;
    end
  end

endmodule
