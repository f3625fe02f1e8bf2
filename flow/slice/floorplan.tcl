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

# Ports on the north edge, as release 1.0 placed them
# Test ports at the west end, the eight lanes in order across the middle with
# the clock and reset at the centre, and the readout and drain report at the
# east end, where the spine's readout sequencer and FIFO lie. The pins keep
# off the stretches under the core's M5 straps.
place_fixed_pins $flow_dir/slice/pins.tcl
