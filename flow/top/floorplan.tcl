# Top floorplan
#
# The expander is a column on the west edge and the slices form a 2 x 2 array
# east of it, slices 0 and 1 mirrored about the x axis above the spine so that
# every slice faces the spine with its ports. The spine runs between the slice
# rows from the expander to the east edge: lane queues in front of their
# slices, the readout sequencer, and at the east end the FIFO SRAMs, the
# clk_score logic and the feature pins. The keep-out for the chip's sensors
# sits in the spine's west third.

# Partition origins
# Offsets are whole multiples of the placement site and of the M4, M5 and
# M6 pitches, so that the partitions' pins fall on the top's tracks.
set x_step 0.432
set y_step 0.192
set expander_x [up $edge $x_step]
set south_y [up $edge $y_step]
set west_slice_x [up [expr {$expander_x + $expander_width + $channel}] $x_step]
set east_slice_x [up [expr {$west_slice_x + $slice_width + $channel}] $x_step]
set spine_low [expr {$south_y + $slice_height}]
set north_y [up [expr {$spine_low + $spine_height}] $y_step]
set spine_high $north_y

set width [up [expr {$east_slice_x + $slice_width + $edge}] 0.054]
set height [up [expr {$north_y + $slice_height + $edge}] 0.27]
outline [list 0 0 $width $height] [list 0 0 $width $height]

place_macro -macro_name u_expander -location [list $expander_x $south_y] -orientation R0 -exact
place_macro -macro_name u_slice2 -location [list $west_slice_x $south_y] -orientation R0 -exact
place_macro -macro_name u_slice3 -location [list $east_slice_x $south_y] -orientation R0 -exact
place_macro -macro_name u_slice0 -location [list $west_slice_x $north_y] -orientation MX -exact
place_macro -macro_name u_slice1 -location [list $east_slice_x $north_y] -orientation MX -exact

# Keep-out
# No cells and no metal below M6, so the crossbar passes it south, north and
# over it on M6.
set spine_west $west_slice_x
set spine_east [expr {$east_slice_x + $slice_width}]
set keepout [list [expr {$spine_west + $keepout_west}] [expr {$spine_low + $keepout_south}] \
                 [expr {$spine_west + $keepout_west + $keepout_width}] \
                 [expr {$spine_low + $keepout_south + $keepout_height}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -region $keepout -layer $layer
}
cut_rows_over $keepout

# FIFO SRAMs
# Two facing pairs at the spine's east end, centred in its height, with room
# east of them for the feature output registers.
set fifos [macros_of fakeregfile_128x64]
if {[llength $fifos] != 4} {
    error "expected 4 FIFO SRAMs, found [llength $fifos]"
}
set fifo_width 8.36
set output_room 12.0
set fifo_y [expr {$spine_low + ($spine_high - $spine_low - 33.6) / 2}]
set pair_east [expr {$spine_east - $output_room}]

# The rows of each pair's channel hold the SRAMs' pin logic and clock
# buffers, which draw the most current of the spine. A channel whose rows
# ended a few um past the last M5 strap of one net dropped 9.6 mV at that
# end, so each channel spans two strap pairs with both pairs just inside
# its rows. Strap pair k starts at offset + k * pitch (VSS, then VDD).
set strap_width [dict get $m5_straps width]
set m5_pitch [dict get $m5_straps pitch]
set pair_span [expr {2 * $strap_width + [dict get $m5_straps spacing]}]
set strap_start [expr {[dict get $m5_straps offset] - $strap_width / 2}]
set strap_margin 0.1

# A turned SRAM starts on a multiple of 0.432 um, which puts its east pin
# edge 0.152 um past one, clear of the M5 track that otherwise lies 2 nm
# inside the edge and drew the router's vias against the SRAM's M4.
foreach {first second} $fifos {
    set last_pair [expr {round(($pair_east - 2 * $macro_halo - $fifo_width - $strap_margin - $pair_span \
        - $strap_start) / $m5_pitch)}]
    set rows_east [expr {$strap_start + $last_pair * $m5_pitch + $pair_span + $strap_margin}]
    place_on_tracks $second fakeregfile_128x64 [expr {$rows_east + $macro_halo}] $fifo_y R0 up
    set rows_west [expr {$strap_start + ($last_pair - 1) * $m5_pitch - $strap_margin}]
    set west_x [expr {floor(($rows_west - $macro_halo - $fifo_width) / 0.432) * 0.432}]
    place_on_tracks $first fakeregfile_128x64 $west_x $fifo_y MY up
    set pair_east [expr {$west_x - $macro_halo}]
}

# Pins, as release 1.0 placed them
# The hit stream lies on the west edge level with the expander's hit pins,
# the feature stream, clk_score and its reset on the east edge beside the
# spine, and clk_core with its reset at the mouth of the channel between the
# expander and slice 2. The test pins run along the south edge, each
# partition's scan bits below it, clear of the core's M5 straps.
place_fixed_pins $flow_dir/top/pins.tcl

# Spine outline for the checks
set spine [list $spine_west $spine_low $spine_east $spine_high]
