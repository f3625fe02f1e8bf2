# Hit expander partition, functional mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 740.7 [get_ports clk_core]
set_clock_uncertainty -setup 22.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/rfe_common.sdc

# The expansion tables have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set core [at_mean_arrival clk_core]

# Hit stream, west edge
# Budgets are the top's ECO figures (52% in, 50% out) plus the edge channel.
set_input_delay {*}$core -max 392.6 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -max 377.8 [get_ports hit_ready]
set_output_delay {*}$core -min 0 [get_ports hit_ready]

# Lanes and status records to the spine's west end
set lanes [get_ports {lane_valid[*] lane_bin[*] lane_weight[*] lane_slot[*] lane_close stat_valid stat_data[*]}]
set_output_delay {*}$core -max 222.2 $lanes
set_output_delay {*}$core -min 0 $lanes

# Credits and slot releases from along the spine
set returns [get_ports {lane_credit[*] stat_credit slot_release_valid slot_release_id[*]}]
set_input_delay {*}$core -max 518.5 $returns
set_input_delay {*}$core -min 0 $returns

# Synchronous reset from the top's synchronizer
set_input_delay {*}$core -max 592.6 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# The asynchronously asserted reset clears only the hit_ready pin flop. Its
# release is timed at the top from the synchronizer, so here it gets a bound
# from the pin in place of a clocked budget, and no hold check.
set_max_delay 185.2 -ignore_clock_latency -from [get_ports rst_core_async_n]
set_false_path -hold -from [get_ports rst_core_async_n]

# Test
set_input_delay {*}$core -max 296.3 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
# The top adds its run between its south edge pins, whose own budget is 40%,
# and this partition, so the chains' ends here have 60%.
set_input_delay {*}$core -max 444.4 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 444.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
