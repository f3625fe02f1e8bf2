# Fill, parasitics, final reports and the layout files

source [file dirname [info script]]/common.tcl

load_stage 6_route
set_propagated_clock [all_clocks]

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# Database and DEF before extraction, which drops the router's patches
save_stage 7_final
write_def $build/7_final.def
write_verilog $build/7_final.v

set reports $build/reports
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -corner $corner
    write_spef -corner $corner $build/7_final_$corner.spef
}
report_checks -path_delay max -group_path_count 10 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/final_hold.rpt
set summary [open $reports/final_summary.txt w]
puts $summary [timing_summary]
close $summary
