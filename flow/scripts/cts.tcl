# Clock tree and hold repair

source [file dirname [info script]]/common.tcl

load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

# Tree of LVT buffers, which also give the flops, on M4 to M6 wire values
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew.rpt
set summary [open $reports/cts_summary.txt w]
puts $summary [timing_summary]
close $summary
puts "cts: [expr {[clock seconds] - $start}] s, [timing_summary]"

save_stage 5_cts
