# Padding expander from its spliced DEF: checks, database and extracted timing

source [file dirname [info script]]/../flow/scripts/common.tcl

set padding_build [file normalize $::env(PADDING_LAYOUT)]
set reports $padding_build/reports
read_libraries
read_physical
read_def $padding_build/final.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
apply_dont_use
tool_stage_setup

# Router's rules and antennas on the whole layout
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

set ::build $padding_build
save_stage 7_final
write_verilog $padding_build/final.v
set layouts [open $padding_build/final_layouts.txt w]
puts $layouts [join [lef_files]]
puts $layouts [join [gds_files]]
close $layouts

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $padding_build/final.spef
read_spef $padding_build/final.spef
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_hold_$corner.rpt
}

# Paths through the patch
set patch_nets [lsearch -all -inline [split [string trim [read [open $padding_build/touched_nets.txt]]] \n] padding_*]
report_checks -path_delay max -corner slow -through [get_nets $patch_nets] -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/patch_setup_slow.rpt
report_checks -path_delay min -corner fast -through [get_nets $patch_nets] -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/patch_hold_fast.rpt
set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -through [get_nets $patch_nets]] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -through [get_nets $patch_nets]] 0] slack]

report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
set summary [open $reports/final_summary.txt w]
puts $summary "all corners: [timing_summary]"
puts $summary [format "through the patch: setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $setup $hold]
puts $summary "antenna violations: $antennas"
close $summary
puts "padding: [timing_summary], through the patch setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $antennas antenna violations"
