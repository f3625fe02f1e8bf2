# Holds a placed level and the flow's settings to the floorplan and scan targets

source [file dirname [info script]]/scripts/common.tcl
source $flow_dir/scripts/scan.tcl

set misses 0
proc miss {text} {
    incr ::misses
    puts "MISS: $text"
}
proc seen {text} {
    puts "ok: $text"
}

read_physical
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Routing layers against the specification's limit
set limits [open $root/signoff/$design.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limit_text -> limit_layer]} {
    miss "no top_layer in the limits"
} elseif {$limit_layer ne $top_layer || ![string match *-$top_layer $signal_layers]} {
    miss "settings route to $top_layer ($signal_layers), the limit is $limit_layer"
} else {
    seen "routing layers $signal_layers, limit $limit_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                miss "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                miss "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} { miss "[$inst getName] is not placed" }
}
if {$level ne "top"} {
    source $build/area.tcl
    set planned [expr {($measured($level,cell_area) + $measured($level,scan_area) + $measured($level,macro_area)) / $core_area}]
    set placed [expr {($cell_area + $macro_area) / $core_area}]
    if {abs($planned - $utilization) > 0.005} {
        miss [format "planned utilization %.1f%%, target %.1f%%" [expr {100 * $planned}] [expr {100 * $utilization}]]
    } else {
        seen [format "planned utilization %.1f%% (target %.1f%%)" [expr {100 * $planned}] [expr {100 * $utilization}]]
    }
    # Repair and taps may add up to eight points before the tree.
    if {$placed > $utilization + 0.08} {
        miss [format "placed utilization %.1f%% with spares" [expr {100 * $placed}]]
    } else {
        seen [format "placed utilization %.1f%% with spares" [expr {100 * $placed}]]
    }
}

# Pin sides
proc side_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [expr {$x - [$die xMin]}] left [expr {[$die xMax] - $x}] right \
                       [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top]
    return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
set sides [dict get {
    slice {* top}
    expander {hit_* left * right}
    top {hit_* left feat_* right clk_score right rst_score_n right * bottom}
} $level]
set wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} break
    }
    if {[side_of $bterm] ne $side} {
        miss "pin $name on the [side_of $bterm] edge, not $side"
        incr wrong
    }
}
if {$wrong == 0} { seen "pin sides" }

