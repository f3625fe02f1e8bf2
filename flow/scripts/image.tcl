# Picture of a placed or routed level, from its DEF

source [file dirname [info script]]/common.tcl

read_physical
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# The display settings go with save_image. The top's M7
# supply straps every 5.4 um would hide the rest, so M7 and its vias are left
# out, unless IMAGE_LAYERS names the only layers to draw.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set options [list {Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins false} {Misc/Instances/Blockages false}]
if {[info exists ::env(IMAGE_LAYERS)]} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(IMAGE_LAYERS)} {
            lappend options [list Layers/[$layer getName] false]
        }
    }
} else {
    lappend options {Layers/M7 false} {Layers/V7 false} {Layers/V6 false}
}

# Floorplan over the wiring
# Highlights and labels exist only in a GUI session (openroad -gui, offscreen
# under make). Without it the picture shows the wiring alone. Highlight
# groups 1, 2 and 4 draw in yellow, cyan and red.
if {[gui::enabled]} {
    # Faint wires
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        switch [$layer getDirection] {
            HORIZONTAL { set color "#3c5a78" }
            VERTICAL { set color "#5a4466" }
            default { set color "#4a4a5a" }
        }
        gui::set_display_controls Layers/[$layer getName] color $color
    }

    # Keep-out and the channels beside it
    # A channel runs from the keep-out to the nearest partition edge above or
    # below it, so its width is read off the layout and not the plan.
    select -type Blockage -highlight 1
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set west [expr {[$box xMin] / $micron}]
        set east [expr {[$box xMax] / $micron}]
        set south [expr {[$box yMin] / $micron}]
        set north [expr {[$box yMax] / $micron}]
        set middle [expr {($west + $east) / 2}]
        add_label -position [list $middle [expr {($south + $north) / 2}]] -color white -size 9 "keep-out"

        set below 0.0
        set above [expr {[$die yMax] / $micron}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] in $macro_masters} continue
            set edge [$inst getBBox]
            if {[$edge xMax] <= [$box xMin] || [$edge xMin] >= [$box xMax]} continue
            if {[$edge yMax] <= [$box yMin]} {
                set below [expr {max($below, [$edge yMax] / $micron)}]
            }
            if {[$edge yMin] >= [$box yMax]} {
                set above [expr {min($above, [$edge yMin] / $micron)}]
            }
        }
        add_label -position [list $middle [expr {($below + $south) / 2}]] -color white -size 8 \
            [format "%.0f um channel" [expr {$south - $below}]]
        add_label -position [list $middle [expr {($north + $above) / 2}]] -color white -size 7 \
            [format "%.0f um channel" [expr {$above - $north}]]
    }

    # Spare cells of the level
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { gui::highlight_inst [$inst getName] 2 }
    }
    # SRAMs of the top
    set sram_west Inf
    set sram_south Inf
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        gui::highlight_inst [$inst getName] 4
        set box [$inst getBBox]
        set sram_west [expr {min($sram_west, [$box xMin] / $micron)}]
        set sram_south [expr {min($sram_south, [$box yMin] / $micron)}]
    }
    if {$sram_west < Inf} {
        add_label -position [list $sram_west [expr {$sram_south - 2.5}]] -anchor "left center" \
            -color white -size 8 "FIFO SRAMs"
    }

    # Nets to pick out, such as the ECO's moved feature stream
    if {[info exists ::env(IMAGE_NETS)]} {
        select -type Net -name $::env(IMAGE_NETS) -highlight 2
    }
}

# The GUI's own view has no size offscreen, so the area is the die's.
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $micron}}]
save_image -area $area -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] \
    [file normalize $::env(IMAGE_OUT)]
