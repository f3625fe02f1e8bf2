`timescale 1ns/1ps

// Four-state check that no control output of rfe_top is unknown once reset has acted
module rfe_xcheck_tb;
  import rfe_pkg::TOP_SCAN_CHAINS;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real SCORE_PERIOD_NS = 0.909;
  localparam real RESET_NS = 14.8;
  localparam int CORE_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_score = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_score_n = 1'b1;
  logic hit_valid = 1'b0;
  logic [127:0] hit_data = '0;
  logic feat_ready = 1'b1;
  wire hit_ready;
  wire feat_valid;
  wire [255:0] feat_data;
  wire feat_last;
  wire feat_status;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  rfe_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_score(clk_score),
    .rst_score_n(rst_score_n),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .feat_valid(feat_valid),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .feat_status(feat_status),
    .feat_ready(feat_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({TOP_SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  int errors = 0;
  int beats = 0;
  int status_beats = 0;
  bit core_checked = 1'b0;
  bit score_checked = 1'b0;
  int core_reset_edges = 0;
  int score_reset_edges = 0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.2;
    forever begin
      #(SCORE_PERIOD_NS / 2.0) clk_score = ~clk_score;
    end
  end

  // Checks at every edge. From a random start the pin flop's clear acts only at
  // the first edge of a reset, so outputs in reset are judged from the second.
  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > 1 && hit_ready !== 1'b0) begin
      errors++;
      $error("hit_ready is %b while rst_core_n is asserted", hit_ready);
    end
    if (core_checked && $isunknown(hit_ready)) begin
      errors++;
      $error("hit_ready is unknown after reset");
    end
  end

  always @(posedge clk_score) begin
    score_reset_edges = rst_score_n ? 0 : score_reset_edges + 1;
    if (score_reset_edges > 1 && feat_valid !== 1'b0) begin
      errors++;
      $error("feat_valid is %b while rst_score_n is asserted", feat_valid);
    end
    if (score_checked && $isunknown({feat_valid, feat_last, feat_status})) begin
      errors++;
      $error("feat_valid, feat_last, feat_status are %b after reset", {feat_valid, feat_last, feat_status});
    end
    // the banks are cleared after reset and the tables written, so every beat is known too
    if (score_checked && feat_valid === 1'b1 && feat_ready) begin
      beats++;
      if (feat_status === 1'b1) begin
        status_beats++;
      end
      if ($isunknown(feat_data)) begin
        errors++;
        $error("beat %0d on the port has unknown bits", beats);
      end
    end
  end

  task automatic send(logic [127:0] word);
    hit_data <= word;
    hit_valid <= 1'b1;
    @(posedge clk_core);
    while (hit_ready !== 1'b1) begin
      @(posedge clk_core);
    end
    hit_valid <= 1'b0;
  endtask

  initial begin
    // The design's assertions are disabled by its clocked resets, which are
    // unknown or random until the first edges of the pin reset have passed
    // the synchronizers. They are switched on once reset has acted.
    $assertoff;

    // both resets of the minimum length from an unknown state
    #0.05;
    rst_core_n = 1'b0;
    rst_score_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_score_n = 1'b1;
    core_checked = 1'b1;
    score_checked = 1'b1;

    repeat (4) @(posedge clk_core);
    $asserton;

    // a table row, one document that uses it, and a status request
    repeat (166) @(posedge clk_core);
    send({2'd1, 117'd0, 1'b0, 8'h01});
    send({1'b1, 3'd0, 2'd0, 10'h155, 16'd9, 96'd0});
    send({2'd1, 117'd0, 1'b1, 8'h01});
    send(128'd0);
    send({64'd0, 1'b1, 4'd0, 3'd0, 32'h00c0ffee, 24'd5});
    send({2'd2, 126'd0});
    repeat (CORE_CYCLES) @(posedge clk_core);

    if (status_beats != 3 || beats != 67) begin
      errors++;
      $error("%0d beats with %0d status beats arrived, 64 and 3 expected", beats, status_beats);
    end
    if (errors == 0) begin
      $display("xcheck: control outputs known from reset on, %0d beats", beats);
    end
    $finish;
  end

endmodule
