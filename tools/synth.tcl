# Synthesis of one level with gatesyn, at the slow corner

set top $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILES)
set sdc $::env(SYNTH_SDC)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# Standard cells, SS 0.63 V 100 C
# Logic mixes three flavours. Registers come from the first one only, so that
# scan replacement and the clock tree see one flavour of flop.
set flavours {LVT RVT SLVT}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# SRAM macros last, since the first library sets the units
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree is kept out of the port paths.
set_layout_estimate -figures {latency 0}

# Barred cells
# The small xp cells are barred as in the platform, for pin access. Flops must
# have a scan twin (SDFH), so the Q-output and low-phase flops and the latches
# go. Scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Registers as written
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the sign-off check of the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend files $line
}
close $list_file

set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach word $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $word }
}
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$parameters {*}$boxes $files

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out/stages -removed $out/removed.txt

# Results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 -fields {slew cap fanout} > $out/synth_paths.txt
write_register_record $out/registers.tsv
write_netlist $out/1_synth.v
