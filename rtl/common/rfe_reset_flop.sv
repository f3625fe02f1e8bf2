// Register with an active-low asynchronous clear, as the kit's cell
//
// For an output that must stay low for as long as its reset is asserted,
// from any start. The cell's clear acts at the reset's level in its timing
// and simulation models, as in silicon. An RTL register that clears on the
// reset's falling edge keeps its power-up value up to the next clock edge
// when its reset is already asserted at power-up, which the top's gate-level
// simulation met at hit_ready from one random start. The cell is the one that
// synthesis chose for such a register in release 1.0, so the layout and the
// timing views keep that register as it was.
module rfe_reset_flop (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic q_n;

  DFFASRHQNx1_ASAP7_75t_L u_cell (
    .CLK    (clk),
    .D      (d),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (q_n)
  );

  assign q = ~q_n;

endmodule
