# Spare cell groups, sourced by cts_shift.tcl once the chains are stitched,
# the tree is built and every repair before routing is done
#
# Every input is tied low and every output is left open. Groups stand on a
# square grid over the standard-cell area and at the centre of each control
# unit, and are placed FIXED, so that no later step moves them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Places a group may not stand: macros and blocks with a margin, so that
# the top's narrow channels and the die's edge stay clear, and the level's
# own boxes
set spare_obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set margin [expr {[string match fake* [[$inst getMaster] getName]] ? $spare_sram_margin : $spare_margin}]
    set box [$inst getBBox]
    lappend spare_obstacles [list [expr {[$box xMin] / double($dbu) - $margin}] \
        [expr {[$box yMin] / double($dbu) - $margin}] [expr {[$box xMax] / double($dbu) + $margin}] \
        [expr {[$box yMax] / double($dbu) + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [expr {[$box xMin] / double($dbu) - $spare_margin}] \
        [expr {[$box yMin] / double($dbu) - $spare_margin}] [expr {[$box xMax] / double($dbu) + $spare_margin}] \
        [expr {[$box yMax] / double($dbu) + $spare_margin}]]
}
set spare_obstacles [concat $spare_obstacles [spare_keep_clear]]
set core_box [list [expr {[$core xMin] / double($dbu) + $spare_margin}] [expr {[$core yMin] / double($dbu) + $spare_margin}] \
    [expr {[$core xMax] / double($dbu) - $spare_margin}] [expr {[$core yMax] / double($dbu) - $spare_margin}]]

proc spare_site_free {x y} {
    lassign $::core_box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { return 0 }
    foreach box $::spare_obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 0 }
    }
    return 1
}

# Grid points
# Each tile gets one group, at the free point nearest its
# centre among a 9 x 9 sample of the tile.
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set centres {}
# A tile may be up to a tenth of the pitch larger than it, so that a core a
# little wider than the pitch gets one column, not two.
lassign [concat $spare_pitch $spare_pitch] pitch_x pitch_y
set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch_x - 0.1)))}]
set tile_rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch_y - 0.1)))}]
set tile_width [expr {($x1 - $x0) / $columns}]
set tile_height [expr {($y1 - $y0) / $tile_rows}]
for {set column 0} {$column < $columns} {incr column} {
    for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
        set cx [expr {$x0 + ($column + 0.5) * $tile_width}]
        set cy [expr {$y0 + ($tile_row + 0.5) * $tile_height}]
        set best {}
        for {set i -4} {$i <= 4} {incr i} {
            for {set j -4} {$j <= 4} {incr j} {
                set x [expr {$cx + $i * $tile_width / 9.0}]
                set y [expr {$cy + $j * $tile_height / 9.0}]
                if {![spare_site_free $x $y]} continue
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best ne ""} { lappend centres [lrange $best 1 2] }
    }
}
set grid_groups [llength $centres]

# Control units
# One more group at the centre of the cells of each unit that the plan
# names, where a change is most likely to land.
foreach prefix $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        lassign [$inst getLocation] lx ly
        set sum_x [expr {$sum_x + $lx / double($dbu)}]
        set sum_y [expr {$sum_y + $ly / double($dbu)}]
        incr count
    }
    if {$count == 0} { error "spares: no cell name begins with $prefix" }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set best {}
    for {set i -20} {$i <= 20} {incr i} {
        for {set j -20} {$j <= 20} {incr j} {
            set x [expr {$cx + $i * 0.5}]
            set y [expr {$cy + $j * 0.5}]
            if {![spare_site_free $x $y]} continue
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
    }
    if {$best eq ""} { error "spares: no free place within 10 um of the centre of $prefix" }
    lappend centres [lrange $best 1 2]
}

# Groups
# The members go in three rows about the centre, and only they are then
# legalized: every other cell is locked for that step.
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed_before $inst
        $inst setPlacementStatus LOCKED
    }
}
set spares {}
set index 0
foreach centre $centres {
    lassign $centre gx gy
    set low [odb::dbNet_create $block spare_${index}_low]
    $low setSigType SIGNAL
    set offset 0.0
    set member 0
    foreach {role master_name} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        set row [expr {$member % 3 - 1}]
        set x [expr {$gx - 1.2 + ($member / 3) * 0.45}]
        set y [expr {$gy + $row * $row_height}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            } elseif {$role eq "tielo"} {
                $iterm connect $low
            }
        }
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
        lappend spares $inst
        incr member
    }
    $low setDoNotTouch 1
    incr index
}
global_connect
detailed_placement -max_displacement {40 10}
foreach inst $placed_before { $inst setPlacementStatus PLACED }
foreach inst $spares { $inst setPlacementStatus FIRM }

# Report
set area 0.0
set worst 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set report [open $build/spares.txt w]
puts $report "# group x y (um), [llength $spare_mix] / 2 cells a group"
set index 0
foreach centre $centres {
    puts $report [format "spare_%d %.2f %.2f" $index {*}$centre]
    incr index
}
close $report
puts [format "spares: %d groups (%d on a %.1f x %.1f um grid, %d at control units), %d cells, %.1f um2" \
    [llength $centres] $grid_groups $tile_width $tile_height [expr {[llength $centres] - $grid_groups}] [llength $spares] $area]
