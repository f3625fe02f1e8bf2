// Two-clock 128x64 register file of the feature FIFO, full write mask
//
// Each port has its own clock gate, opened only in a cycle that accesses
// that port, because the SRAM draws its clock power at every edge of a clock
// pin whether or not the port is enabled.
module rfe_fifo_ram (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  // port clock gates
  rfe_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable || !write_reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_write_clk)
  );

  rfe_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable || !read_reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (gated_read_clk),
    .wclk      (gated_write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
