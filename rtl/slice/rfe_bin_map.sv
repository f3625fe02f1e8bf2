// Bank and row of a bin group (bin[9:4], or a readout beat) within a slice
module rfe_bin_map
  import rfe_pkg::*;
#(
  localparam int BANK_BITS = $clog2(NUM_BANKS)
)(
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [5:0]           group,
  output logic [BANK_BITS-1:0] bank,
  output logic [6:0]           row
);

  // Rows beyond a bank's eight per document come from the low slot bits, so
  // with four banks the top slot bit is dropped by the cast.
  assign bank = group[BANK_BITS-1:0] ^ group[2*BANK_BITS-1:BANK_BITS];
  assign row = 7'({slot, group[5:BANK_BITS]});

endmodule
