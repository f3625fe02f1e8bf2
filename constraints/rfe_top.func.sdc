# Top level, functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]
set_clock_uncertainty -setup 22.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_score
create_clock -name clk_score -period 909.0 [get_ports clk_score]
set_clock_uncertainty -setup 27.3 [get_clocks clk_score]
set_clock_uncertainty -hold 8 [get_clocks clk_score]

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rfe_common.sdc

# The FIFO SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

set core [at_mean_arrival clk_core]
set score [at_mean_arrival clk_score]

# Hit stream, west edge
set_input_delay {*}$core -max 296.3 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 296.3 [get_ports hit_ready]
set_output_delay {*}$core -min 0 [get_ports hit_ready]

# Feature stream, east edge
# feat_ready drives the load enable of the output flops without a pin register.
set features [get_ports {feat_valid feat_data[*] feat_last feat_status}]
set_output_delay {*}$score -max 363.7 $features
set_output_delay {*}$score -min 0 $features
set_input_delay {*}$score -max 409.1 [get_ports feat_ready]
set_input_delay {*}$score -min 0 [get_ports feat_ready]

# Test, south edge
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
set_input_delay {*}$core -max 296.3 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 296.3 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$score -max 363.6 [get_ports $score_scan_in]
set_input_delay {*}$score -min 0 [get_ports $score_scan_in]
set_output_delay {*}$score -max 363.6 [get_ports $score_scan_out]
set_output_delay {*}$score -min 0 [get_ports $score_scan_out]

source constraints/rfe_top_crossings.sdc
