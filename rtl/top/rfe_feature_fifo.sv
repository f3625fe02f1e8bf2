// Two-clock feature FIFO: four SRAMs, the write and read sides and their pointer crossings
module rfe_feature_fifo
  import rfe_pkg::*;
(
  input  logic         scan_en,
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         score_reset_core_n,
  input  logic         clk_score,
  input  logic         score_reset_n,
  input  logic         core_reset_score_n,

  // write side, from the readout sequencer
  input  logic         beat_in_valid,
  input  logic [255:0] beat_in_data,
  input  logic         commit,
  input  logic         commit_status,
  output logic         room_histogram,
  output logic         room_status,
  output logic         commit_allowed,

  // read side, to the output stage
  output logic         record_available,
  input  logic         read_request,
  output logic         beat_out_valid,
  output logic [255:0] beat_out_data,
  output logic         beat_out_last,
  output logic         beat_out_status
);

  localparam int DESCRIPTORS = 8;
  localparam int DESCRIPTOR_INDEX_BITS = 3;
  localparam int DESCRIPTOR_POINTER_BITS = 4;
  localparam int BEAT_POINTER_BITS = 8;

  logic [DESCRIPTORS-1:0][BEAT_POINTER_BITS-1:0] descriptor_end;
  logic [DESCRIPTORS-1:0]                        descriptor_status;
  logic [DESCRIPTOR_POINTER_BITS-1:0]            descriptor_write_gray;
  logic [DESCRIPTOR_POINTER_BITS-1:0]            descriptor_write_gray_score;
  logic [DESCRIPTOR_POINTER_BITS-1:0]            descriptor_read_gray;
  logic [DESCRIPTOR_POINTER_BITS-1:0]            descriptor_read_gray_core;

  logic                                          write_enable;
  logic [6:0]                                    write_address;
  logic [255:0]                                  write_data;
  logic                                          read_enable;
  logic [6:0]                                    read_address;

  // write side
  rfe_fifo_write #(
    .DESCRIPTORS             (DESCRIPTORS),
    .DESCRIPTOR_INDEX_BITS   (DESCRIPTOR_INDEX_BITS),
    .DESCRIPTOR_POINTER_BITS (DESCRIPTOR_POINTER_BITS),
    .BEAT_POINTER_BITS       (BEAT_POINTER_BITS)
  ) u_write (
    .clk                   (clk_core),
    .reset_n               (core_reset_n),
    .score_reset_n         (score_reset_core_n),
    .scan_en               (scan_en),
    .beat_valid            (beat_in_valid),
    .beat_data             (beat_in_data),
    .commit                (commit),
    .commit_status         (commit_status),
    .room_histogram        (room_histogram),
    .room_status           (room_status),
    .commit_allowed        (commit_allowed),
    .descriptor_end        (descriptor_end),
    .descriptor_status     (descriptor_status),
    .descriptor_write_gray (descriptor_write_gray),
    .descriptor_read_gray  (descriptor_read_gray_core),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_data            (write_data)
  );

  // pointer crossings
  rfe_sync #(
    .WIDTH (DESCRIPTOR_POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (clk_score),
    .data_in  (descriptor_write_gray),
    .data_out (descriptor_write_gray_score)
  );

  rfe_sync #(
    .WIDTH (DESCRIPTOR_POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .data_in  (descriptor_read_gray),
    .data_out (descriptor_read_gray_core)
  );

  // read side
  rfe_fifo_read #(
    .DESCRIPTORS             (DESCRIPTORS),
    .DESCRIPTOR_INDEX_BITS   (DESCRIPTOR_INDEX_BITS),
    .DESCRIPTOR_POINTER_BITS (DESCRIPTOR_POINTER_BITS),
    .BEAT_POINTER_BITS       (BEAT_POINTER_BITS)
  ) u_read (
    .clk                   (clk_score),
    .reset_n               (score_reset_n),
    .core_reset_n          (core_reset_score_n),
    .descriptor_end        (descriptor_end),
    .descriptor_status     (descriptor_status),
    .descriptor_write_gray (descriptor_write_gray_score),
    .descriptor_read_gray  (descriptor_read_gray),
    .record_available      (record_available),
    .read_request          (read_request),
    .beat_valid            (beat_out_valid),
    .beat_last             (beat_out_last),
    .beat_status           (beat_out_status),
    .read_enable           (read_enable),
    .read_address          (read_address)
  );

  // SRAMs, one 64-bit quarter of the beat each
  for (genvar quarter = 0; quarter < NUM_SLICES; quarter++) begin : gen_ram
    rfe_fifo_ram u_ram (
      .scan_en       (scan_en),
      .write_clk     (clk_core),
      .write_reset_n (core_reset_n),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*quarter +: 64]),
      .read_clk      (clk_score),
      .read_reset_n  (score_reset_n),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (beat_out_data[64*quarter +: 64])
    );
  end

endmodule
