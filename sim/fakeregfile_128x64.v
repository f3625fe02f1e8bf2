// Simulation model of the 128x64 1R1W register file, from its Liberty pins
module fakeregfile_128x64 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input              wen_in,
  input      [6:0]   raddr_in,
  input      [6:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  // A read and a write of one row at the same edge return the old word,
  // because both are nonblocking updates of the same time step.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
