# Global route, timing repair on its wires, detailed route

source [file dirname [info script]]/common.tcl

load_stage 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]
set reports $build/reports

# Global route
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
puts "global route: [timing_summary]"

# Repair on global routes, both corners
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/grt_hold.rpt
puts "global route repaired: [expr {[clock seconds] - $start}] s, [timing_summary]"
puts "global route sram pins: [sram_pin_summary]"
save_stage 6_1_global_route

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "detailed route: [expr {[clock seconds] - $start}] s"
save_stage 6_2_detailed_route

# Repair on extracted wires
# The routed clock nets shift the registers' arrivals by up to some 30 ps
# against the estimate, which the hold repair on global routes cannot see.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_detailed_route.spef
read_spef $build/6_2_detailed_route.spef
puts "extracted: [timing_summary]"
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: [expr {[clock seconds] - $start}] s, $antennas antenna violations"
save_stage 6_route
