// Word decode and configuration packets
//
// Each advancing cycle takes the head word of the input skid unless it is a hit
// that has to wait for a free slot. A table write header is only remembered,
// and the word after it, whatever its bits, becomes one table write item that
// carries the header's row and table. The row data waits in a holding register
// that the address stage copies from two advancing cycles later.
module rfe_expander_decode
  import rfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  advance,

  // head of the input skid
  input  logic                  head_valid,
  input  logic [127:0]          head_data,
  output logic                  take,

  // slot lookup
  output logic                  lookup,
  output logic [31:0]           document,
  output logic                  last,
  output logic                  commit,
  input  logic [SLOT_BITS-1:0]  slot,
  input  logic                  opened,
  input  logic                  stall,

  // item to the proximity stage
  output logic                  item_valid,
  output logic                  item_hit,
  output logic                  item_write,
  output logic [1:0]            item_kind,
  output logic [7:0]            item_row,
  output logic                  item_table,
  output logic [SLOT_BITS-1:0]  item_slot,
  output logic                  item_opened,
  output logic                  item_last,
  output logic [3:0]            item_term,
  output logic [2:0]            item_field,
  output logic [23:0]           item_position,
  output logic [127:0]          table_data
);

  logic       expect_data;
  logic [7:0] header_row;
  logic       header_table;
  logic [1:0] kind;
  logic       is_hit;
  logic       is_header;
  logic       is_data;

  // word kind
  assign kind = head_data[HIT_KIND_LSB +: 2];
  assign is_data = expect_data;
  assign is_hit = !expect_data & (kind == KIND_HIT);
  assign is_header = !expect_data & (kind == KIND_TABLE_WRITE);

  // slot lookup
  assign lookup = head_valid & is_hit;
  assign document = head_data[HIT_DOCUMENT_LSB +: HIT_DOCUMENT_BITS];
  assign last = head_data[HIT_LAST_BIT];
  assign take = advance & head_valid & !stall;
  assign commit = take & is_hit;

  // table write packet
  always_ff @(posedge clk) begin
    if (!reset_n)
      expect_data <= 1'b0;
    else if (take)
      expect_data <= is_header;
  end

  always_ff @(posedge clk) begin
    if (take && is_header) begin
      header_row <= head_data[TW_ROW_LSB +: 8];
      header_table <= head_data[TW_TABLE_BIT];
    end
    if (take && is_data)
      table_data <= head_data;
  end

  // item register
  always_ff @(posedge clk) begin
    if (!reset_n)
      item_valid <= 1'b0;
    else if (advance)
      item_valid <= take & !is_header;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      item_hit <= is_hit;
      item_write <= is_data;
      item_kind <= is_data ? KIND_TABLE_WRITE : kind;
      item_row <= is_data ? header_row : 8'd0;
      item_table <= is_data & header_table;
      item_slot <= slot;
      item_opened <= opened;
      item_last <= last;
      item_term <= head_data[HIT_TERM_LSB +: HIT_TERM_BITS];
      item_field <= head_data[HIT_FIELD_LSB +: HIT_FIELD_BITS];
      item_position <= head_data[HIT_POSITION_LSB +: HIT_POSITION_BITS];
    end
  end

endmodule
