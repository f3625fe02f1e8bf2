// Expansion table SRAM, 256 words of 128 bits, single port
//
// The clock is gated on the port's enable, because the SRAM draws its clock
// power at every edge whether or not it is enabled.
module rfe_table_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gated_clk;

  // port clock gate
  rfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
