# Routing of a few nets on a routed layout, with every other net held
#
# The router moves neighbouring wires and clock trunks whatever their wire
# type, so every other net is held here as special wiring, shape for shape,
# and the router sees it only as an obstacle. The session starts from the
# DEF, because it fails to route from the database. Only the listed nets'
# wires leave this session (splice_routes.py). The spare cells' tie nets
# and changes in metal are routed this way.

source [file dirname [info script]]/common.tcl

read_physical
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]
set list [open $::env(HELD_NETS)]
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
puts "held: $held nets held as special wiring, $shapes shapes, [llength $touched] nets to route"

# Route the listed nets on the lower layers only
# The layers above stay exactly as they are, so the change needs no mask
# above them.
set held_layers M2-M$::env(HELD_TOP_METAL)
set_routing_layers -signal $held_layers
set reports [file dirname $::env(HELD_DEF_OUT)]/reports
file mkdir $reports
set tag [file rootname [file tail $::env(HELD_DEF_OUT)]]
global_route -congestion_report_file $reports/${tag}_congestion.rpt
lassign [split $held_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${tag}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
write_def $::env(HELD_DEF_OUT)
