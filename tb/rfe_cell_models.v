// Behavioral cells for the Verilator benches, since the kit's models need
// their timing checks to drive them. The RTL's wrapper uses ICGx1, and the
// layouts give the SRAM port gates ICGx8DC, which the scan shift simulation
// runs on its RVT name.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx8DC_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The RTL's rfe_reset_flop is DFFASRHQNx1 in LVT. SETN low clears QN and wins
// over RESETN, as the Liberty's clear_preset_var says. Clear and preset act at
// their levels, and the state takes them at power-up as well, so that a reset
// asserted from the start without an edge still holds the output.
module DFFASRHQNx1_ASAP7_75t_L (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg state;
  reg powered = 1'b0;

  initial powered = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN or posedge powered) begin
    if (!SETN) begin
      state <= 1'b0;
    end else if (!RESETN) begin
      state <= 1'b1;
    end else begin
      state <= ~D;
    end
  end

  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : state;

endmodule
