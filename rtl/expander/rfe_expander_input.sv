// Hit stream pin registers, registered hit_ready and the input skid
//
// hit_valid and hit_data are captured at the pin every cycle, and a copy of
// hit_ready taken at the same edge tells whether that edge was a transfer.
// hit_ready is registered, so it assumes that a word arrives whenever it was
// high and rises only while the skid can take two more words. After reset it
// stays low until the banks have cleared their rows.
module rfe_expander_input
  import rfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_async_n,

  input  logic         hit_valid,
  input  logic [127:0] hit_data,
  output logic         hit_ready,

  input  logic         take,
  output logic         head_valid,
  output logic [127:0] head_data
);

  localparam int CLEAR_BITS = $clog2(CLEAR_CYCLES);

  logic                  valid_pin;
  logic [127:0]          data_pin;
  logic                  ready_seen;
  logic                  word_valid;
  logic [1:0]            count_next;
  logic [CLEAR_BITS-1:0] clear_count;
  logic                  cleared;
  logic                  ready_next;

  // pin registers
  always_ff @(posedge clk) begin
    valid_pin <= hit_valid;
    data_pin <= hit_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= hit_ready;
  end

  assign word_valid = valid_pin & ready_seen;

  // skid
  rfe_expander_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (word_valid),
    .in_data    (data_pin),
    .pop        (take),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count_next (count_next)
  );

  // bank clear wait, so that hit_ready rises at the edge CLEAR_CYCLES after the
  // first one that sees the reset released
  always_ff @(posedge clk) begin
    if (!reset_n)
      clear_count <= '0;
    else if (!cleared)
      clear_count <= clear_count + 1'b1;
  end

  assign cleared = (clear_count == CLEAR_BITS'(CLEAR_CYCLES - 1));

  // ready
  assign ready_next = reset_n & cleared & ((count_next == 2'd0) | ((count_next == 2'd1) & !hit_ready));

  // hit_ready is cleared asynchronously so that no transfer completes once the
  // core reset is asserted, and stays low for as long as that reset is
  // asserted, from any start (rfe_reset_flop)
  rfe_reset_flop u_hit_ready (
    .clk     (clk),
    .reset_n (reset_async_n),
    .d       (ready_next),
    .q       (hit_ready)
  );

endmodule
