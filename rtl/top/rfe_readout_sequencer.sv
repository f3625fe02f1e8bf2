// Readout of the records at the head of the order queue into the feature FIFO
//
// A status record is written as one beat, a cycle after it is taken so that
// the beat's source select comes from a register. A histogram waits until all four
// slices have reported its slot drained and the FIFO has room for 64 beats,
// then one read request goes to every slice per cycle for beats 0 to 63. The
// four 64-bit words of a beat come back in the same cycle and are written
// as one beat. After the last beat the record is committed, which waits while
// a score reset is seen, and the slot goes back to the expander.
module rfe_readout_sequencer
  import rfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // record order queue
  input  logic                                  order_valid,
  input  logic                                  order_status,
  input  logic [SLOT_BITS-1:0]                  order_slot,
  output logic                                  order_pop,

  // status buffer
  input  logic                                  status_valid,
  input  logic [STATUS_BITS-1:0]                status_data,
  output logic                                  status_pop,

  // slice pins
  output logic [NUM_SLICES-1:0]                 ro_req_valid,
  output logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  ro_req_slot,
  output logic [NUM_SLICES-1:0][5:0]            ro_req_beat,
  input  logic [NUM_SLICES-1:0]                 ro_data_valid,
  input  logic [NUM_SLICES-1:0][63:0]           ro_data,
  input  logic [NUM_SLICES-1:0]                 drain_valid,
  input  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  drain_slot,

  // expander pins
  output logic                                  slot_release_valid,
  output logic [SLOT_BITS-1:0]                  slot_release_id,

  // feature FIFO write side
  input  logic                                  room_histogram,
  input  logic                                  room_status,
  input  logic                                  commit_allowed,
  output logic                                  beat_valid,
  output logic [255:0]                          beat_data,
  output logic                                  commit,
  output logic                                  commit_status
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_STATUS,
    STATE_REQUEST,
    STATE_COLLECT,
    STATE_COMMIT
  } state_t;

  state_t                                state;
  logic                                  record_status;
  logic [SLOT_BITS-1:0]                  record_slot;
  logic [5:0]                            request_beat;
  logic [5:0]                            received_beat;

  logic [NUM_SLICES-1:0]                 drain_valid_q;
  logic [NUM_SLICES-1:0][SLOT_BITS-1:0]  drain_slot_q;
  logic [NUM_SLICES-1:0][NUM_SLOTS-1:0]  drained;
  logic [NUM_SLICES-1:0]                 ro_valid_q;
  logic [NUM_SLICES-1:0][63:0]           ro_data_q;

  logic                                  head_drained;
  logic                                  start_status;
  logic                                  write_status;
  logic                                  start_histogram;
  logic                                  gathered;
  logic                                  finish;

  // slice pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid_q <= '0;
      ro_valid_q <= '0;
    end else begin
      drain_valid_q <= drain_valid;
      ro_valid_q <= ro_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_slot_q <= drain_slot;
    ro_data_q <= ro_data;
  end

  // drained slots per slice
  always_comb begin
    head_drained = 1'b1;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      head_drained = head_drained && drained[slice][order_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained <= '0;
    end else begin
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (finish && !record_status) begin
          drained[slice][record_slot] <= 1'b0;
        end
        if (drain_valid_q[slice]) begin
          drained[slice][drain_slot_q[slice]] <= 1'b1;
        end
      end
    end
  end

  // record start and end
  assign start_status = (state == STATE_IDLE) && order_valid && order_status && room_status;
  assign write_status = (state == STATE_STATUS);
  assign start_histogram = (state == STATE_IDLE) && order_valid && !order_status && head_drained && room_histogram;
  assign gathered = ro_valid_q[0] && ((state == STATE_REQUEST) || (state == STATE_COLLECT));
  assign finish = (state == STATE_COMMIT) && commit_allowed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      record_status <= 1'b0;
      record_slot <= '0;
      request_beat <= '0;
      received_beat <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_status) begin
            record_status <= 1'b1;
            state <= STATE_STATUS;
          end else if (start_histogram) begin
            record_status <= 1'b0;
            record_slot <= order_slot;
            request_beat <= '0;
            received_beat <= '0;
            state <= STATE_REQUEST;
          end
        end
        STATE_STATUS: begin
          state <= STATE_COMMIT;
        end
        STATE_REQUEST: begin
          request_beat <= request_beat + 1'b1;
          if (request_beat == 6'(BEATS_PER_HISTOGRAM - 1)) begin
            state <= STATE_COLLECT;
          end
        end
        STATE_COLLECT: begin
          if (gathered && (received_beat == 6'(BEATS_PER_HISTOGRAM - 1))) begin
            state <= STATE_COMMIT;
          end
        end
        default: begin
          if (finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (gathered) begin
        received_beat <= received_beat + 1'b1;
      end
    end
  end

  // read requests, one register set per slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ro_req_valid <= '0;
    end else begin
      ro_req_valid <= {NUM_SLICES{state == STATE_REQUEST}};
    end
  end

  always_ff @(posedge clk) begin
    ro_req_slot <= {NUM_SLICES{record_slot}};
    ro_req_beat <= {NUM_SLICES{request_beat}};
  end

  // beats to the FIFO
  assign beat_valid = write_status || gathered;
  assign beat_data = write_status ? {128'b0, status_data} : {ro_data_q[3], ro_data_q[2], ro_data_q[1], ro_data_q[0]};
  assign status_pop = write_status;
  assign order_pop = finish;
  assign commit = finish;
  assign commit_status = record_status;

  // slot release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= finish && !record_status;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_id <= record_slot;
  end

  // slices answer together, and only while a histogram is read
  assert property (@(posedge clk) disable iff (!reset_n) (ro_valid_q == '0) || (ro_valid_q == '1));
  assert property (@(posedge clk) disable iff (!reset_n) ro_valid_q[0] |-> ((state == STATE_REQUEST) || (state == STATE_COLLECT)));
  assert property (@(posedge clk) disable iff (!reset_n) write_status |-> status_valid);

endmodule