# Macros
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram_256x128}} { lappend srams $inst }
}
# An SRAM's pins face west in R0 and R180's mirror image MX, and east in MY
# and R180. The pin edge needs a free channel of logic beside it.
set channel_min 6.0
foreach sram $srams {
    set orientation [$sram getOrient]
    lassign [box_of $sram] x0 y0 x1 y1
    if {$orientation in {R0 MX}} {
        set channel [list [expr {$x0 - $channel_min}] $y0 $x0 $y1]
    } elseif {$orientation in {MY R180}} {
        set channel [list $x1 $y0 [expr {$x1 + $channel_min}] $y1]
    } else {
        miss "[$sram getName] turned $orientation, its pins face north or south"
        continue
    }
    lassign $channel cx0 cy0 cx1 cy1
    if {$cx0 < [um [$die xMin]] || $cx1 > [um [$die xMax]]} {
        miss "[$sram getName] turned $orientation faces the die's edge with its pins"
    }
    foreach other [concat $srams [lmap i [$block getInsts] {expr {[[$i getMaster] isBlock] ? $i : [continue]}}]] {
        if {$other ne $sram && [overlaps $channel [box_of $other]]} {
            miss "[$sram getName] faces [$other getName] with its pins"
        }
    }
}
switch $level {
    slice {
        foreach sram $srams {
            if {[lindex [box_of $sram] 1] > 0.1} { miss "[$sram getName] is not on the far (south) edge" }
        }
    }
    expander {
        foreach sram $srams {
            lassign [box_of $sram] x0 y0 x1 y1
            set north [expr {$y1 > [um [$die yMax]] - 0.5}]
            set south [expr {$y0 < 0.5}]
            if {!$north && !$south} { miss "[$sram getName] is at neither end of the column" }
            # read data pins sit at the LEF's lower end and must face the middle
            set orientation [$sram getOrient]
            if {($north && $orientation ne "MY") || ($south && $orientation ne "R180")} {
                miss "[$sram getName] turned $orientation, its read data away from the middle"
            }
        }
    }
    top {
        set expected {u_expander R0 u_slice0 MX u_slice1 MX u_slice2 R0 u_slice3 R0}
        foreach {name orientation} $expected {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { miss "no $name"; continue }
            if {[$inst getOrient] ne $orientation} { miss "$name turned [$inst getOrient], not $orientation" }
        }
        lassign [box_of [$block findInst u_expander]] ex0 ey0 ex1 ey1
        lassign [box_of [$block findInst u_slice0]] n0x0 n0y0 n0x1 n0y1
        lassign [box_of [$block findInst u_slice1]] n1x0 n1y0 n1x1 n1y1
        lassign [box_of [$block findInst u_slice2]] s2x0 s2y0 s2x1 s2y1
        lassign [box_of [$block findInst u_slice3]] s3x0 s3y0 s3x1 s3y1
        set width [um [$die dx]]
        set height [um [$die dy]]
        set gaps [list "west edge" $ex0 "south edge" $s2y0 "north edge" [expr {$height - $n0y1}] \
                      "east edge" [expr {$width - $s3x1}] "expander to slices" [expr {$s2x0 - $ex1}] \
                      "between slice columns" [expr {$s3x0 - $s2x1}]]
        foreach {name gap} $gaps {
            if {$gap < 0 || $gap > 12.0} { miss [format "%s channel %.2f um" $name $gap] }
        }
        set aspect [expr {$width / $height}]
        if {$aspect < 1.5 || $aspect > 1.7} {
            miss [format "die %.1f x %.1f um, aspect %.2f" $width $height $aspect]
        } else {
            seen [format "die %.1f x %.1f um, aspect %.3f" $width $height $aspect]
        }
        # spine between the slice rows, keep-out in its west third
        set spine [list $s2x0 $s2y1 $s3x1 $n0y0]
        set keepout [list [expr {$s2x0 + $keepout_west}] [expr {$s2y1 + $keepout_south}] \
                         [expr {$s2x0 + $keepout_west + $keepout_width}] \
                         [expr {$s2y1 + $keepout_south + $keepout_height}]]
        if {[lindex $keepout 2] > $s2x0 + ($s3x1 - $s2x0) / 3.0 + 1e-3} {
            miss "keep-out reaches past the spine's west third"
        }
        foreach inst [$block getInsts] {
            if {[overlaps [box_of $inst] $keepout]} { miss "[$inst getName] in the keep-out" }
        }
        set blocked {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            if {[lmap a $area b $keepout {expr {abs($a - $b) < 0.01}}] eq {1 1 1 1}} {
                lappend blocked [[$box getTechLayer] getName]
            }
        }
        foreach layer {M1 M2 M3 M4 M5} {
            if {$layer ni $blocked} { miss "keep-out not blocked on $layer" }
        }
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 5} continue
                    if {[overlaps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $keepout]} {
                        miss "[$net getName] wire on [$layer getName] in the keep-out"
                    }
                }
            }
        }
        seen [format "keep-out %.1f %.1f %.1f %.1f" {*}$keepout]
        foreach fifo $srams {
            lassign [box_of $fifo] x0 y0 x1 y1
            if {$y0 < $s2y1 || $y1 > $n0y0 || $x0 < $s2x0 + 2 * ($s3x1 - $s2x0) / 3.0} {
                miss "[$fifo getName] is not in the spine's east third"
            }
        }
        set clock [$block findBTerm clk_core]
        set clock_x [um [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2}]]
        if {$clock_x < $ex1 || $clock_x > $s2x0} {
            miss [format "clk_core at x %.2f, outside the channel %.2f to %.2f" $clock_x $ex1 $s2x0]
        }
    }
}
seen "[llength $srams] SRAMs"

