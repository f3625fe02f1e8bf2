// Stop and run checks on one clock gate outside the banks
package rfe_gate_checks_pkg;

  // gate paths below the testbench's design instance
  bit gates_watched [string];

  function automatic string design_path(input string path);
    int dots = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) begin
          return path.substr(i + 1, path.len() - 1);
        end
      end
    end
    return path;
  endfunction

  function automatic string parent_path(input string path);
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        return path.substr(0, i - 1);
      end
    end
    return "";
  endfunction

  function automatic bit in_bank(input string path);
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module rfe_gate_checks
  import rfe_gate_checks_pkg::*;
#(
  parameter string GATE = "u_gate"
)(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic used,
  input logic gated_clk
);

  string gate;
  longint cycle = 0;
  bit armed = 1'b0;
  int rises = 0;

  // taken at the falling edge of clk
  bit judged = 1'b0;
  bit was_used = 1'b0;

  initial begin
    gate = {design_path(parent_path($sformatf("%m"))), ".", GATE};
    gates_watched[gate] = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge gated_clk) begin
    rises++;
  end

  // The gate's latch follows its enable while clk is low and closes at the
  // rising edge. Every enable term changes only at rising edges, so the
  // sample taken at a falling edge decides the pulse that follows it.
  always @(negedge clk) begin
    if (judged && !was_used && rises > 0) begin
      $error("gate check %s cycle %0d: gated clock rose with its registers or port idle", gate, cycle);
    end
    if (judged && was_used && rises == 0) begin
      $error("gate check %s cycle %0d: gated clock did not rise for an access", gate, cycle);
    end

    if (!rst_n) begin
      armed = 1'b1;
    end
    judged = armed && rst_n && !scan_en;
    was_used = used;
    rises = 0;
  end

endmodule
