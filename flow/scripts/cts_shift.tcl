# Setup and hold repair in scan shift

source [file dirname [info script]]/common.tcl

load_stage 5_1_cts {slow fast} $sdc_shift
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

# Scan enable and test mode are left free here. With scan_en held at 1 the
# timer passes no edge through the bank clock gates, and the gated registers'
# shift paths would get no repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

estimate_parasitics -placement
puts "shift before: [timing_summary]"

# In test mode the top's reset pins bypass the synchronizers and reach every
# reset register under their 740.7 ps bound. The other stages repair setup in
# functional mode only, where those paths end at the synchronizers, so the top
# repairs them here. The partitions skip it, because with 5 ns clocks the
# repair gives back the SLVT cells that their functional paths need.
if {$shift_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_hold
detailed_placement

# Spare cells
# They go in once the tree and its repairs are done, so that the tree, the
# chains and every cell before them stay as the release without spares
# built them.
source $flow_dir/scripts/spares.tcl
check_placement

estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/cts_shift_hold.rpt
puts "shift: [expr {[clock seconds] - $start}] s, [timing_summary]"

save_stage 5_cts