# Spare cells
# They go in after the tree (cts_shift.tcl), so a placed layout has none
# yet: CHECK_SPARES=1 holds them on the routed layout, as final-check does.
if {![info exists ::env(CHECK_SPARES)] || !$::env(CHECK_SPARES)} {
    puts "spares: not judged on this layout, which is from before the tree"
} else {
    # A group is whole while all its cells are in place, FIXED, and its inputs
    # are on its own tie net. The distance from a cell is Manhattan, from the
    # cell's centre to the group's.
    set group_cells [expr {[llength $spare_mix] / 2}]
    set members {}
    set spare_area 0.0
    set logic_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend members $group $inst
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        } elseif {[$master getType] eq "CORE"} {
            incr logic_cells
        }
    }
    set centres {}
    set broken 0
    dict for {group insts} $members {
        set whole [expr {[llength $insts] == $group_cells}]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            if {[$inst getPlacementStatus] ne "FIRM"} { set whole 0 }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} { set whole 0 }
            }
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [um [expr {[$box xMin] + [$box xMax]}]] / 2}]
            set sum_y [expr {$sum_y + [um [expr {[$box yMin] + [$box yMax]}]] / 2}]
        }
        if {$whole} {
            lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
        } else {
            incr broken
        }
    }
    set spare_count [expr {[dict size $members] * $group_cells}]
    if {[llength $centres] == 0} {
        miss "no whole spare group"
    } else {
        # At the top the groups stand in the spine only, since the plan keeps
        # them out of the narrow channels, the keep-out's column and the FIFO pin
        # channels, so the cells there are reported apart and not held to the
        # figure.
        set clear_boxes [spare_keep_clear]
        set spine_box {}
        if {$level eq "top"} {
            set spine_box [list [lindex [box_of [$block findInst u_slice2]] 0] [lindex [box_of [$block findInst u_slice2]] 3] \
                [lindex [box_of [$block findInst u_slice3]] 2] [lindex [box_of [$block findInst u_slice0]] 1]]
        }
        set worst 0.0
        set worst_cell ""
        set worst_outside 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
            set box [$inst getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set nearest 1e9
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $nearest} { set nearest $distance }
            }
            set outside [expr {$spine_box ne "" && ![overlaps [list $x $y $x $y] $spine_box]}]
            foreach clear $clear_boxes {
                if {[overlaps [list $x $y $x $y] $clear]} { set outside 1 }
            }
            if {$outside} {
                set worst_outside [expr {max($worst_outside, $nearest)}]
            } elseif {$nearest > $worst} {
                set worst $nearest
                set worst_cell [format "%s at %.1f %.1f" [$inst getName] $x $y]
            }
        }
        set text [format "spares %d groups (%d whole), %d cells (%.2f%% of %d), %.1f um2, farthest cell %.1f um from a whole group (%s), plan %.1f um" \
            [dict size $members] [llength $centres] $spare_count [expr {100.0 * $spare_count / ($spare_count + $logic_cells)}] \
            [expr {$spare_count + $logic_cells}] $spare_area $worst $worst_cell $spare_reach]
        if {$worst > $spare_reach} { miss $text } else { seen $text }
        if {$spine_box ne "" || $clear_boxes ne ""} {
            seen [format "farthest cell in the channels and cleared boxes %.1f um from a whole group (not held)" $worst_outside]
        }
    }
    if {$level ne "top"} {
        seen [format "placed utilization without spares %.1f%%" [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
    } else {
        seen [format "spare area %.1f um2 of %.1f um2 of standard cells" $spare_area $cell_area]
    }
}

# Scan chains, traced through the netlist from each scan input
# Repair may put buffers on a chain, so the trace passes repeaters.
proc scan_loads {net} {
    set found {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater [$inst getMaster]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return [list $found $ports]
}
set chains 0
set longest 0
for {set index $scan_port_offset} {$index < $scan_port_offset + $scan_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { miss "scan_in\[$index\] is not connected"; continue }
    set net [$bterm getNet]
    set length 0
    set domain {}
    set ports {}
    while {$length <= 100000} {
        lassign [scan_loads $net] next ports
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { miss "chain $index forks at [[lindex $next 0] getName]" }
        set next [lindex $next 0]
        incr length
        if {$domain eq {}} { set domain [clock_domain $next] }
        if {[clock_domain $next] ne $domain} { miss "chain $index mixes $domain and [clock_domain $next]" }
        if {[is_sync_first_stage $next]} { miss "chain $index holds synchronizer stage [$next getName]" }
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} {
        miss "chain $index is empty"
    } elseif {"scan_out\[$index\]" ni $ports} {
        miss "chain $index does not end at scan_out\[$index\]"
    }
    if {$length > $scan_max_length} { miss "chain $index holds $length flops" }
    set longest [expr {max($longest, $length)}]
    incr chains
}
foreach inst [$block getInsts] {
    if {[string match DFFASR* [[$inst getMaster] getName]]} {
        set si [$inst findITerm SI]
        if {$si ne "NULL" && [$si getNet] ne "NULL"} { miss "[$inst getName] is on a chain" }
    }
}
seen "$chains chains, longest $longest flops"

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: passed"
