# Abstract and timing views of a partition, for the top

source [file dirname [info script]]/common.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

# One corner a session
# With both corners loaded, the fast model would get the slow corner's
# clock-to-output and hide hold misses at the top.
if {$corner eq "abstract"} {
    load_stage $stage
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
    exit
}

# The model is written without the ports' driving cell, which would be
# counted into every arc of the clock port.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
load_stage $stage $corner
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

if {[string index $stage 0] >= 6} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/views_$corner.spef
    read_spef $build/views_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
