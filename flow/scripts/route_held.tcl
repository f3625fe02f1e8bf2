# Scratch routing of the nets that a metal change touches
#
# The router moves neighbouring wires and clock trunks whatever their wire
# type, so every other net is held here as special wiring, shape for shape,
# and the router sees it only as an obstacle. The session starts from the
# DEF, because it fails to route from the database. Only the touched nets'
# wires leave this session (splice_routes.py).

source [file dirname [info script]]/../flow/scripts/common.tcl

set padding_build [file normalize $::env(PADDING_LAYOUT)]
read_physical
read_def $padding_build/eco_connect.def
set block [ord::get_db_block]
set list [open $padding_build/touched_nets.txt]
set touched [split [string trim [read $list]] \n]
close $list

# Held nets
# Segments keep their exact rectangles, and a via its master at the origin
# that its shape gives.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
                set origin [$via getBBox]
            } else {
                set origin [$via getBBox]
            }
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "scratch: $held nets held as special wiring, $shapes shapes"

# Route the touched nets on the lower layers only
# The layers above stay exactly as they are, so the change needs no mask
# above them.
set padding_layers M2-M$::env(PADDING_TOP_METAL)
set_routing_layers -signal $padding_layers
global_route -congestion_report_file $padding_build/reports/scratch_congestion.rpt
lassign [split $padding_layers -] bottom_layer top_layer
detailed_route -output_drc $padding_build/reports/scratch_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
write_def $padding_build/scratch_routed.def
