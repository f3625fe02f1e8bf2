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

# Ports, as release 1.0 placed them
# The hit input lies on the west edge between the SRAMs, and the lane outputs
# on the east edge level with the spine, lane 0 at the top of the band. The
# clock, resets and test ports lie below the spine, toward the channel that
# carries them from the die's south edge.
place_fixed_pins $flow_dir/expander/pins.tcl
