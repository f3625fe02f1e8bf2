// Hit expander partition of Hopkinsia-RFE
//
// A hit passes seven registers from the pin to the lane outputs: input, decode
// and slot, proximity, table address, table read, record decode and issue.
// Stages two to five hold together on one registered advance signal from the
// issue stage, whose own skid absorbs the items already in flight. Table
// writes and status requests travel the same pipeline, so their effects and
// their status records stay in stream order.
module rfe_expander
  import rfe_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             rst_core_async_n,

  // hit stream
  input  logic                             hit_valid,
  input  logic [127:0]                     hit_data,
  output logic                             hit_ready,

  // lanes to the spine
  output logic [NUM_LANES-1:0]             lane_valid,
  output logic [NUM_LANES*BIN_BITS-1:0]    lane_bin,
  output logic [NUM_LANES*WEIGHT_BITS-1:0] lane_weight,
  output logic [SLOT_BITS-1:0]             lane_slot,
  output logic                             lane_close,
  input  logic [NUM_LANES*NUM_SLICES-1:0]  lane_credit,

  // slot release from the readout
  input  logic                             slot_release_valid,
  input  logic [SLOT_BITS-1:0]             slot_release_id,

  // status records to the output merge
  output logic                             stat_valid,
  output logic [STATUS_BITS-1:0]           stat_data,
  input  logic                             stat_credit,

  // test
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             test_mode,
  input  logic [EXPANDER_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [EXPANDER_SCAN_CHAINS-1:0]  scan_out
);

  logic                                 reset_n;
  logic                                 advance;
  logic                                 advance_next;

  // input stage
  logic                                 take;
  logic                                 head_valid;
  logic [127:0]                         head_data;

  // slot lookup
  logic                                 lookup;
  logic [31:0]                          document;
  logic                                 last;
  logic                                 commit;
  logic [SLOT_BITS-1:0]                 slot;
  logic                                 opened;
  logic                                 stall;

  // decode stage
  logic                                 decode_valid;
  logic                                 decode_hit;
  logic                                 decode_write;
  logic [1:0]                           decode_kind;
  logic [7:0]                           decode_row;
  logic                                 decode_table;
  logic [SLOT_BITS-1:0]                 decode_slot;
  logic                                 decode_opened;
  logic                                 decode_last;
  logic [3:0]                           decode_term;
  logic [2:0]                           decode_field;
  logic [23:0]                          decode_position;
  logic [127:0]                         table_data;

  // proximity stage
  logic                                 proximity_valid;
  logic                                 proximity_hit;
  logic                                 proximity_write;
  logic [1:0]                           proximity_kind;
  logic [7:0]                           proximity_row;
  logic                                 proximity_table;
  logic [SLOT_BITS-1:0]                 proximity_slot;
  logic                                 proximity_opened;
  logic                                 proximity_last;
  logic [3:0]                           proximity_term;
  logic [2:0]                           proximity_field;
  logic                                 proximity_first;
  logic [3:0]                           proximity_position_bucket;
  logic [23:0]                          proximity_position;
  logic                                 proximity_reference_valid;
  logic [23:0]                          proximity_reference;

  // address stage
  logic [1:0]                           table_enable;
  logic [1:0]                           table_write;
  logic [7:0]                           table_address0;
  logic [7:0]                           table_address1;
  logic [127:0]                         table_write_data0;
  logic [127:0]                         table_write_data1;
  logic                                 address_valid;
  logic                                 address_hit;
  logic [1:0]                           address_kind;
  logic [7:0]                           address_row;
  logic                                 address_table;
  logic [SLOT_BITS-1:0]                 address_slot;
  logic                                 address_opened;
  logic                                 address_last;
  logic [3:0]                           address_term;
  logic [3:0]                           address_position_bucket;
  logic [3:0]                           address_distance_bucket;

  // table stage
  logic [127:0]                         table_read_data0;
  logic [127:0]                         table_read_data1;
  logic                                 lookup_valid;
  logic                                 lookup_hit;
  logic [1:0]                           lookup_kind;
  logic [7:0]                           lookup_row;
  logic                                 lookup_table;
  logic [SLOT_BITS-1:0]                 lookup_slot;
  logic                                 lookup_opened;
  logic                                 lookup_last;
  logic [3:0]                           lookup_term;
  logic [3:0]                           lookup_position_bucket;
  logic [3:0]                           lookup_distance_bucket;

  // record stage
  logic                                 record_valid_next;
  logic                                 record_valid;
  logic                                 record_hit;
  logic [1:0]                           record_kind;
  logic [7:0]                           record_row;
  logic                                 record_table;
  logic [SLOT_BITS-1:0]                 record_slot;
  logic                                 record_opened;
  logic                                 record_last;
  logic [NUM_LANES-1:0]                 record_lane_valid;
  logic [NUM_LANES*NUM_SLICES-1:0]      record_queue;
  logic [NUM_LANES*BIN_BITS-1:0]        record_lane_bin;
  logic [NUM_LANES*WEIGHT_BITS-1:0]     record_lane_weight;

  // issue stage
  logic [NUM_LANES*NUM_SLICES-1:0]      available;
  logic [NUM_LANES*NUM_SLICES-1:0]      spend;
  logic                                 status_ready;
  logic                                 hit_fire;
  logic                                 close_fire;
  logic                                 status_fire;
  logic                                 issue_opened;
  logic [1:0]                           issue_kind;
  logic [7:0]                           issue_row;
  logic                                 issue_table;

  // reset pin register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  rfe_expander_input u_input (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .reset_async_n (rst_core_async_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .take          (take),
    .head_valid    (head_valid),
    .head_data     (head_data)
  );

  rfe_expander_slots u_slots (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .lookup             (lookup),
    .document           (document),
    .last               (last),
    .commit             (commit),
    .slot               (slot),
    .opened             (opened),
    .stall              (stall),
    .slot_release_valid (slot_release_valid),
    .slot_release_id    (slot_release_id)
  );

  rfe_expander_decode u_decode (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .advance       (advance),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .take          (take),
    .lookup        (lookup),
    .document      (document),
    .last          (last),
    .commit        (commit),
    .slot          (slot),
    .opened        (opened),
    .stall         (stall),
    .item_valid    (decode_valid),
    .item_hit      (decode_hit),
    .item_write    (decode_write),
    .item_kind     (decode_kind),
    .item_row      (decode_row),
    .item_table    (decode_table),
    .item_slot     (decode_slot),
    .item_opened   (decode_opened),
    .item_last     (decode_last),
    .item_term     (decode_term),
    .item_field    (decode_field),
    .item_position (decode_position),
    .table_data    (table_data)
  );

  rfe_expander_proximity u_proximity (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .advance              (advance),
    .in_valid             (decode_valid),
    .in_hit               (decode_hit),
    .in_write             (decode_write),
    .in_kind              (decode_kind),
    .in_row               (decode_row),
    .in_table             (decode_table),
    .in_slot              (decode_slot),
    .in_opened            (decode_opened),
    .in_last              (decode_last),
    .in_term              (decode_term),
    .in_field             (decode_field),
    .in_position          (decode_position),
    .item_valid           (proximity_valid),
    .item_hit             (proximity_hit),
    .item_write           (proximity_write),
    .item_kind            (proximity_kind),
    .item_row             (proximity_row),
    .item_table           (proximity_table),
    .item_slot            (proximity_slot),
    .item_opened          (proximity_opened),
    .item_last            (proximity_last),
    .item_term            (proximity_term),
    .item_field           (proximity_field),
    .item_first           (proximity_first),
    .item_position_bucket (proximity_position_bucket),
    .item_position        (proximity_position),
    .item_reference_valid (proximity_reference_valid),
    .item_reference       (proximity_reference)
  );

  rfe_expander_address u_address (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .advance              (advance),
    .advance_next         (advance_next),
    .in_valid             (proximity_valid),
    .in_hit               (proximity_hit),
    .in_write             (proximity_write),
    .in_kind              (proximity_kind),
    .in_row               (proximity_row),
    .in_table             (proximity_table),
    .in_slot              (proximity_slot),
    .in_opened            (proximity_opened),
    .in_last              (proximity_last),
    .in_term              (proximity_term),
    .in_field             (proximity_field),
    .in_first             (proximity_first),
    .in_position_bucket   (proximity_position_bucket),
    .in_position          (proximity_position),
    .in_reference_valid   (proximity_reference_valid),
    .in_reference         (proximity_reference),
    .table_data           (table_data),
    .table_enable         (table_enable),
    .table_write          (table_write),
    .table_address0       (table_address0),
    .table_address1       (table_address1),
    .table_write_data0    (table_write_data0),
    .table_write_data1    (table_write_data1),
    .item_valid           (address_valid),
    .item_hit             (address_hit),
    .item_kind            (address_kind),
    .item_row             (address_row),
    .item_table           (address_table),
    .item_slot            (address_slot),
    .item_opened          (address_opened),
    .item_last            (address_last),
    .item_term            (address_term),
    .item_position_bucket (address_position_bucket),
    .item_distance_bucket (address_distance_bucket)
  );

  rfe_expander_table u_table (
    .clk                  (clk_core),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .advance              (advance),
    .table_enable         (table_enable),
    .table_write          (table_write),
    .table_address0       (table_address0),
    .table_address1       (table_address1),
    .table_write_data0    (table_write_data0),
    .table_write_data1    (table_write_data1),
    .table_read_data0     (table_read_data0),
    .table_read_data1     (table_read_data1),
    .in_valid             (address_valid),
    .in_hit               (address_hit),
    .in_kind              (address_kind),
    .in_row               (address_row),
    .in_table             (address_table),
    .in_slot              (address_slot),
    .in_opened            (address_opened),
    .in_last              (address_last),
    .in_term              (address_term),
    .in_position_bucket   (address_position_bucket),
    .in_distance_bucket   (address_distance_bucket),
    .item_valid           (lookup_valid),
    .item_hit             (lookup_hit),
    .item_kind            (lookup_kind),
    .item_row             (lookup_row),
    .item_table           (lookup_table),
    .item_slot            (lookup_slot),
    .item_opened          (lookup_opened),
    .item_last            (lookup_last),
    .item_term            (lookup_term),
    .item_position_bucket (lookup_position_bucket),
    .item_distance_bucket (lookup_distance_bucket)
  );

  rfe_expander_records u_records (
    .clk                (clk_core),
    .reset_n            (reset_n),
    .advance            (advance),
    .table_read_data0   (table_read_data0),
    .table_read_data1   (table_read_data1),
    .in_valid           (lookup_valid),
    .in_hit             (lookup_hit),
    .in_kind            (lookup_kind),
    .in_row             (lookup_row),
    .in_table           (lookup_table),
    .in_slot            (lookup_slot),
    .in_opened          (lookup_opened),
    .in_last            (lookup_last),
    .in_term            (lookup_term),
    .in_position_bucket (lookup_position_bucket),
    .in_distance_bucket (lookup_distance_bucket),
    .valid_next         (record_valid_next),
    .item_valid         (record_valid),
    .item_hit           (record_hit),
    .item_kind          (record_kind),
    .item_row           (record_row),
    .item_table         (record_table),
    .item_slot          (record_slot),
    .item_opened        (record_opened),
    .item_last          (record_last),
    .item_lane_valid    (record_lane_valid),
    .item_queue         (record_queue),
    .item_lane_bin      (record_lane_bin),
    .item_lane_weight   (record_lane_weight)
  );

  rfe_expander_credits u_credits (
    .clk         (clk_core),
    .reset_n     (reset_n),
    .lane_credit (lane_credit),
    .spend       (spend),
    .available   (available)
  );

  rfe_expander_issue u_issue (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .advance          (advance),
    .advance_next     (advance_next),
    .in_valid_next    (record_valid_next),
    .in_valid         (record_valid),
    .in_hit           (record_hit),
    .in_kind          (record_kind),
    .in_row           (record_row),
    .in_table         (record_table),
    .in_slot          (record_slot),
    .in_opened        (record_opened),
    .in_last          (record_last),
    .in_lane_valid    (record_lane_valid),
    .in_queue         (record_queue),
    .in_lane_bin      (record_lane_bin),
    .in_lane_weight   (record_lane_weight),
    .available        (available),
    .spend            (spend),
    .status_ready     (status_ready),
    .hit_fire         (hit_fire),
    .close_fire       (close_fire),
    .status_fire      (status_fire),
    .head_opened      (issue_opened),
    .head_kind        (issue_kind),
    .head_row         (issue_row),
    .head_table       (issue_table),
    .lane_valid       (lane_valid),
    .lane_bin         (lane_bin),
    .lane_weight      (lane_weight),
    .lane_slot        (lane_slot),
    .lane_close       (lane_close)
  );

  rfe_expander_status u_status (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .hit_fire         (hit_fire),
    .close_fire       (close_fire),
    .status_fire      (status_fire),
    .head_opened      (issue_opened),
    .status_ready     (status_ready),
    .head_kind        (issue_kind),
    .head_row         (issue_row),
    .head_table       (issue_table),
    .stat_valid       (stat_valid),
    .stat_data        (stat_data),
    .stat_credit      (stat_credit)
  );

endmodule
