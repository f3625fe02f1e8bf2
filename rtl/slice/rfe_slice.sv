// Histogram slice partition: eight increment lanes onto the slice's banks.
// Each lane queues its increments behind its pin register, each bank picks
// one operation a cycle and parks one more lane head in its conflict queue,
// and close markers collected from all lanes enter every bank's queue. After
// reset every bank writes zero to all its rows before it takes any work.
module rfe_slice
  import rfe_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  // increments from the spine
  input  logic [NUM_LANES-1:0]          inc_valid,
  input  logic [NUM_LANES*INC_BITS-1:0] inc_data,
  output logic [NUM_LANES-1:0]          inc_credit,

  // readout
  input  logic                          ro_req_valid,
  input  logic [SLOT_BITS-1:0]          ro_req_slot,
  input  logic [5:0]                    ro_req_beat,
  output logic                          ro_data_valid,
  output logic [63:0]                   ro_data,

  // drain report
  output logic                          drain_valid,
  output logic [SLOT_BITS-1:0]          drain_slot,

  // test
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  // Eight entries hold all increments of one hit that land in one bank, so a
  // single colliding hit never blocks the lanes behind it. A bank retires
  // one operation a cycle, so a deeper queue would not raise its rate.
  localparam int QUEUE_ENTRIES = 8;
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1);
  localparam int ENTRY_BITS = 1 + 7 + 2 + WEIGHT_BITS;

  // pin registers
  logic                          rst_pin_n;
  logic                          rst_n;
  logic [NUM_BANKS-1:0]          rst_bank_n;
  logic [NUM_LANES-1:0]          inc_valid_q;
  logic [NUM_LANES*INC_BITS-1:0] inc_data_q;
  logic                          ro_valid_q;
  logic [SLOT_BITS-1:0]          ro_slot_q;
  logic [5:0]                    ro_beat_q;

  // lanes
  logic [NUM_LANES-1:0]             lane_pop;
  logic [NUM_LANES-1:0]             lane_valid;
  logic [NUM_LANES-1:0]             lane_marker;
  logic [NUM_LANES*BANK_BITS-1:0]   lane_bank;
  logic [NUM_LANES*7-1:0]           lane_row;
  logic [NUM_LANES*2-1:0]           lane_counter;
  logic [NUM_LANES*WEIGHT_BITS-1:0] lane_weight;
  logic [NUM_LANES-1:0]             lane_grant [NUM_BANKS];

  // clear, readout and markers
  logic                  clear_active;
  logic [6:0]            clear_row;
  logic [BANK_BITS-1:0]  readout_bank;
  logic [6:0]            readout_row;
  logic                  marker_ready;
  logic                  marker_push;

  // banks
  logic [NUM_BANKS-1:0]  queue_accept;
  logic [NUM_BANKS-1:0]  readout_valid;
  logic [63:0]           readout_word [NUM_BANKS];
  logic [NUM_BANKS-1:0]  marker_valid;
  logic [NUM_BANKS*7-1:0] marker_row;
  logic                  report_valid;
  logic [SLOT_BITS-1:0]  report_slot;
  logic                  readout_any;
  logic [63:0]           readout_data;

  assign scan_out = '0;

  // reset
  always_ff @(posedge clk_core) begin
    rst_pin_n <= rst_core_n;
    rst_n <= rst_pin_n;
    rst_bank_n <= {NUM_BANKS{rst_pin_n}};
  end

  // input pins
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inc_valid_q <= '0;
      ro_valid_q <= 1'b0;
    end else begin
      inc_valid_q <= inc_valid;
      ro_valid_q <= ro_req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    inc_data_q <= inc_data;
    ro_slot_q <= ro_req_slot;
    ro_beat_q <= ro_req_beat;
  end

  // clear after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  // lane queues
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    rfe_lane_input u_lane (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .in_valid     (inc_valid_q[i]),
      .in_data      (inc_data_q[i*INC_BITS +: INC_BITS]),
      .pop          (lane_pop[i]),
      .head_valid   (lane_valid[i]),
      .head_marker  (lane_marker[i]),
      .head_bank    (lane_bank[i*BANK_BITS +: BANK_BITS]),
      .head_row     (lane_row[i*7 +: 7]),
      .head_counter (lane_counter[i*2 +: 2]),
      .head_weight  (lane_weight[i*WEIGHT_BITS +: WEIGHT_BITS])
    );
  end

  // close markers
  // A lane whose head is a marker waits until every lane has one, and all
  // markers then enter every bank's queue in one cycle.
  assign marker_ready = &(lane_valid & lane_marker);
  assign marker_push = marker_ready && !clear_active && (&queue_accept);

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lane_pop[i] = marker_push;
      for (int b = 0; b < NUM_BANKS; b++) begin
        lane_pop[i] = lane_pop[i] || lane_grant[b][i];
      end
    end
  end

  // credits
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      inc_credit <= '0;
    end else begin
      inc_credit <= lane_pop;
    end
  end

  // readout address
  rfe_bin_map u_readout_map (
    .slot  (ro_slot_q),
    .group (ro_beat_q),
    .bank  (readout_bank),
    .row   (readout_row)
  );

  // banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                   activity;
    logic                   queue_push;
    logic [ENTRY_BITS-1:0]  queue_push_entry;
    logic [1:0]             queue_pop_count;
    logic [COUNT_BITS-1:0]  queue_count;
    logic [ENTRY_BITS-1:0]  queue_head;
    logic [ENTRY_BITS-1:0]  queue_next;
    logic                   op_valid;
    logic                   op_marker;
    logic                   op_read;
    logic                   op_clear;
    logic [6:0]             op_row;
    logic [1:0]             op_counter_a;
    logic [WEIGHT_BITS-1:0] op_weight_a;
    logic [1:0]             op_counter_b;
    logic [WEIGHT_BITS-1:0] op_weight_b;

    rfe_bank_arbiter #(
      .BANK          (b),
      .QUEUE_ENTRIES (QUEUE_ENTRIES)
    ) u_arbiter (
      .clk              (clk_core),
      .rst_n            (rst_bank_n[b]),
      .lane_valid       (lane_valid),
      .lane_marker      (lane_marker),
      .lane_bank        (lane_bank),
      .lane_row         (lane_row),
      .lane_counter     (lane_counter),
      .lane_weight      (lane_weight),
      .lane_grant       (lane_grant[b]),
      .clear_valid      (clear_active),
      .clear_row        (clear_row),
      .readout_valid    (ro_valid_q && (readout_bank == BANK_BITS'(b))),
      .readout_row      (readout_row),
      .marker_push      (marker_push),
      .marker_row       (lane_row[6:0]),
      .queue_count      (queue_count),
      .queue_head       (queue_head),
      .queue_next       (queue_next),
      .queue_accept     (queue_accept[b]),
      .queue_push       (queue_push),
      .queue_push_entry (queue_push_entry),
      .queue_pop_count  (queue_pop_count),
      .activity         (activity),
      .op_valid         (op_valid),
      .op_marker        (op_marker),
      .op_read          (op_read),
      .op_clear         (op_clear),
      .op_row           (op_row),
      .op_counter_a     (op_counter_a),
      .op_weight_a      (op_weight_a),
      .op_counter_b     (op_counter_b),
      .op_weight_b      (op_weight_b)
    );

    rfe_bank #(
      .QUEUE_ENTRIES (QUEUE_ENTRIES)
    ) u_bank (
      .clk              (clk_core),
      .rst_n            (rst_bank_n[b]),
      .scan_en          (scan_en),
      .activity         (activity),
      .queue_push       (queue_push),
      .queue_push_entry (queue_push_entry),
      .queue_pop_count  (queue_pop_count),
      .queue_count      (queue_count),
      .queue_head       (queue_head),
      .queue_next       (queue_next),
      .op_valid         (op_valid),
      .op_marker        (op_marker),
      .op_read          (op_read),
      .op_clear         (op_clear),
      .op_row           (op_row),
      .op_counter_a     (op_counter_a),
      .op_weight_a      (op_weight_a),
      .op_counter_b     (op_counter_b),
      .op_weight_b      (op_weight_b),
      .readout_valid    (readout_valid[b]),
      .readout_word     (readout_word[b]),
      .marker_valid     (marker_valid[b]),
      .marker_row       (marker_row[b*7 +: 7])
    );
  end

  // readout return
  always_comb begin
    readout_any = 1'b0;
    readout_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      readout_any = readout_any || readout_valid[b];
      readout_data = readout_data | (readout_valid[b] ? readout_word[b] : 64'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ro_data_valid <= 1'b0;
    end else begin
      ro_data_valid <= readout_any;
    end
  end

  always_ff @(posedge clk_core) begin
    if (readout_any) begin
      ro_data <= readout_data;
    end
  end

  // drain report
  rfe_drain_tracker u_drain (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .marker_valid (marker_valid),
    .marker_row   (marker_row),
    .report_valid (report_valid),
    .report_slot  (report_slot)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= report_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    drain_slot <= report_slot;
  end

  // protocol checks
  // The checks also watch the reset pin, because the fanned-out reset is
  // itself unknown for the first two edges after power-up.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane_check
    assert property (@(posedge clk_core) disable iff (!rst_core_n || !rst_n) !lane_pop[i] || lane_valid[i]);
    assert property (@(posedge clk_core) disable iff (!rst_core_n || !rst_n) !marker_push || lane_row[i*7 +: 7] == lane_row[6:0]);
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue_check
    assert property (@(posedge clk_core) disable iff (!rst_core_n || !rst_n) COUNT_BITS'(g_bank[b].queue_pop_count) <= g_bank[b].queue_count);
    assert property (@(posedge clk_core) disable iff (!rst_core_n || !rst_n)
                     !g_bank[b].queue_push || g_bank[b].queue_count - COUNT_BITS'(g_bank[b].queue_pop_count) < COUNT_BITS'(QUEUE_ENTRIES));
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n || !rst_n) !ro_valid_q || !clear_active);

endmodule
