# Expander floorplan
#
# A tall column on the die's west edge. The two table SRAMs stand at its
# north and south ends against the west edge, turned so that their pin edges
# face east into the logic and their read data pins lie toward the middle.
# The middle of the column holds the hit input on the west edge and the lane
# outputs on the east edge, level with the spine.

outline [list 0 0 $expander_width $expander_height] [list 0 0 $expander_width $expander_height]

# Table SRAMs
# Table 0 feeds lanes 0 to 3, whose pins lie in the upper half of the lane
# band, so it takes the north end.
set tables [macros_of fakeram_256x128]
if {[llength $tables] != 2} {
    error "expected 2 table SRAMs, found [llength $tables]"
}
set table_height 84.0
place_on_tracks [lindex $tables 0] fakeram_256x128 0 [expr {$expander_height - $table_height}] MY down
place_on_tracks [lindex $tables 1] fakeram_256x128 0 0 R180 up

# Hit input on the west edge, between the SRAMs
set middle_low [expr {$table_height + $macro_halo}]
set middle_high [expr {$expander_height - $table_height - $macro_halo}]
set_io_pin_constraint -region left:$middle_low-$middle_high -pin_names \
    [concat hit_valid [bus_ports hit_data] hit_ready]

# Lanes on the east edge, level with the spine
# In the top the expander's origin lies one slice height below the spine.
set spine_low $slice_height
set spine_high [expr {$slice_height + $spine_height}]
set lane_high [expr {$spine_low + 0.72 * $spine_height}]
set lane_span [expr {($lane_high - $spine_low) / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_ports [list "lane_valid\[$lane\]"]
    for {set bit [expr {10 * $lane}]} {$bit < 10 * ($lane + 1)} {incr bit} { lappend lane_ports "lane_bin\[$bit\]" }
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} { lappend lane_ports "lane_weight\[$bit\]" }
    for {set bit [expr {4 * $lane}]} {$bit < 4 * ($lane + 1)} {incr bit} { lappend lane_ports "lane_credit\[$bit\]" }
    # lane 0 at the top of the band
    set top [expr {$lane_high - $lane * $lane_span}]
    set_io_pin_constraint -region right:[expr {$top - $lane_span}]-$top -pin_names $lane_ports
}
set_io_pin_constraint -region right:$lane_high-$spine_high -pin_names \
    [concat [bus_ports lane_slot] lane_close slot_release_valid [bus_ports slot_release_id] \
         stat_valid [bus_ports stat_data] stat_credit]

# Clock, resets and test below the spine, toward the channel that carries
# them from the die's south edge
set clock_y [snap [expr {$spine_low - 4.0}] 0.048]
place_pin -pin_name clk_core -layer M4 -location [list $expander_width [expr {$clock_y + 0.012}]] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M4 -location [list $expander_width [expr {$clock_y - 0.948}]] -force_to_die_boundary
place_pin -pin_name rst_core_async_n -layer M4 -location [list $expander_width [expr {$clock_y - 1.908}]] -force_to_die_boundary
set_io_pin_constraint -region right:[expr {0.3 * $spine_low}]-[expr {$spine_low - 8.0}] -pin_names \
    [concat scan_en test_mode [bus_ports scan_in] [bus_ports scan_out]]

place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -min_distance 2 -min_distance_in_tracks
