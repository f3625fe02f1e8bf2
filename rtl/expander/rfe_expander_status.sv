// Status record builder and its counters
//
// The counters advance as items leave the issue stage, which keeps them in
// stream order, so a record counts exactly the words ahead of its packet.
// They count issue events registered one cycle earlier, to keep the issue
// decision off their adders, so a status item waits while an event is still
// pending. Records are sent against four credits from the output merge.
module rfe_expander_status
  import rfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // issue events
  input  logic                   hit_fire,
  input  logic                   close_fire,
  input  logic                   status_fire,
  input  logic                   head_opened,
  output logic                   status_ready,
  input  logic [1:0]             head_kind,
  input  logic [7:0]             head_row,
  input  logic                   head_table,

  // status records to the output merge
  output logic                   stat_valid,
  output logic [STATUS_BITS-1:0] stat_data,
  input  logic                   stat_credit
);

  logic        credit_pin;
  logic [2:0]  credits;
  logic        credits_nonzero;
  logic        credit_available;
  logic [2:0]  credits_next;
  logic [31:0] hits;
  logic [31:0] documents;
  logic [31:0] packets;
  logic [4:0]  open_documents;
  logic        hit_seen;
  logic        opened_seen;
  logic        close_seen;
  logic        status_seen;
  logic [STATUS_BITS-1:0] record;

  // credit pin register
  always_ff @(posedge clk) begin
    credit_pin <= stat_credit;
  end

  // status credits
  assign credit_available = credits_nonzero | credit_pin;
  assign credits_next = credits + {2'd0, credit_pin} - {2'd0, status_fire};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'd4;
      credits_nonzero <= 1'b1;
    end else begin
      credits <= credits_next;
      credits_nonzero <= (credits_next != 3'd0);
    end
  end

  // issue events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_seen <= 1'b0;
      opened_seen <= 1'b0;
      close_seen <= 1'b0;
      status_seen <= 1'b0;
    end else begin
      hit_seen <= hit_fire;
      opened_seen <= hit_fire & head_opened;
      close_seen <= close_fire;
      status_seen <= status_fire;
    end
  end

  assign status_ready = credit_available & !(hit_seen | close_seen | status_seen);

  // stream counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hits <= '0;
      documents <= '0;
      packets <= '0;
      open_documents <= '0;
    end else begin
      hits <= hits + {31'd0, hit_seen};
      documents <= documents + {31'd0, close_seen};
      packets <= packets + {31'd0, status_seen};
      open_documents <= open_documents + {4'd0, opened_seen} - {4'd0, close_seen};
    end
  end

  // record
  always_comb begin
    record = '0;
    record[STAT_KIND_LSB +: 2] = head_kind;
    record[STAT_ERROR_BIT] = (head_kind == KIND_RESERVED);
    record[STAT_ROW_LSB +: 8] = head_row;
    record[STAT_TABLE_BIT] = head_table;
    record[STAT_OPEN_LSB +: 5] = open_documents;
    record[STAT_HITS_LSB +: 32] = hits;
    record[STAT_DOCS_LSB +: 32] = documents;
    record[STAT_PACKETS_LSB +: 32] = packets;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n)
      stat_valid <= 1'b0;
    else
      stat_valid <= status_fire;
  end

  always_ff @(posedge clk) begin
    if (status_fire)
      stat_data <= record;
  end

  // rules
  assert property (@(posedge clk) disable iff (!reset_n) credits <= 3'd4);
  assert property (@(posedge clk) disable iff (!reset_n) open_documents <= 5'(NUM_SLOTS));

endmodule
