// Histogram bank memory, 128 words of 64 bits with one read and one write port
//
// Each port has its own clock gate, opened only in a cycle that accesses
// that port, because the SRAM draws its clock power at every edge of a clock
// pin whether or not the port is enabled.
module rfe_bank_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic read_clk;
  logic write_clk;

  // port clock gates
  rfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
