// Reset synchronizer with an asynchronously asserted and a fully clocked output
//
// stage1 and stage2 sample the pin, so rst_sync_n is asserted and released on
// clock edges and never reaches part of a register group. stage2_async is
// cleared by the pin at once and takes stage1 like stage2, so both outputs
// release at the same edge. Its D input is still 0 when the pin rises, so a
// release close to the edge cannot make it metastable.
module rfe_reset_sync (
  input  logic clk,
  input  logic rst_async_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage2_async;

  // clocked assertion and release
  always_ff @(posedge clk) begin
    stage1 <= rst_async_in_n;
    stage2 <= stage1;
  end

  // asynchronous assertion
  always_ff @(posedge clk or negedge rst_async_in_n) begin
    if (!rst_async_in_n) begin
      stage2_async <= 1'b0;
    end else begin
      stage2_async <= stage1;
    end
  end

  // pin control in test mode
  assign rst_async_n = test_mode ? rst_async_in_n : stage2_async;
  assign rst_sync_n = test_mode ? rst_async_in_n : stage2;

endmodule
