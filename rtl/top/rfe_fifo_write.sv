// Write side of the feature FIFO on clk_core: beat pointer, descriptors and the space check
//
// Beats are written from registers beside the SRAMs, and a record becomes
// visible to the read side only when its descriptor (end address, status flag)
// is pushed and the descriptor write pointer steps, in Gray code, by one. The
// read side's descriptor pointer comes back the same way, and the space it
// frees is taken from our own copy of each descriptor's end, so no beat pointer
// ever crosses. A core reset alone drops the record being written and keeps
// every committed one. Both resets together empty the FIFO.
module rfe_fifo_write
  import rfe_pkg::*;
#(
  parameter int DESCRIPTORS = 8,
  parameter int DESCRIPTOR_INDEX_BITS = 3,
  parameter int DESCRIPTOR_POINTER_BITS = 4,
  parameter int BEAT_POINTER_BITS = 8
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                score_reset_n,
  input  logic                                scan_en,

  // from the readout sequencer
  input  logic                                beat_valid,
  input  logic [255:0]                        beat_data,
  input  logic                                commit,
  input  logic                                commit_status,
  output logic                                room_histogram,
  output logic                                room_status,
  output logic                                commit_allowed,

  // descriptors to the read side
  output logic [DESCRIPTORS-1:0][BEAT_POINTER_BITS-1:0] descriptor_end,
  output logic [DESCRIPTORS-1:0]              descriptor_status,
  output logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_write_gray,
  input  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_read_gray,

  // SRAM write port
  output logic                                write_enable,
  output logic [6:0]                          write_address,
  output logic [255:0]                        write_data
);

  localparam int FIFO_BEATS = 128;

  logic                                both_reset;
  logic [BEAT_POINTER_BITS-1:0]        write_beat;
  logic [BEAT_POINTER_BITS-1:0]        commit_beat;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_write;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_write_next;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  descriptor_read;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  freed_descriptor;
  logic [BEAT_POINTER_BITS-1:0]        freed_beat;
  logic [BEAT_POINTER_BITS-1:0]        used_beats;
  logic [DESCRIPTOR_POINTER_BITS-1:0]  used_descriptors;
  logic                                score_reset_seen;
  logic                                beat_clk;

  assign both_reset = !reset_n && !score_reset_n;

  // SRAM write registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= beat_valid;
    end
  end

  rfe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    write_address <= write_beat[6:0];
    write_data <= beat_data;
  end

  // beat and descriptor pointers
  assign descriptor_write_next = descriptor_write + 1'b1;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      write_beat <= '0;
      commit_beat <= '0;
      descriptor_write <= '0;
      descriptor_write_gray <= '0;
    end else if (!reset_n) begin
      write_beat <= commit_beat;
    end else begin
      if (beat_valid) begin
        write_beat <= write_beat + 1'b1;
      end
      if (commit) begin
        commit_beat <= write_beat;
        descriptor_write <= descriptor_write_next;
        descriptor_write_gray <= descriptor_write_next ^ (descriptor_write_next >> 1);
      end
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    if (commit) begin
      descriptor_end[descriptor_write[DESCRIPTOR_INDEX_BITS-1:0]] <= write_beat;
      descriptor_status[descriptor_write[DESCRIPTOR_INDEX_BITS-1:0]] <= commit_status;
    end
  end

  // freed space, one descriptor a cycle behind the read side
  always_comb begin
    descriptor_read[DESCRIPTOR_POINTER_BITS-1] = descriptor_read_gray[DESCRIPTOR_POINTER_BITS-1];
    for (int bit_index = DESCRIPTOR_POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      descriptor_read[bit_index] = descriptor_read[bit_index + 1] ^ descriptor_read_gray[bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      freed_descriptor <= '0;
      freed_beat <= '0;
    end else if (freed_descriptor != descriptor_read) begin
      freed_beat <= descriptor_end[freed_descriptor[DESCRIPTOR_INDEX_BITS-1:0]];
      freed_descriptor <= freed_descriptor + 1'b1;
    end
  end

  // After a score reset no record starts until the read side has dropped
  // everything and the FIFO is seen empty, so that what is sent later is
  // exactly what was written after the reset.
  always_ff @(posedge clk) begin
    if (!score_reset_n) begin
      score_reset_seen <= 1'b1;
    end else if (used_descriptors == '0) begin
      score_reset_seen <= 1'b0;
    end
  end

  // space check
  assign used_beats = commit_beat - freed_beat;
  assign used_descriptors = descriptor_write - freed_descriptor;
  assign room_histogram = !score_reset_seen && (used_descriptors < DESCRIPTOR_POINTER_BITS'(DESCRIPTORS)) && (used_beats <= BEAT_POINTER_BITS'(FIFO_BEATS - BEATS_PER_HISTOGRAM));
  assign room_status = !score_reset_seen && (used_descriptors < DESCRIPTOR_POINTER_BITS'(DESCRIPTORS)) && (used_beats < BEAT_POINTER_BITS'(FIFO_BEATS));

  // A record finished while a score reset is seen is committed after it, so
  // whether it is sent never depends on when the read side sees its descriptor.
  assign commit_allowed = score_reset_n;

  // FIFO rules
  assert property (@(posedge clk) disable iff (!reset_n) beat_valid |-> ((write_beat - freed_beat) < BEAT_POINTER_BITS'(FIFO_BEATS)));
  assert property (@(posedge clk) disable iff (!reset_n) commit |-> (used_descriptors < DESCRIPTOR_POINTER_BITS'(DESCRIPTORS)));
  assert property (@(posedge clk) disable iff (!reset_n) commit |-> (write_beat != commit_beat));
  assert property (@(posedge clk) disable iff (both_reset) used_descriptors <= DESCRIPTOR_POINTER_BITS'(DESCRIPTORS));
  assert property (@(posedge clk) disable iff (both_reset) used_beats <= BEAT_POINTER_BITS'(FIFO_BEATS));
  assert property (@(posedge clk) disable iff (both_reset) !$past(both_reset) |-> ($countones(descriptor_write_gray ^ $past(descriptor_write_gray)) <= 1));

endmodule
