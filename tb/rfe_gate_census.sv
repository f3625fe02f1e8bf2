// Every clock gate outside a bank must have a gate check. The bank checks
// judge the bank gates and the bank SRAM port gates.
module rfe_gate_census;
  import rfe_gate_checks_pkg::*;

  string gate;

  // after every check has entered its gate at time 0
  initial begin
    gate = design_path(parent_path($sformatf("%m")));
    #1ps;
    if (!in_bank(gate) && !gates_watched.exists(gate)) begin
      $fatal(1, "gate check %s: no gate check is bound to this clock gate", gate);
    end
  end

endmodule
