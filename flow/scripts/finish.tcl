# Fillers, final checks, the layout files and extracted timing

source [file dirname [info script]]/common.tcl

load_stage 6_3_vt_swap
set start [clock seconds]
set reports $build/reports

# Fillers
filler_placement $fill_cells
global_connect
check_placement

# Router's rules once more, fillers in
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antenna.rpt]

# Database, DEF and netlist before extraction, which drops the router's patches
save_stage 7_final
write_def $build/final.def
write_verilog $build/final.v
set layouts [open $build/final_layouts.txt w]
puts $layouts [join [lef_files]]
puts $layouts [join [gds_files]]
close $layouts

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_hold_$corner.rpt
}
set corners [open $reports/final_corners.txt w]
foreach corner {slow fast} {
    puts $corners [format "%s setup wns %.1f tns %.1f hold wns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
close $corners
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
set summary [open $reports/final_summary.txt w]
puts $summary "all corners: [timing_summary]"
puts $summary "antenna violations: $antennas"
puts $summary "sram pins: [sram_pin_summary]"
close $summary
puts "finish: [expr {[clock seconds] - $start}] s, [timing_summary], $antennas antenna violations"
