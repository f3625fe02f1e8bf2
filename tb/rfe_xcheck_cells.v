// The four-state reset run reads the kit's RVT cell models, which have no LVT
// names. The RTL's rfe_reset_flop is DFFASRHQNx1 in LVT, whose function is the
// RVT cell's.
module DFFASRHQNx1_ASAP7_75t_L (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  DFFASRHQNx1_ASAP7_75t_R u_rvt (
    .QN     (QN),
    .D      (D),
    .RESETN (RESETN),
    .SETN   (SETN),
    .CLK    (CLK)
  );

endmodule
