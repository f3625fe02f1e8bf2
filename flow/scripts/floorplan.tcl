# Outline, macros, pins and taps

source [file dirname [info script]]/common.tcl
source $flow_dir/scripts/place_helpers.tcl

read_libraries
read_physical
read_verilog $netlist
link_design $design
read_constraints
apply_dont_use

source $flow_dir/$level/floorplan.tcl

# Layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 1_floorplan
