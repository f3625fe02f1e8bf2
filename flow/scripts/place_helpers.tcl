# Small helpers for the floorplans

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Macros of one master in the order of their instance names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

# Offset from the macro's lower edge of its first signal pin's centre
proc first_pin_offset {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set lowest {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$lowest eq {} || $centre < $lowest} { set lowest $centre }
            }
        }
    }
    return [microns $lowest]
}

# Places a macro with its M4 pins on the M4 tracks, moving it up or down by
# less than one pitch. A flipped macro counts its pins from its upper edge.
proc place_on_tracks {name master x y orientation direction} {
    set pitch 0.048
    set offset 0.012
    set height [microns [[[ord::get_db] findMaster $master] getHeight]]
    set pin [first_pin_offset $master]
    if {$orientation in {MX R180}} {
        set centre [expr {$y + $height - $pin}]
    } else {
        set centre [expr {$y + $pin}]
    }
    set below [expr {$centre - $offset - floor(($centre - $offset) / $pitch + 1e-6) * $pitch}]
    if {$below < 1e-6} {
        set move 0.0
    } elseif {$direction eq "up"} {
        set move [expr {$pitch - $below}]
    } else {
        set move [expr {-$below}]
    }
    set x [snap $x 0.054]
    # A west pin edge with an M3 or M5 track just inside it draws the router's
    # vias into the pins against the macro's own M4 supply shapes. The edge
    # goes to 0.162 um past a multiple of 0.432 (sites, M3 and M5 tracks all
    # repeat there), where every bank routed clean.
    if {$orientation in {R0 MX}} {
        set period 0.432
        set phase 0.162
        set past [expr {$x - floor($x / $period + 1e-6) * $period}]
        if {abs($past - $phase) > 1e-6} {
            set x [expr {$x + $phase - $past + ($past > $phase ? $period : 0)}]
        }
        set x [expr {round($x * 1000) / 1000.0}]
    }
    set y [expr {round(($y + $move) * 1000) / 1000.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    return [list $x $y]
}

# Die, core, rows and tracks
proc outline {die core} {
    initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
    source $::platform/openRoad/make_tracks.tcl
}

# Removes the rows over a box, keeping the pieces on either side
proc cut_rows_over {box} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $top || [$bounds yMax] <= $bottom} continue
        if {[$bounds xMin] >= $right || [$bounds xMax] <= $left} continue
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        set y [$bounds yMin]
        set row_left [$bounds xMin]
        set row_right [$bounds xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $row_left) / $width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $y $orientation HORIZONTAL $west_sites $width
        }
        set east_start [expr {$row_left + int(ceil(double($right - $row_left) / $width)) * $width}]
        set east_sites [expr {($row_right - $east_start) / $width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $width
        }
    }
}

proc up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Places the pins from a level's pin file, which must name exactly the ports
# of the netlist
proc place_fixed_pins {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set listed {}
    foreach {line name} [regexp -all -inline -line {^place_pin -pin_name \{([^\}]+)\}} $text] {
        dict set listed $name 1
    }
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict set ports [$bterm getName] 1
    }
    set unlisted [lsort -dictionary [lmap name [dict keys $ports] {expr {[dict exists $listed $name] ? [continue] : $name}}]]
    set stale [lsort -dictionary [lmap name [dict keys $listed] {expr {[dict exists $ports $name] ? [continue] : $name}}]]
    if {[llength $unlisted] || [llength $stale]} {
        error "pins of [file tail $file]: [llength $unlisted] ports without an entry ([join [lrange $unlisted 0 9] {, }]),\
               [llength $stale] entries without a port ([join [lrange $stale 0 9] {, }])"
    }
    source $file
    puts "pins: [dict size $listed] placed from [file tail $file]"
}
