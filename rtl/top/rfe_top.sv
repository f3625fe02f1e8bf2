// Hopkinsia-RFE top level: the spine and the five partitions
module rfe_top
  import rfe_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_score,
  input  logic                       rst_score_n,

  // hit stream, west edge
  input  logic                       hit_valid,
  input  logic [127:0]               hit_data,
  output logic                       hit_ready,

  // feature stream, east edge
  output logic                       feat_valid,
  output logic [255:0]               feat_data,
  output logic                       feat_last,
  output logic                       feat_status,
  input  logic                       feat_ready,

  // test, south edge
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int EXPANDER_SCAN_LSB = SPINE_SCAN_CHAINS;
  localparam int SLICE_SCAN_LSB = SPINE_SCAN_CHAINS + EXPANDER_SCAN_CHAINS;

  logic                                          core_reset_n;
  logic                                          core_reset_async_n;

  logic [NUM_LANES-1:0]                          lane_valid;
  logic [NUM_LANES*BIN_BITS-1:0]                 lane_bin;
  logic [NUM_LANES*WEIGHT_BITS-1:0]              lane_weight;
  logic [SLOT_BITS-1:0]                          lane_slot;
  logic                                          lane_close;
  logic [NUM_LANES*NUM_SLICES-1:0]               lane_credit;
  logic                                          slot_release_valid;
  logic [SLOT_BITS-1:0]                          slot_release_id;
  logic                                          stat_valid;
  logic [STATUS_BITS-1:0]                        stat_data;
  logic                                          stat_credit;

  logic [NUM_SLICES-1:0][NUM_LANES-1:0]          inc_valid;
  logic [NUM_SLICES-1:0][NUM_LANES*INC_BITS-1:0] inc_data;
  logic [NUM_SLICES-1:0][NUM_LANES-1:0]          inc_credit;
  logic [NUM_SLICES-1:0]                         ro_req_valid;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]          ro_req_slot;
  logic [NUM_SLICES-1:0][5:0]                    ro_req_beat;
  logic [NUM_SLICES-1:0]                         ro_data_valid;
  logic [NUM_SLICES-1:0][63:0]                   ro_data;
  logic [NUM_SLICES-1:0]                         drain_valid;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]          drain_slot;

  // spine chains are stitched in layout
  assign scan_out[SPINE_SCAN_CHAINS-1:0] = '0;

  rfe_spine u_spine (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_score          (clk_score),
    .rst_score_n        (rst_score_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .core_reset_async_n (core_reset_async_n),
    .lane_valid         (lane_valid),
    .lane_bin           (lane_bin),
    .lane_weight        (lane_weight),
    .lane_slot          (lane_slot),
    .lane_close         (lane_close),
    .lane_credit        (lane_credit),
    .slot_release_valid (slot_release_valid),
    .slot_release_id    (slot_release_id),
    .stat_valid         (stat_valid),
    .stat_data          (stat_data),
    .stat_credit        (stat_credit),
    .inc_valid          (inc_valid),
    .inc_data           (inc_data),
    .inc_credit         (inc_credit),
    .ro_req_valid       (ro_req_valid),
    .ro_req_slot        (ro_req_slot),
    .ro_req_beat        (ro_req_beat),
    .ro_data_valid      (ro_data_valid),
    .ro_data            (ro_data),
    .drain_valid        (drain_valid),
    .drain_slot         (drain_slot),
    .feat_valid         (feat_valid),
    .feat_data          (feat_data),
    .feat_last          (feat_last),
    .feat_status        (feat_status),
    .feat_ready         (feat_ready)
  );

  rfe_expander u_expander (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .rst_core_async_n   (core_reset_async_n),
    .hit_valid          (hit_valid),
    .hit_data           (hit_data),
    .hit_ready          (hit_ready),
    .lane_valid         (lane_valid),
    .lane_bin           (lane_bin),
    .lane_weight        (lane_weight),
    .lane_slot          (lane_slot),
    .lane_close         (lane_close),
    .lane_credit        (lane_credit),
    .slot_release_valid (slot_release_valid),
    .slot_release_id    (slot_release_id),
    .stat_valid         (stat_valid),
    .stat_data          (stat_data),
    .stat_credit        (stat_credit),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[EXPANDER_SCAN_LSB +: EXPANDER_SCAN_CHAINS]),
    .scan_out           (scan_out[EXPANDER_SCAN_LSB +: EXPANDER_SCAN_CHAINS])
  );

  rfe_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .inc_valid     (inc_valid[0]),
    .inc_data      (inc_data[0]),
    .inc_credit    (inc_credit[0]),
    .ro_req_valid  (ro_req_valid[0]),
    .ro_req_slot   (ro_req_slot[0]),
    .ro_req_beat   (ro_req_beat[0]),
    .ro_data_valid (ro_data_valid[0]),
    .ro_data       (ro_data[0]),
    .drain_valid   (drain_valid[0]),
    .drain_slot    (drain_slot[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rfe_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .inc_valid     (inc_valid[1]),
    .inc_data      (inc_data[1]),
    .inc_credit    (inc_credit[1]),
    .ro_req_valid  (ro_req_valid[1]),
    .ro_req_slot   (ro_req_slot[1]),
    .ro_req_beat   (ro_req_beat[1]),
    .ro_data_valid (ro_data_valid[1]),
    .ro_data       (ro_data[1]),
    .drain_valid   (drain_valid[1]),
    .drain_slot    (drain_slot[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rfe_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .inc_valid     (inc_valid[2]),
    .inc_data      (inc_data[2]),
    .inc_credit    (inc_credit[2]),
    .ro_req_valid  (ro_req_valid[2]),
    .ro_req_slot   (ro_req_slot[2]),
    .ro_req_beat   (ro_req_beat[2]),
    .ro_data_valid (ro_data_valid[2]),
    .ro_data       (ro_data[2]),
    .drain_valid   (drain_valid[2]),
    .drain_slot    (drain_slot[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  rfe_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .inc_valid     (inc_valid[3]),
    .inc_data      (inc_data[3]),
    .inc_credit    (inc_credit[3]),
    .ro_req_valid  (ro_req_valid[3]),
    .ro_req_slot   (ro_req_slot[3]),
    .ro_req_beat   (ro_req_beat[3]),
    .ro_data_valid (ro_data_valid[3]),
    .ro_data       (ro_data[3]),
    .drain_valid   (drain_valid[3]),
    .drain_slot    (drain_slot[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
