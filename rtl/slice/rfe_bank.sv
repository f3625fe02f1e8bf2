// One histogram bank: conflict queue, read-modify-write pipeline and SRAM.
// R presents the row to the SRAM, D adds the weights to the word and
// saturates, W writes the word back. D takes the word from W when the
// previous operation updated the same row, or the word W was writing while
// this one was at R, because the SRAM returns the old word for a row written
// at the same edge. The whole bank runs on its own gated clock.
module rfe_bank
  import rfe_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 8,
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1),
  localparam int ENTRY_BITS = 1 + 7 + 2 + WEIGHT_BITS
)(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   activity,

  // conflict queue
  input  logic                   queue_push,
  input  logic [ENTRY_BITS-1:0]  queue_push_entry,
  input  logic [1:0]             queue_pop_count,
  output logic [COUNT_BITS-1:0]  queue_count,
  output logic [ENTRY_BITS-1:0]  queue_head,
  output logic [ENTRY_BITS-1:0]  queue_next,

  // operation into R
  input  logic                   op_valid,
  input  logic                   op_marker,
  input  logic                   op_read,
  input  logic                   op_clear,
  input  logic [6:0]             op_row,
  input  logic [1:0]             op_counter_a,
  input  logic [WEIGHT_BITS-1:0] op_weight_a,
  input  logic [1:0]             op_counter_b,
  input  logic [WEIGHT_BITS-1:0] op_weight_b,

  // readout word and close marker leaving W
  output logic                   readout_valid,
  output logic [63:0]            readout_word,
  output logic                   marker_valid,
  output logic [6:0]             marker_row
);

  localparam int COUNTERS = 64 / WEIGHT_BITS;
  localparam int CARRY_LEVELS = $clog2(WEIGHT_BITS);

  // Unsigned add that saturates at all ones. The carries come from a
  // Kogge-Stone prefix tree, because one operand arrives late from the SRAM.
  function automatic logic [WEIGHT_BITS-1:0] saturating_add(input logic [WEIGHT_BITS-1:0] a,
                                                            input logic [WEIGHT_BITS-1:0] b);
    logic [WEIGHT_BITS-1:0] half_sum;
    logic [WEIGHT_BITS-1:0] carry_generate;
    logic [WEIGHT_BITS-1:0] carry_propagate;
    logic [WEIGHT_BITS-1:0] next_generate;
    logic [WEIGHT_BITS-1:0] next_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    for (int level = 0; level < CARRY_LEVELS; level++) begin
      for (int i = 0; i < WEIGHT_BITS; i++) begin
        if (i >= (1 << level)) begin
          next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - (1 << level)]);
          next_propagate[i] = carry_propagate[i] & carry_propagate[i - (1 << level)];
        end else begin
          next_generate[i] = carry_generate[i];
          next_propagate[i] = carry_propagate[i];
        end
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    saturating_add = (half_sum ^ {carry_generate[WEIGHT_BITS-2:0], 1'b0}) | {WEIGHT_BITS{carry_generate[WEIGHT_BITS-1]}};
  endfunction

  logic                   gated_clk;
  logic                   gate_enable;

  logic                   r_valid;
  logic                   r_read;
  logic                   r_marker;
  logic                   r_clear;
  logic [6:0]             r_row;
  logic [1:0]             r_counter_a;
  logic [WEIGHT_BITS-1:0] r_weight_a;
  logic [1:0]             r_counter_b;
  logic [WEIGHT_BITS-1:0] r_weight_b;
  logic                   match_previous;
  logic                   match_written;
  logic [WEIGHT_BITS-1:0] pair_weight;
  logic [WEIGHT_BITS-1:0] r_weight [COUNTERS];

  logic                   d_valid;
  logic                   d_write;
  logic                   d_marker;
  logic                   d_return;
  logic                   d_clear;
  logic [6:0]             d_row;
  logic [WEIGHT_BITS-1:0] d_weight [COUNTERS];
  logic                   d_use_ram;
  logic                   d_use_previous;
  logic [63:0]            d_forward_word;
  logic [63:0]            ram_word;
  logic [63:0]            early_word;
  logic [63:0]            d_word;
  logic [63:0]            d_result;

  logic                   w_write;
  logic                   w_marker;
  logic [6:0]             w_row;
  logic [63:0]            w_data;

  // clock gate
  // Reset opens the gate so that the gated control registers are cleared
  // from any start state.
  assign gate_enable = !rst_n || activity || r_valid || d_valid || w_write || w_marker || readout_valid;

  rfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // conflict queue
  rfe_conflict_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (QUEUE_ENTRIES)
  ) u_queue (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_entry (queue_push_entry),
    .pop_count  (queue_pop_count),
    .count      (queue_count),
    .head       (queue_head),
    .next       (queue_next)
  );

  // R stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_valid <= op_valid;
      r_read <= op_valid && op_read;
    end
  end

  // Data registers load whenever the bank clock runs, qualified by the
  // valid bits, which keeps enable muxes off the arbitration and D paths.
  always_ff @(posedge gated_clk) begin
    r_marker <= op_marker;
    r_clear <= op_clear;
    r_row <= op_row;
    r_counter_a <= op_counter_a;
    r_weight_a <= op_weight_a;
    r_counter_b <= op_counter_b;
    r_weight_b <= op_weight_b;
  end

  // forwarding decisions for D
  assign match_previous = d_write && (d_row == r_row);
  assign match_written = w_write && (w_row == r_row);

  // weights per counter
  // Two merged increments of one counter are added here, saturated, so that
  // D still adds one weight to each counter.
  assign pair_weight = saturating_add(r_weight_a, r_weight_b);

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (r_counter_a == 2'(c) && r_counter_b == 2'(c)) begin
        r_weight[c] = pair_weight;
      end else if (r_counter_a == 2'(c)) begin
        r_weight[c] = r_weight_a;
      end else if (r_counter_b == 2'(c)) begin
        r_weight[c] = r_weight_b;
      end else begin
        r_weight[c] = '0;
      end
    end
  end

  // D stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_write <= 1'b0;
      d_marker <= 1'b0;
      d_return <= 1'b0;
    end else begin
      d_valid <= r_valid;
      d_write <= r_valid && !r_marker;
      d_marker <= r_valid && r_marker;
      d_return <= r_valid && r_read && r_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    d_clear <= r_clear;
    d_row <= r_row;
    d_weight <= r_weight;
    d_use_previous <= match_previous;
    d_use_ram <= !match_previous && !match_written;
    d_forward_word <= w_data;
  end

  // D loop: SRAM word, one forwarding mux, add, saturate
  assign early_word = d_use_previous ? w_data : d_forward_word;
  assign d_word = d_use_ram ? ram_word : early_word;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      d_result[c*WEIGHT_BITS +: WEIGHT_BITS] = d_clear ? '0 : saturating_add(d_word[c*WEIGHT_BITS +: WEIGHT_BITS], d_weight[c]);
    end
  end

  // W stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_marker <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      w_write <= d_write;
      w_marker <= d_marker;
      readout_valid <= d_return;
    end
  end

  always_ff @(posedge gated_clk) begin
    w_row <= d_row;
    w_data <= d_result;
  end

  always_ff @(posedge gated_clk) begin
    if (d_return) begin
      readout_word <= d_word;
    end
  end

  assign marker_valid = w_marker;
  assign marker_row = w_row;

  // SRAM
  rfe_bank_ram u_ram (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (r_read),
    .read_address  (r_row),
    .write_enable  (w_write),
    .write_address (w_row),
    .write_data    (w_data),
    .write_mask    ('1),
    .read_data     (ram_word)
  );

endmodule
