# Cell area of the synthesized netlist, before and after the scan swap

source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/scan.tcl

set block_views {}
read_physical
read_verilog $netlist
link_design $design

set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[is_flop $master]} { incr flops }
}

lassign [scan_candidates] candidates excluded
set scan_area 0.0
foreach inst $candidates {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

set out [open $build/area.tcl w]
puts $out "set measured($level,cells) $cells"
puts $out "set measured($level,flops) $flops"
puts $out "set measured($level,scan_flops) [llength $candidates]"
puts $out "set measured($level,cell_area) [format %.2f $cell_area]"
puts $out "set measured($level,scan_area) [format %.2f $scan_area]"
puts $out "set measured($level,macro_area) [format %.2f $macro_area]"
close $out
puts "measured $level: $cells cells, $flops flops, [format %.1f $cell_area] um2 cells,\
      [format %.1f $scan_area] um2 for scan, [format %.1f $macro_area] um2 macros"
foreach item $excluded {
    puts "not swapped: [[lindex $item 0] getName] ([lindex $item 1])"
}
