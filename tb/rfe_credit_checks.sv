// Credit check and back-pressure hold on one spine lane queue
package rfe_credit_checks_pkg;

  // queue whose turn it is to be held
  int hold_turn = 0;

endpackage

module rfe_credit_checks
  import rfe_pkg::*;
  import rfe_gate_checks_pkg::*;
  import rfe_credit_checks_pkg::*;
#(
  parameter int FULL_CYCLES = 32,
  parameter int HOLD_LIMIT = 512
)(
  input logic                               clk,
  input logic                               reset_n,
  input logic                               write,
  input logic [$clog2(QUEUE_DEPTH + 1)-1:0] count
);

  localparam int QUEUES = NUM_LANES * NUM_SLICES;
  localparam real SWITCH_DELAY_NS = 0.05;

  string queue;
  int index;
  string test_name = "";
  bit holding_run = 1'b0;
  longint cycle = 0;
  bit armed = 1'b0;
  bit held = 1'b0;
  int held_cycles = 0;
  int full_cycles = 0;
  bit filled_while_held = 1'b0;

  function automatic int number_after(input string path, input string key);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return path.substr(i + key.len(), path.len() - 1).atoi();
      end
    end
    return -1;
  endfunction

  // The queue's index is the expander's credit counter, lane * 4 + slice.
  initial begin
    queue = design_path(parent_path($sformatf("%m")));
    index = number_after(queue, "gen_lane[") * NUM_SLICES + number_after(queue, "gen_slice[");
    if (number_after(queue, "gen_lane[") < 0 || number_after(queue, "gen_slice[") < 0 || index >= QUEUES) begin
      $fatal(1, "credit check %s: no lane and slice in the queue's path", queue);
    end

    // Only the random and config runs hold the queues. The other runs time
    // their hits against a rate or an exact cycle count, play cases whose
    // timing is their point, or place resets by a measured close.
    void'($value$plusargs("test=%s", test_name));
    holding_run = test_name == "random" || test_name == "config";
  end

  always @(posedge clk) begin
    cycle++;
  end

  // The queue's inputs change only at rising edges, so they are judged at the
  // falling edge between them.
  always @(negedge clk) begin
    if (armed && reset_n && write && count >= QUEUE_DEPTH) begin
      $error("credit check %s cycle %0d: entry arrived with %0d entries held (expander credit %0d)", queue, cycle, count, index);
    end

    if (held && count == QUEUE_DEPTH) begin
      filled_while_held = 1'b1;
    end

    if (!reset_n) begin
      armed = 1'b1;
    end
  end

  // The queues take turns to stop sending to their slice, so that each fills
  // and the expander's credits for it run out. A turn ends once the queue has
  // been full for FULL_CYCLES, or after HOLD_LIMIT cycles when too little
  // traffic comes for it. The slice's credits are still counted while the
  // queue is held. The hold is switched shortly after a rising edge rather
  // than at the falling edge, because the gate checks sample the queue's push
  // there.
  always @(posedge clk) begin
    #(SWITCH_DELAY_NS);
    if (holding_run && armed && reset_n && hold_turn == index) begin
      if (!held) begin
        force rfe_lane_queue.send = 1'b0;
        held = 1'b1;
        held_cycles = 0;
        full_cycles = 0;
      end
      held_cycles++;
      if (count == QUEUE_DEPTH) begin
        full_cycles++;
      end
      if (full_cycles >= FULL_CYCLES || held_cycles >= HOLD_LIMIT) begin
        release rfe_lane_queue.send;
        held = 1'b0;
        hold_turn = (index + 1) % QUEUES;
      end
    end
    else if (held) begin
      release rfe_lane_queue.send;
      held = 1'b0;
    end
  end

  final begin
    if (holding_run && !filled_while_held) begin
      $error("credit check %s: the queue never filled while held, so its credits were not tested", queue);
    end
  end

endmodule
