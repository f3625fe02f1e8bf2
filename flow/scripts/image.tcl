# Picture of a placed level, from its DEF

source [file dirname [info script]]/common.tcl

read_physical
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width [file normalize $::env(IMAGE_OUT)]
