# Slice floorplan
#
# The slice is drawn with its ports on the north edge, which faces the spine
# for slices 2 and 3; slices 0 and 1 are mirrored about the x axis at the top.
# The eight banks stand in a row along the south edge in facing pairs, so that
# each SRAM's pin edge looks into a channel that holds its bank pipeline. The
# lane inputs and the arbitration fill the rows between the banks and the ports.

outline [list 0 0 $slice_width $slice_height] [list 0 0 $slice_width $slice_height]

# Banks
set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 8} {
    error "expected 8 bank SRAMs, found [llength $banks]"
}
set bank_width 8.36
set pair_pitch [expr {$slice_width / 4}]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        # pins on the east edge, into the pair's channel
        set x [expr {$pair * $pair_pitch + $macro_halo}]
        set orientation MY
    } else {
        set x [expr {($pair + 1) * $pair_pitch - $macro_halo - $bank_width}]
        set orientation R0
    }
    place_on_tracks $bank fakeregfile_128x64 $x 0 $orientation up
}

# Ports on the north edge
# Test ports at the west end, the eight lanes in order across the middle with
# the clock and reset at the centre, and the readout and drain report at the
# east end, where the spine's readout sequencer and FIFO lie.
set edge_test [expr {0.12 * $slice_width}]
set edge_readout [expr {0.80 * $slice_width}]
set_io_pin_constraint -region top:0-$edge_test -pin_names \
    [concat scan_en test_mode [bus_ports scan_in] [bus_ports scan_out]]
set lane_span [expr {($edge_readout - $edge_test) / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_ports [list "inc_valid\[$lane\]" "inc_credit\[$lane\]"]
    for {set bit [expr {29 * $lane}]} {$bit < 29 * ($lane + 1)} {incr bit} {
        lappend lane_ports "inc_data\[$bit\]"
    }
    set from [expr {$edge_test + $lane * $lane_span}]
    set_io_pin_constraint -region top:$from-[expr {$from + $lane_span}] -pin_names $lane_ports
}
set_io_pin_constraint -region top:$edge_readout-$slice_width -pin_names \
    [concat ro_req_valid [bus_ports ro_req_slot] [bus_ports ro_req_beat] ro_data_valid \
         [bus_ports ro_data] drain_valid [bus_ports drain_slot]]

set centre [snap [expr {$slice_width / 2}] 0.048]
place_pin -pin_name clk_core -layer M5 -location [list [expr {$centre + 0.012}] $slice_height] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$centre + 0.972}] $slice_height] -force_to_die_boundary
place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -min_distance 2 -min_distance_in_tracks \
    {*}[strap_exclusions top $slice_width]
