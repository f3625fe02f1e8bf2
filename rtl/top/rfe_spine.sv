// Own logic of the top: resets, lane queues, readout, feature FIFO and output stage
module rfe_spine
  import rfe_pkg::*;
(
  input  logic                                         clk_core,
  input  logic                                         rst_core_n,
  input  logic                                         clk_score,
  input  logic                                         rst_score_n,
  input  logic                                         scan_en,
  input  logic                                         test_mode,

  // resets of the partitions
  output logic                                         core_reset_n,
  output logic                                         core_reset_async_n,

  // expander
  input  logic [NUM_LANES-1:0]                         lane_valid,
  input  logic [NUM_LANES*BIN_BITS-1:0]                lane_bin,
  input  logic [NUM_LANES*WEIGHT_BITS-1:0]             lane_weight,
  input  logic [SLOT_BITS-1:0]                         lane_slot,
  input  logic                                         lane_close,
  output logic [NUM_LANES*NUM_SLICES-1:0]              lane_credit,
  output logic                                         slot_release_valid,
  output logic [SLOT_BITS-1:0]                         slot_release_id,
  input  logic                                         stat_valid,
  input  logic [STATUS_BITS-1:0]                       stat_data,
  output logic                                         stat_credit,

  // slices
  output logic [NUM_SLICES-1:0][NUM_LANES-1:0]         inc_valid,
  output logic [NUM_SLICES-1:0][NUM_LANES*INC_BITS-1:0] inc_data,
  input  logic [NUM_SLICES-1:0][NUM_LANES-1:0]         inc_credit,
  output logic [NUM_SLICES-1:0]                        ro_req_valid,
  output logic [NUM_SLICES-1:0][SLOT_BITS-1:0]         ro_req_slot,
  output logic [NUM_SLICES-1:0][5:0]                   ro_req_beat,
  input  logic [NUM_SLICES-1:0]                        ro_data_valid,
  input  logic [NUM_SLICES-1:0][63:0]                  ro_data,
  input  logic [NUM_SLICES-1:0]                        drain_valid,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]         drain_slot,

  // feature stream pins
  output logic                                         feat_valid,
  output logic [255:0]                                 feat_data,
  output logic                                         feat_last,
  output logic                                         feat_status,
  input  logic                                         feat_ready
);

  logic                                 score_reset_core_n;
  logic                                 score_reset_async_n;
  logic                                 score_reset_n;
  logic                                 core_reset_score_n;

  logic                                 status_arrival;
  logic                                 status_valid;
  logic [STATUS_BITS-1:0]               status_data;
  logic                                 status_pop;
  logic                                 order_valid;
  logic                                 order_status;
  logic [SLOT_BITS-1:0]                 order_slot;
  logic                                 order_pop;

  logic                                 room_histogram;
  logic                                 room_status;
  logic                                 commit_allowed;
  logic                                 beat_in_valid;
  logic [255:0]                         beat_in_data;
  logic                                 commit;
  logic                                 commit_status;
  logic                                 record_available;
  logic                                 read_request;
  logic                                 beat_out_valid;
  logic [255:0]                         beat_out_data;
  logic                                 beat_out_last;
  logic                                 beat_out_status;

  // resets
  rfe_reset_control u_reset (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_score           (clk_score),
    .rst_score_n         (rst_score_n),
    .test_mode           (test_mode),
    .core_reset_async_n  (core_reset_async_n),
    .core_reset_n        (core_reset_n),
    .score_reset_core_n  (score_reset_core_n),
    .score_reset_async_n (score_reset_async_n),
    .score_reset_n       (score_reset_n),
    .core_reset_score_n  (core_reset_score_n)
  );

  // lanes, one boundary register and eight queues per slice
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_slice
    logic [NUM_LANES-1:0]                queue_write;
    logic [NUM_LANES-1:0][INC_BITS-1:0]  queue_data;

    rfe_lane_register #(
      .SLICE (slice)
    ) u_lane_register (
      .clk         (clk_core),
      .reset_n     (core_reset_n),
      .lane_valid  (lane_valid),
      .lane_bin    (lane_bin),
      .lane_weight (lane_weight),
      .lane_slot   (lane_slot),
      .lane_close  (lane_close),
      .queue_write (queue_write),
      .queue_data  (queue_data)
    );

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
      rfe_lane_queue u_queue (
        .clk         (clk_core),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .write       (queue_write[lane]),
        .write_data  (queue_data[lane]),
        .lane_credit (lane_credit[lane * NUM_SLICES + slice]),
        .inc_valid   (inc_valid[slice][lane]),
        .inc_data    (inc_data[slice][lane * INC_BITS +: INC_BITS]),
        .inc_credit  (inc_credit[slice][lane])
      );
    end
  end

  // records in order
  rfe_status_buffer u_status_buffer (
    .clk         (clk_core),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .stat_valid  (stat_valid),
    .stat_data   (stat_data),
    .stat_credit (stat_credit),
    .arrival     (status_arrival),
    .head_valid  (status_valid),
    .head_data   (status_data),
    .pop         (status_pop)
  );

  rfe_record_order_queue u_order_queue (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .lane_close   (lane_close),
    .lane_slot    (lane_slot),
    .status_valid (status_arrival),
    .head_valid   (order_valid),
    .head_status  (order_status),
    .head_slot    (order_slot),
    .pop          (order_pop)
  );

  // readout
  rfe_readout_sequencer u_readout (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .order_valid        (order_valid),
    .order_status       (order_status),
    .order_slot         (order_slot),
    .order_pop          (order_pop),
    .status_valid       (status_valid),
    .status_data        (status_data),
    .status_pop         (status_pop),
    .ro_req_valid       (ro_req_valid),
    .ro_req_slot        (ro_req_slot),
    .ro_req_beat        (ro_req_beat),
    .ro_data_valid      (ro_data_valid),
    .ro_data            (ro_data),
    .drain_valid        (drain_valid),
    .drain_slot         (drain_slot),
    .slot_release_valid (slot_release_valid),
    .slot_release_id    (slot_release_id),
    .room_histogram     (room_histogram),
    .room_status        (room_status),
    .commit_allowed     (commit_allowed),
    .beat_valid         (beat_in_valid),
    .beat_data          (beat_in_data),
    .commit             (commit),
    .commit_status      (commit_status)
  );

  // feature FIFO
  rfe_feature_fifo u_fifo (
    .scan_en            (scan_en),
    .clk_core           (clk_core),
    .core_reset_n       (core_reset_n),
    .score_reset_core_n (score_reset_core_n),
    .clk_score          (clk_score),
    .score_reset_n      (score_reset_n),
    .core_reset_score_n (core_reset_score_n),
    .beat_in_valid      (beat_in_valid),
    .beat_in_data       (beat_in_data),
    .commit             (commit),
    .commit_status      (commit_status),
    .room_histogram     (room_histogram),
    .room_status        (room_status),
    .commit_allowed     (commit_allowed),
    .record_available   (record_available),
    .read_request       (read_request),
    .beat_out_valid     (beat_out_valid),
    .beat_out_data      (beat_out_data),
    .beat_out_last      (beat_out_last),
    .beat_out_status    (beat_out_status)
  );

  // output stage
  rfe_feature_output u_output (
    .clk              (clk_score),
    .reset_n          (score_reset_n),
    .reset_async_n    (score_reset_async_n),
    .record_available (record_available),
    .read_request     (read_request),
    .beat_valid       (beat_out_valid),
    .beat_data        (beat_out_data),
    .beat_last        (beat_out_last),
    .beat_status      (beat_out_status),
    .feat_valid       (feat_valid),
    .feat_data        (feat_data),
    .feat_last        (feat_last),
    .feat_status      (feat_status),
    .feat_ready       (feat_ready)
  );

endmodule
