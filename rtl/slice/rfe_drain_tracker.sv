// Close markers that have left W, per slot and bank, and the drain report.
// A slot is drained once the marker of every bank has left W. Markers leave
// each bank in close order, so at most one slot completes in a cycle; the
// lowest complete slot is reported first all the same.
module rfe_drain_tracker
  import rfe_pkg::*;
#(
  localparam int BANK_BITS = $clog2(NUM_BANKS),
  localparam int SLOTS = 2 * NUM_BANKS,
  localparam int USED_SLOT_BITS = BANK_BITS + 1
)(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_BANKS-1:0]       marker_valid,
  input  logic [NUM_BANKS*7-1:0]     marker_row,

  output logic                       report_valid,
  output logic [SLOT_BITS-1:0]       report_slot
);

  logic [NUM_BANKS-1:0] pending [SLOTS];
  logic [SLOTS-1:0]     complete;
  logic [SLOTS-1:0]     report;

  always_comb begin
    logic seen;
    seen = 1'b0;
    report_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      complete[s] = &pending[s];
      report[s] = complete[s] && !seen;
      if (report[s]) begin
        report_slot = SLOT_BITS'(s);
      end
      seen = seen || complete[s];
    end
  end

  assign report_valid = complete != '0;

  // the marker's row holds its slot in its top bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        pending[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (report[s]) begin
            pending[s][b] <= 1'b0;
          end else if (marker_valid[b] && marker_row[b*7 + 7 - USED_SLOT_BITS +: USED_SLOT_BITS] == USED_SLOT_BITS'(s)) begin
            pending[s][b] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
