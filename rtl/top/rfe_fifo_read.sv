// Read side of the feature FIFO on clk_score: descriptor and beat read pointers
//
// A record is readable once the synchronized descriptor write pointer has
// passed its descriptor, and its beats are read up to the end address held in
// the descriptor, which has been stable since before the pointer stepped.
// During a score reset alone every descriptor seen is dropped, one a cycle,
// with the beat pointer moved to its end. The descriptor read pointer goes
// back to the write side in Gray code one edge after it steps, at the edge
// that reads a record's last beat from the SRAM, so the write side can take
// a record's place only once all of it has been read, whatever the clocks'
// ratio.
module rfe_fifo_read
  import rfe_pkg::*;
#(
  parameter int DESCRIPTORS = 8,
  parameter int DESCRIPTOR_INDEX_BITS = 3,
  parameter int DESCRIPTOR_POINTER_BITS = 4,
  parameter int BEAT_POINTER_BITS = 8
) (
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          core_reset_n,

  // descriptors from the write side
  input  logic [DESCRIPTORS-1:0][BEAT_POINTER_BITS-1:0] descriptor_end,
  input  logic [DESCRIPTORS-1:0]                        descriptor_status,
  input  logic [DESCRIPTOR_POINTER_BITS-1:0]            descriptor_write_gray,
  output logic [DESCRIPTOR_POINTER_BITS-1:0]            descriptor_read_gray,

  // output stage
  output logic                                          record_available,
  input  logic                                          read_request,
  output logic                                          beat_valid,
  output logic                                          beat_last,
  output logic                                          beat_status,

  // SRAM read port
  output logic                                          read_enable,
  output logic [6:0]                                    read_address
);

  logic                                both_reset;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_write;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_read;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_read_next;
  logic [6:0]                          read_beat;
  logic [BEAT_POINTER_BITS-1:0]        read_beat_next;
  logic [BEAT_POINTER_BITS-1:0]        head_end_next;
  logic [BEAT_POINTER_BITS-1:0]        head_end;
  logic                                head_status;
  logic                                head_last;
  logic                                tag_last;
  logic                                tag_status;

  assign both_reset = !reset_n && !core_reset_n;

  // synchronized write pointer to binary
  always_comb begin
    descriptor_write[DESCRIPTOR_POINTER_BITS-1] = descriptor_write_gray[DESCRIPTOR_POINTER_BITS-1];
    for (int bit_index = DESCRIPTOR_POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      descriptor_write[bit_index] = descriptor_write[bit_index + 1] ^ descriptor_write_gray[bit_index];
    end
  end

  // head record
  assign record_available = (descriptor_read != descriptor_write);
  assign head_end = descriptor_end[descriptor_read[DESCRIPTOR_INDEX_BITS-1:0]];
  assign head_status = descriptor_status[descriptor_read[DESCRIPTOR_INDEX_BITS-1:0]];
  assign head_last = (read_beat_next == head_end);
  assign head_end_next = head_end + 1'b1;
  assign descriptor_read_next = descriptor_read + 1'b1;

  // pointers
  always_ff @(posedge clk) begin
    if (both_reset) begin
      descriptor_read <= '0;
      read_beat <= '0;
      read_beat_next <= BEAT_POINTER_BITS'(1);
    end else if (!reset_n) begin
      if (record_available) begin
        read_beat <= head_end[6:0];
        read_beat_next <= head_end_next;
        descriptor_read <= descriptor_read_next;
      end
    end else if (read_request) begin
      read_beat <= read_beat_next[6:0];
      read_beat_next <= read_beat_next + 1'b1;
      if (head_last) begin
        descriptor_read <= descriptor_read_next;
      end
    end
  end

  // A record's place is given back one edge after the request of its last
  // beat, at the edge that reads that beat from the SRAM.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      descriptor_read_gray <= '0;
    end else begin
      descriptor_read_gray <= descriptor_read ^ (descriptor_read >> 1);
    end
  end

  // SRAM read registers and the beat tag, aligned with the SRAM output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_enable <= read_request;
      beat_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address <= read_beat;
      tag_last <= head_last;
      tag_status <= head_status;
    end
    beat_last <= tag_last;
    beat_status <= tag_status;
  end

  // FIFO rules
  assert property (@(posedge clk) disable iff (!reset_n) read_request |-> record_available);
  assert property (@(posedge clk) disable iff (both_reset) !$past(both_reset) |-> ($countones(descriptor_read_gray ^ $past(descriptor_read_gray)) <= 1));

endmodule
