# Threshold swaps on the routed database
#
# Setup repair pads hold at its end with buffers of any threshold voltage,
# ahead of the flow's own hold repair with LVT buffers (repair_hold in
# common.tcl): at the expander's tree stage it inserted 537 hold buffers, 533
# of them RVT. An RVT buffer's delay grows about 2.2 times from the fast to
# the slow corner, an LVT one's about 1.9 times, so on a path that needs its
# hold padding at the fast corner and is short of setup at the slow one, each
# RVT buffer costs some 9 ps more at SS than an LVT twin that pads the same
# hold to within 2 ps at FF. Such a path was the expander's rst_core_n to
# reset_n, which sign-off read at -1.3 ps at SS (run 027).
#
# On every path that ends under the setup margin at the slow corner, each
# RVT buffer takes its LVT twin. The twins have the same outline and pins
# (their abstracts differ only in the implant layers), so the routing
# stands. A swap is taken back if the fast corner's worst hold slack falls
# under the floor, or the end's setup slack does not rise.

source [file dirname [info script]]/common.tcl

load_stage 6_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_vt_swap.spef
read_spef $build/6_3_vt_swap.spef
puts "vt swap, before: [timing_summary]"

proc end_slack {pin} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1] 0]
    return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

set log [open $reports/vt_swap.txt w]
puts $log "# Threshold swaps on paths under $vt_swap_setup_margin ps of setup slack at the slow corner"
puts $log "# (flow/scripts/vt_swap.tcl); hold floor $vt_swap_hold_floor ps at the fast corner"
set swapped 0
set undone 0
set ends [find_timing_paths -path_delay max -corner slow -slack_max $vt_swap_setup_margin \
              -group_path_count 100000 -endpoint_path_count 1]
puts $log "# [llength $ends] ends under the margin"
foreach path_end $ends {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set candidates {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^((BUF|HB)\w*)_ASAP7_75t_R$} $name -> base]} continue
        lappend candidates $inst ${base}_ASAP7_75t_L
    }
    foreach {inst twin_name} $candidates {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin eq "NULL"} continue
        set old [$inst getMaster]
        set setup_before [end_slack $end_pin]
        set hold_before [worst_slack -corner fast -min]
        $inst swapMaster $twin
        set setup_after [end_slack $end_pin]
        set hold_after [worst_slack -corner fast -min]
        if {$setup_after <= $setup_before
            || ($hold_after < $vt_swap_hold_floor && $hold_after < $hold_before)} {
            $inst swapMaster $old
            incr undone
            puts $log [format "undone %s %s -> %s at %s: setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
                [$inst getName] [$old getName] $twin_name $end_pin $setup_before $setup_after $hold_before $hold_after]
        } else {
            incr swapped
            puts $log [format "swapped %s %s -> %s at %s: setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
                [$inst getName] [$old getName] $twin_name $end_pin $setup_before $setup_after $hold_before $hold_after]
        }
    }
}
puts $log "# $swapped swapped, $undone taken back"
close $log
check_placement
puts "vt swap: [expr {[clock seconds] - $start}] s, $swapped swapped, $undone taken back, [timing_summary]"
save_stage 6_3_vt_swap
