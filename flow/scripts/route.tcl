# Global and detailed routing

source [file dirname [info script]]/common.tcl

load_stage 5_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

set reports $build/reports
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
check_antennas

puts "route: [expr {[clock seconds] - $start}] s"
save_stage 6_route
