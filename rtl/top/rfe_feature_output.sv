// Output stage of the feature stream on clk_score, with a three-beat prefetch
//
// The output flops load whenever feat_valid is low or feat_ready is high, and
// feat_ready goes straight to that load enable, because a registered ready
// would halve the stream. SRAM reads are requested from registered state only:
// a read is issued while the prefetch entries, plus the reads still in
// flight, leave room for its beat. A beat that finds the prefetch empty while
// the output loads goes straight to the output flops, so with feat_ready high
// one beat leaves per cycle with two reads in flight.
module rfe_feature_output
  import rfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_async_n,

  // FIFO read side
  input  logic         record_available,
  output logic         read_request,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_status,

  // feature stream pins
  output logic         feat_valid,
  output logic [255:0] feat_data,
  output logic         feat_last,
  output logic         feat_status,
  input  logic         feat_ready
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0][255:0] entry_data;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0]        entry_status;
  logic [1:0]              read_pointer;
  logic [1:0]              write_pointer;
  logic [1:0]              count;
  logic [1:0]              in_flight;

  logic                    load;
  logic                    load_beat;
  logic                    stored;
  logic                    pop;
  logic                    push;
  logic                    next_valid;
  logic [255:0]            next_data;
  logic                    next_last;
  logic                    next_status;

  // read requests
  assign read_request = reset_n && record_available && ((3'(count) + 3'(in_flight)) < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(read_request) - 2'(beat_valid);
    end
  end

  // prefetch entries
  assign load = !feat_valid || feat_ready;
  assign stored = (count != '0);
  assign pop = load && stored;
  assign push = beat_valid && !(load && !stored);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry_data[write_pointer] <= beat_data;
      entry_last[write_pointer] <= beat_last;
      entry_status[write_pointer] <= beat_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // next output beat
  assign next_valid = stored || beat_valid;

  always_comb begin
    next_data = beat_data;
    next_last = beat_last;
    next_status = beat_status;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (stored && (read_pointer == 2'(entry))) begin
        next_data = entry_data[entry];
        next_last = entry_last[entry];
        next_status = entry_status[entry];
      end
    end
  end

  // output flops
  always_ff @(posedge clk or negedge reset_async_n) begin
    if (!reset_async_n) begin
      feat_valid <= 1'b0;
    end else if (!reset_n) begin
      feat_valid <= 1'b0;
    end else if (load) begin
      feat_valid <= next_valid;
    end
  end

  // the beat flops load only with a beat, so they never take an unknown idle value
  assign load_beat = load && next_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feat_last <= 1'b0;
      feat_status <= 1'b0;
    end else if (load_beat) begin
      feat_last <= next_last;
      feat_status <= next_status;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      feat_data <= next_data;
    end
  end

  // prefetch rules
  assert property (@(posedge clk) disable iff (!reset_n) push |-> ((count < 2'(DEPTH)) || pop));
  assert property (@(posedge clk) disable iff (!reset_n) (3'(count) + 3'(in_flight)) <= 3'(DEPTH));
  assert property (@(posedge clk) disable iff (!reset_n || !reset_async_n) (feat_valid && !feat_ready) |=> (feat_valid && $stable(feat_data) && $stable(feat_last)));

endmodule
