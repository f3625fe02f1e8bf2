// Expansion table access, one SRAM per four lanes
module rfe_expander_table
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 advance,

  // table pins
  input  logic [1:0]           table_enable,
  input  logic [1:0]           table_write,
  input  logic [7:0]           table_address0,
  input  logic [7:0]           table_address1,
  input  logic [127:0]         table_write_data0,
  input  logic [127:0]         table_write_data1,
  output logic [127:0]         table_read_data0,
  output logic [127:0]         table_read_data1,

  // item from the address stage
  input  logic                 in_valid,
  input  logic                 in_hit,
  input  logic [1:0]           in_kind,
  input  logic [7:0]           in_row,
  input  logic                 in_table,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_opened,
  input  logic                 in_last,
  input  logic [3:0]           in_term,
  input  logic [3:0]           in_position_bucket,
  input  logic [3:0]           in_distance_bucket,

  // item to record decode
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

  // lanes 0 to 3
  rfe_table_ram u_table0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .enable     (table_enable[0]),
    .write      (table_write[0]),
    .address    (table_address0),
    .write_data (table_write_data0),
    .read_data  (table_read_data0)
  );

  // lanes 4 to 7
  rfe_table_ram u_table1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .enable     (table_enable[1]),
    .write      (table_write[1]),
    .address    (table_address1),
    .write_data (table_write_data1),
    .read_data  (table_read_data1)
  );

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
      item_kind <= in_kind;
      item_row <= in_row;
      item_table <= in_table;
      item_slot <= in_slot;
      item_opened <= in_opened;
      item_last <= in_last;
      item_term <= in_term;
      item_position_bucket <= in_position_bucket;
      item_distance_bucket <= in_distance_bucket;
    end
  end

  // rules
  assert property (@(posedge clk) disable iff (!reset_n) !(table_write[0] && !table_enable[0]));
  assert property (@(posedge clk) disable iff (!reset_n) !(table_write[1] && !table_enable[1]));
  assert property (@(posedge clk) disable iff (!reset_n) !((table_enable[0] || table_enable[1]) && !advance));

endmodule
