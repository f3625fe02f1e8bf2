# Outline of every level from the measured cell areas
#
# A partition's core holds its cells, with their scan twins, and its SRAMs at
# the specification's utilization. The die stacks two slice rows around the
# spine and puts the expander column west of them, and the slice height is
# chosen so that the die comes out at the target aspect ratio.

set root [file normalize [file dirname [info script]]/../..]
source $root/build/rfe_slice/layout/area.tcl
source $root/build/rfe_expander/layout/area.tcl

# Fixed lengths of the plan, in um
set edge 4.0
set channel 6.0
set keepout_width 40.0
set keepout_height 30.0
set keepout_west 45.0
set keepout_south 14.0
set keepout_north 6.0
set aspect 1.6
set slice_utilization 0.62
set expander_utilization 0.64

# Placement grid
set site_width 0.054
set row_height 0.27
proc up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

set slice_area [expr {($measured(slice,cell_area) + $measured(slice,scan_area)
                       + $measured(slice,macro_area)) / $slice_utilization}]
set expander_area [expr {($measured(expander,cell_area) + $measured(expander,scan_area)
                          + $measured(expander,macro_area)) / $expander_utilization}]

# The crossbar passes the keep-out south and north, which sets the spine's height.
set spine_height [expr {$keepout_south + $keepout_height + $keepout_north}]

proc die_aspect {slice_height} {
    global edge channel spine_height slice_area expander_area
    set slice_width [expr {$slice_area / $slice_height}]
    set die_height [expr {2 * $edge + 2 * $slice_height + $spine_height}]
    set expander_width [expr {$expander_area / ($die_height - 2 * $edge)}]
    set die_width [expr {2 * $edge + $expander_width + 2 * $channel + 2 * $slice_width}]
    return [expr {$die_width / $die_height}]
}

# The aspect falls as the slices grow taller.
set low 20.0
set high 400.0
for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[die_aspect $middle] > $aspect} { set low $middle } else { set high $middle }
}
set slice_height [up $middle $row_height]

# The expander column must hold both table SRAMs and the hit and lane pins
# between them, which need about 13 um of M4 tracks.
set expander_height_min [expr {2 * (84.0 + 2.0) + 20.0}]
set slice_height_min [expr {($expander_height_min - $spine_height) / 2}]
if {$slice_height < $slice_height_min} {
    puts "warning: slice height raised to $slice_height_min um for the expander's SRAMs"
    set slice_height [up $slice_height_min $row_height]
}
set slice_width [up [expr {$slice_area / $slice_height}] $site_width]

# Eight banks in a row need their own widths and a logic channel at each pin edge.
set bank_pitch_min [expr {2 * 8.36 + 2 * 2.0 + 8.0}]
if {$slice_width < 4 * $bank_pitch_min} {
    puts "warning: slice width raised to [expr {4 * $bank_pitch_min}] um for the banks"
    set slice_width [up [expr {4 * $bank_pitch_min}] $site_width]
}

set expander_height [expr {floor((2 * $slice_height + $spine_height) / $row_height + 1e-9) * $row_height}]
set expander_width [up [expr {$expander_area / $expander_height}] $site_width]
set expander_width_min [expr {16.72 + 2 * 2.0 + 12.0}]
if {$expander_width < $expander_width_min} {
    puts "warning: expander width raised to $expander_width_min um for its SRAMs"
    set expander_width [up $expander_width_min $site_width]
}
set die_width [expr {2 * $edge + $expander_width + 2 * $channel + 2 * $slice_width}]
set die_height [expr {2 * $edge + 2 * $slice_height + $spine_height}]

file mkdir $root/build/plan
set out [open $root/build/plan/sizes.tcl w]
foreach name {edge channel keepout_width keepout_height keepout_west keepout_south keepout_north
              spine_height slice_width slice_height expander_width expander_height
              die_width die_height slice_area expander_area} {
    puts $out [format "set %s %.3f" $name [set $name]]
}
close $out

puts [format "slice %.2f x %.2f um (%.0f um2), expander %.2f x %.2f um (%.0f um2)" \
      $slice_width $slice_height $slice_area $expander_width $expander_height $expander_area]
puts [format "die %.2f x %.2f um, aspect %.3f, spine %.2f x %.2f um" \
      $die_width $die_height [expr {$die_width / $die_height}] \
      [expr {$die_width - 2 * $edge - $expander_width - $channel}] $spine_height]
