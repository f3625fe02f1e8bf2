// Document slot manager
//
// A slot is open from the first hit of its document to the last, and busy
// from allocation until the readout releases it. A hit matches its document id
// against the open slots only. A hit that matches none takes the lowest slot
// that is not busy, and waits while every slot is busy.
module rfe_expander_slots
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  // lookup of the head word
  input  logic                 lookup,
  input  logic [31:0]          document,
  input  logic                 last,
  input  logic                 commit,
  output logic [SLOT_BITS-1:0] slot,
  output logic                 opened,
  output logic                 stall,

  // release from the readout
  input  logic                 slot_release_valid,
  input  logic [SLOT_BITS-1:0] slot_release_id
);

  logic [NUM_SLOTS-1:0] busy;
  logic [NUM_SLOTS-1:0] open;
  logic [31:0]          document_id [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] match;
  logic                 matched;
  logic [SLOT_BITS-1:0] match_slot;
  logic                 any_free;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 release_valid;
  logic [SLOT_BITS-1:0] release_id;

  // release pin registers
  always_ff @(posedge clk) begin
    release_valid <= slot_release_valid;
    release_id <= slot_release_id;
  end

  // document match
  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++)
      match[s] = open[s] & (document_id[s] == document);
  end

  always_comb begin
    match_slot = '0;
    for (int s = 0; s < NUM_SLOTS; s++)
      if (match[s])
        match_slot = match_slot | SLOT_BITS'(s);
  end

  assign matched = |match;

  // lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--)
      if (!busy[s])
        free_slot = SLOT_BITS'(s);
  end

  assign any_free = !(&busy);

  assign slot = matched ? match_slot : free_slot;
  assign opened = !matched;
  assign stall = lookup & !matched & !any_free;

  // slot state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      open <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (commit && slot == SLOT_BITS'(s)) begin
          busy[s] <= 1'b1;
          open[s] <= !last;
        end else if (release_valid && release_id == SLOT_BITS'(s)) begin
          busy[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !matched)
      document_id[slot] <= document;
  end

  // rules
  assert property (@(posedge clk) disable iff (!reset_n) !(commit && stall));
  assert property (@(posedge clk) disable iff (!reset_n) (match & (match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!reset_n) (open & ~busy) == '0);
  assert property (@(posedge clk) disable iff (!reset_n) !(release_valid && (!busy[release_id] || open[release_id])));
  assert property (@(posedge clk) disable iff (!reset_n) !(stall && &open));

endmodule
