// Two-entry skid buffer that a word flows through when it is empty
//
// The head is the oldest held entry, or the incoming word when nothing is held.
// Entries are written at a pointer taken from registered state only, so the
// late pop decision reaches just the occupancy flops and never the data enables.
// The owner must hold back its input while both entries are full.
module rfe_expander_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count_next
);

  logic [1:0]       count;
  logic             head;
  logic             held;
  logic             write_pointer;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign held = (count != 2'd0);
  assign write_pointer = head ^ (count == 2'd1);

  // head selection
  assign head_valid = held | in_valid;
  assign head_data = !held ? in_data : (head ? entry1 : entry0);

  // occupancy
  assign count_next = count + {1'b0, in_valid} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      head <= 1'b0;
    end else begin
      count <= count_next;
      head <= head ^ (pop & held);
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (in_valid && !write_pointer)
      entry0 <= in_data;
    if (in_valid && write_pointer)
      entry1 <= in_data;
  end

  // rules
  assert property (@(posedge clk) disable iff (!reset_n) count != 2'd3);
  assert property (@(posedge clk) disable iff (!reset_n) !(count == 2'd2 && in_valid));
  assert property (@(posedge clk) disable iff (!reset_n) !(pop && !head_valid));

endmodule
