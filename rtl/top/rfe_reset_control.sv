// Reset synchronizers of both clocks and the crossing of each reset into the other clock
module rfe_reset_control (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_score,
  input  logic rst_score_n,
  input  logic test_mode,

  // core clock
  output logic core_reset_async_n,
  output logic core_reset_n,
  output logic score_reset_core_n,

  // score clock
  output logic score_reset_async_n,
  output logic score_reset_n,
  output logic core_reset_score_n
);

  logic score_reset_crossed_n;
  logic core_reset_crossed_n;

  // own clocks
  rfe_reset_sync u_core_reset (
    .clk            (clk_core),
    .rst_async_in_n (rst_core_n),
    .test_mode      (test_mode),
    .rst_async_n    (core_reset_async_n),
    .rst_sync_n     (core_reset_n)
  );

  rfe_reset_sync u_score_reset (
    .clk            (clk_score),
    .rst_async_in_n (rst_score_n),
    .test_mode      (test_mode),
    .rst_async_n    (score_reset_async_n),
    .rst_sync_n     (score_reset_n)
  );

  // crossings from the synchronized register of the other clock
  rfe_sync #(
    .WIDTH (1)
  ) u_score_to_core (
    .clk      (clk_core),
    .data_in  (score_reset_n),
    .data_out (score_reset_crossed_n)
  );

  rfe_sync #(
    .WIDTH (1)
  ) u_core_to_score (
    .clk      (clk_score),
    .data_in  (core_reset_n),
    .data_out (core_reset_crossed_n)
  );

  assign score_reset_core_n = test_mode ? rst_score_n : score_reset_crossed_n;
  assign core_reset_score_n = test_mode ? rst_core_n : core_reset_crossed_n;

endmodule
