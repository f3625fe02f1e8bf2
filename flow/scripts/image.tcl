# Picture of a placed level, from its DEF

source [file dirname [info script]]/common.tcl

read_physical
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 [file normalize $::env(IMAGE_OUT)]
