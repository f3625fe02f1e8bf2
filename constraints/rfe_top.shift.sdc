# Top level, scan shift

source /opt/signoff/sdc.tcl

# Both clocks at the shift rate
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_score -period 5000 [get_ports clk_score]
set_clock_uncertainty -setup 150 [get_clocks clk_score]
set_clock_uncertainty -hold 8 [get_clocks clk_score]

# Scan shift holds the chains in shift and the clock gates open, and the reset
# synchronizers pass their pins through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rfe_common.sdc

# The FIFO SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

set core [at_mean_arrival clk_core]
set score [at_mean_arrival clk_score]

# Every clocked port at 40% of the shift period
# Spine chains 21 to 23 hold the clk_score flops, every other chain clk_core.
set score_chains {21 22 23}
set core_scan_in {}
set core_scan_out {}
set score_scan_in {}
set score_scan_out {}
for {set chain 0} {$chain < 168} {incr chain} {
  if {$chain in $score_chains} {
    lappend score_scan_in "scan_in\[$chain\]"
    lappend score_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_inputs [get_ports [concat hit_valid hit_data[*] scan_en test_mode $core_scan_in]]
set core_outputs [get_ports [concat hit_ready $core_scan_out]]
set_input_delay {*}$score -max 2000 [get_ports $score_scan_in]
set_input_delay {*}$score -min 0 [get_ports $score_scan_in]
set_output_delay {*}$score -max 2000 [get_ports $score_scan_out]
set_output_delay {*}$score -min 0 [get_ports $score_scan_out]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set score_outputs [get_ports {feat_valid feat_data[*] feat_last feat_status}]
set_input_delay {*}$score -max 2000 [get_ports feat_ready]
set_input_delay {*}$score -min 0 [get_ports feat_ready]
set_output_delay {*}$score -max 2000 $score_outputs
set_output_delay {*}$score -min 0 $score_outputs

source constraints/rfe_top_crossings.sdc
