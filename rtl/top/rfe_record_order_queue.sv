// Order of the records to be read out: one entry per close cycle and per status record
module rfe_record_order_queue
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // close cycles from the expander pins, status records from the status buffer
  input  logic                 lane_close,
  input  logic [SLOT_BITS-1:0] lane_slot,
  input  logic                 status_valid,

  // head to the readout sequencer
  output logic                 head_valid,
  output logic                 head_status,
  output logic [SLOT_BITS-1:0] head_slot,
  input  logic                 pop
);

  // Every slot can wait closed, and the expander holds four status credits.
  // A status record's credit goes back when its beat is written, but its
  // entry leaves only at its commit, which waits while a score reset is seen,
  // so one more status record can arrive while it waits.
  localparam int STATUS_CREDITS = 4;
  localparam int COMMITTING = 1;
  localparam int DEPTH = NUM_SLOTS + STATUS_CREDITS + COMMITTING;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                status_entries;
  logic [DEPTH-1:0][SLOT_BITS-1:0] slot_entries;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [COUNT_BITS-1:0]           count;
  logic                            close_valid;
  logic [SLOT_BITS-1:0]            close_slot;
  logic                            push;

  // pin registers, in step with the lane boundary registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= lane_close;
    end
  end

  always_ff @(posedge clk) begin
    close_slot <= lane_slot;
  end

  assign push = close_valid || status_valid;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      status_entries[write_pointer] <= status_valid;
      slot_entries[write_pointer] <= close_slot;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // head
  assign head_valid = (count != '0);

  always_comb begin
    head_status = 1'b0;
    head_slot = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_status = status_entries[entry];
        head_slot = slot_entries[entry];
      end
    end
  end

  // queue rules
  assert property (@(posedge clk) disable iff (!reset_n) !(close_valid && status_valid));
  assert property (@(posedge clk) disable iff (!reset_n) push |-> ((count < COUNT_BITS'(DEPTH)) || pop));
  assert property (@(posedge clk) disable iff (!reset_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!reset_n) count <= COUNT_BITS'(DEPTH));

endmodule
