// Status records from the expander, held until the readout writes them, with their credits
module rfe_status_buffer
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // expander pins
  input  logic                   stat_valid,
  input  logic [STATUS_BITS-1:0] stat_data,
  output logic                   stat_credit,

  // arrival to the record order queue
  output logic                   arrival,

  // head to the readout sequencer
  output logic                   head_valid,
  output logic [STATUS_BITS-1:0] head_data,
  input  logic                   pop
);

  localparam int DEPTH = 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                                 valid_q;
  logic [STATUS_BITS-1:0]               data_q;
  logic [DEPTH-1:0][STATUS_BITS-1:0]    entries;
  logic [POINTER_BITS-1:0]              read_pointer;
  logic [POINTER_BITS-1:0]              write_pointer;
  logic [COUNT_BITS-1:0]                count;
  logic [DEPTH-1:0]                     entry_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= stat_data;
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic [STATUS_BITS-1:0] entry_q;

    rfe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((valid_q && write_pointer == POINTER_BITS'(entry)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= data_q;
    end

    assign entries[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      stat_credit <= 1'b0;
    end else begin
      if (valid_q) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(valid_q) - COUNT_BITS'(pop);
      stat_credit <= pop;
    end
  end

  assign arrival = valid_q;
  assign head_valid = (count != '0);
  assign head_data = entries[read_pointer];

  // credit rules
  assert property (@(posedge clk) disable iff (!reset_n) valid_q |-> (count < COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (!reset_n) pop |-> head_valid);

endmodule
