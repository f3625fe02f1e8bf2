# Abstract and timing views of a partition, for the top

source [file dirname [info script]]/common.tcl

set stage $::env(VIEW_STAGE)
set corner $::env(VIEW_CORNER)

# Pin slots
# The abstract closes each layer that the partition uses, over the pins too,
# so the top's router could reach a pin only through the obstruction or by
# a via from above, onto the partition's own M6 strap at the edge. Each edge
# with signal pins gets slots in its pins' layer, from 72 nm behind the pins
# out past the edge and 72 nm wider on each side, the spacing that M4 and M5
# ask beside wide shapes such as the obstruction. Slots closer than a wire
# and its spacings are joined, because the slivers between them broke the
# spacing of the wires into the pins.
proc subtract_box {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    set mx0 [expr {max($x0, $hx0)}]
    set mx1 [expr {min($x1, $hx1)}]
    foreach piece [list [list $x0 $y0 $mx0 $y1] [list $mx1 $y0 $x1 $y1] \
                       [list $mx0 $y0 $mx1 [expr {max($y0, $hy0)}]] [list $mx0 [expr {min($y1, $hy1)}] $mx1 $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 - $px0 > 1e-6 && $py1 - $py0 > 1e-6} { lappend pieces $piece }
    }
    return $pieces
}

proc carve_pin_slots {file {margin 0.072} {least_gap 0.1}} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    # Signal pins by layer and edge: the stretch along the edge and the depth
    set spans {}
    set use ""
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
        if {[regexp {^  PIN\s} $line]} { set use "" }
        regexp {^\s*USE\s+(\S+)} $line -> use
        if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} continue
        if {$use ne "SIGNAL" || ![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
        if {$y1 >= $height - 1e-3} {
            dict lappend spans [list $layer top] [list $x0 $x1 $y0]
        } elseif {$y0 <= 1e-3} {
            dict lappend spans [list $layer bottom] [list $x0 $x1 $y1]
        } elseif {$x1 >= $width - 1e-3} {
            dict lappend spans [list $layer right] [list $y0 $y1 $x0]
        } elseif {$x0 <= 1e-3} {
            dict lappend spans [list $layer left] [list $y0 $y1 $x1]
        }
    }

    # Joined slots, one box each
    set slots {}
    set count 0
    dict for {key items} $spans {
        lassign $key layer edge
        incr count [llength $items]
        set joined {}
        foreach item [lsort -real -index 0 $items] {
            lassign $item from to depth
            set from [expr {$from - $margin}]
            set to [expr {$to + $margin}]
            if {[llength $joined] && $from - [lindex $joined end 1] < $least_gap} {
                lassign [lindex $joined end] last_from last_to last_depth
                set depth [expr {$edge in {top right} ? min($depth, $last_depth) : max($depth, $last_depth)}]
                lset joined end [list $last_from [expr {max($to, $last_to)}] $depth]
            } else {
                lappend joined [list $from $to $depth]
            }
        }
        foreach item $joined {
            lassign $item from to depth
            set depth [expr {$edge in {top right} ? $depth - $margin : $depth + $margin}]
            switch $edge {
                top    { dict lappend slots $layer [list $from $depth $to [expr {$height + 1}]] }
                bottom { dict lappend slots $layer [list $from -1 $to $depth] }
                right  { dict lappend slots $layer [list $depth $from [expr {$width + 1}] $to] }
                left   { dict lappend slots $layer [list -1 $from $depth $to] }
            }
        }
    }

    # Obstructions with the slots taken out
    set output {}
    set in_obs 0
    foreach line $lines {
        if {[regexp {^  OBS} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^  END} $line]} { set in_obs 0 }
        if {$in_obs && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
            lappend output $line
            continue
        }
        if {$in_obs && [dict exists $slots $layer] \
                && [regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
            set boxes [list [list $x0 $y0 $x1 $y1]]
            foreach slot [dict get $slots $layer] {
                set next {}
                foreach box $boxes { lappend next {*}[subtract_box $box $slot] }
                set boxes $next
            }
            foreach box $boxes {
                lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
            }
            continue
        }
        lappend output $line
    }
    set channel [open $file w]
    puts -nonewline $channel [join $output \n]
    close $channel
    puts "views: $count pins in [llength [concat {*}[dict values $slots]]] slots on [dict keys $slots]"
}

# One corner a session
# With both corners loaded, the fast model would get the slow corner's
# clock-to-output and hide hold misses at the top.
if {$corner eq "abstract"} {
    load_stage $stage
    write_abstract_lef {*}$abstract_options $build/$design.lef
    carve_pin_slots $build/$design.lef
    exit
}

# The model is written without the ports' driving cell, which would be
# counted into every arc of the clock port.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
load_stage $stage $corner
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

if {[string index $stage 0] >= 6} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/views_$corner.spef
    read_spef $build/views_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
