# Hit expander partition, scan shift

source /opt/signoff/sdc.tcl

# clk_core at the shift rate
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift holds the chains in shift and the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/rfe_common.sdc

# The expansion tables have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set core [at_mean_arrival clk_core]

# Every clocked port at 40% of the shift period
set inputs [get_ports {rst_core_n hit_valid hit_data[*] lane_credit[*] stat_credit slot_release_valid slot_release_id[*] scan_en test_mode scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs

# The asynchronously asserted reset clears only the hit_ready pin flop. Its
# release is timed at the top from the synchronizer, so here it gets a bound
# from the pin in place of a clocked budget, and no hold check.
set_max_delay 185.2 -ignore_clock_latency -from [get_ports rst_core_async_n]
set_false_path -hold -from [get_ports rst_core_async_n]
