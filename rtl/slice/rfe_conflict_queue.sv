// Conflict queue of one bank, a circular buffer that can pop two entries
module rfe_conflict_queue #(
  parameter int WIDTH = 26,
  parameter int DEPTH = 8,
  // DEPTH must be a power of two
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
)(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_entry,
  input  logic [1:0]            pop_count,

  output logic [COUNT_BITS-1:0] count,
  output logic [WIDTH-1:0]      head,
  output logic [WIDTH-1:0]      next
);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  assign head = entries[read_pointer];
  assign next = entries[read_pointer + POINTER_BITS'(1)];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      write_pointer <= write_pointer + POINTER_BITS'(push);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_count);
    end
  end

  // storage
  // The free slot at the write pointer takes the push entry whether or not
  // a push happens, so the late push decision only steps the pointer.
  always_ff @(posedge clk) begin
    if (count != COUNT_BITS'(DEPTH) || pop_count != 2'd0) begin
      entries[write_pointer] <= push_entry;
    end
  end


endmodule
