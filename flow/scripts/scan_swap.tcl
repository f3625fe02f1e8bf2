# Plain flops to scan flops

source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/scan.tcl

load_stage 1_floorplan
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
}

# Swap by rebuilding
# SDFH has two pins more than DFFHQN, so odb cannot swap the master in place.
# Each flop is replaced by a scan flop of the same name on the same nets.
lassign [scan_candidates] candidates excluded
set swapped 0
foreach inst $candidates {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} continue
    set twin [scan_twin $master]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $excluded] left as they are"
set report [open $build/scan_excluded.txt w]
foreach item $excluded {
    puts $report "[[lindex $item 0] getName]\t[lindex $item 1]"
}
close $report

save_stage 2_scan_swap
