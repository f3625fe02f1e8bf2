# Padding change on the routed expander: the patch's gates from spare cells
#
# The patch (find_cone.py) names spare gates by kind with their input nets,
# and the pins that move to their outputs. The gates are taken from the
# nearest whole spare group, and only their pins and the moved pins are
# connected anew. Every cell keeps its master and place, so only metal
# changes. The touched nets lose their wires here and are routed in a
# scratch session (flow/scripts/route_held.tcl).

source [file dirname [info script]]/../flow/scripts/common.tcl

set padding_build [file normalize $::env(PADDING_LAYOUT)]
file mkdir $padding_build/reports
load_stage 7_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PADDING_PATCH)

# Patch nets and pins
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "padding: no net $name" }
    return $net
}
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_nets {}
foreach gate $patch_gates {
    lappend new_nets [lindex $gate 2]
}
set points {}
foreach gate $patch_gates {
    foreach input [lindex $gate 1] {
        if {$input in $new_nets} continue
        foreach iterm [[find_net $input] getITerms] {
            if {[$iterm isOutputSignal]} { lappend points [centre_of [$iterm getInst]] }
        }
    }
}
foreach move $patch_moves {
    lassign $move inst_name pin net
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "padding: no cell $inst_name" }
    lappend points [centre_of $inst]
}
set sum_x 0
set sum_y 0
foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre_x [expr {$sum_x / [llength $points]}]
set centre_y [expr {$sum_y / [llength $points]}]

# Highest metal of a net's wires
proc wire_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set level 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}
set top_metal $::env(PADDING_TOP_METAL)

# Nearest whole group
# A group is whole while every input of it is on its own tie net. Its tie
# net is routed again, so it must lie below the held layers.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set best ""
dict for {group insts} $groups {
    set whole 1
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} { set whole 0 }
        }
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {!$whole || [wire_level [$block findNet spare_${group}_low]] > $top_metal} continue
    set distance [expr {abs($sum_x / [llength $insts] - $centre_x) + abs($sum_y / [llength $insts] - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
}
if {$best eq ""} { error "padding: no whole spare group" }
lassign $best group distance
puts [format "padding: spare group %s, %.1f um from the centre of the patch's pins" $group [expr {$distance / double($dbu)}]]

# Gates
# The group's tie net and its gates are dont_touch, which also bars this
# script from their pins, so both are freed for the change and held again.
set touched [list spare_${group}_low]
set low [$block findNet spare_${group}_low]
$low setDoNotTouch 0
set used {}
foreach gate $patch_gates {
    lassign $gate kind inputs output
    set inst ""
    foreach candidate [lsort [dict get $groups $group]] {
        if {[regexp "^spare_${group}_${kind}(_\\d+)?\$" [$candidate getName]] && $candidate ni $used} {
            set inst $candidate
            break
        }
    }
    if {$inst eq ""} { error "padding: group $group has no free $kind" }
    lappend used $inst
    set net [$block findNet $output]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output]
        $net setSigType SIGNAL
    }
    $inst setDoNotTouch 0
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    set pins [lsort $pins]
    if {[llength $pins] != [llength $inputs]} { error "padding: [$inst getName] has pins $pins for $inputs" }
    foreach pin $pins input $inputs {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [find_net $input]
        lappend touched $input
    }
    [$inst findITerm Y] connect $net
    $inst setDoNotTouch 1
    lappend touched $output
    puts "padding: [$inst getName] ([[$inst getMaster] getName]) $kind of $inputs drives $output"
}

$low setDoNotTouch 1

# Moved pins
foreach move $patch_moves {
    lassign $move inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    lappend touched [$old getName]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend touched $net_name
    puts "padding: $inst_name/$pin moved from [$old getName] to $net_name"
}

# Wires of the touched nets
set touched [lsort -unique $touched]
foreach name $touched {
    if {[wire_level [find_net $name]] > $top_metal} { error "padding: $name has wires above M$top_metal" }
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set list [open $padding_build/touched_nets.txt w]
puts $list [join $touched \n]
close $list
puts "padding: [llength $touched] nets to route: $touched"

write_def $padding_build/eco_connect.def
