# Clock tree, functional timing and hold repair

source [file dirname [info script]]/common.tcl

load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]
set block [ord::get_db_block]

# SRAM port gates off the tree
# Every SRAM clock pin has a clock gate of its own. The gates' clock inputs
# come off their nets before the tree is built, so that the builder balances
# the registers alone, and each gate is hung on the built tree below.
set port_gates {}
foreach master $macro_masters {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter is_clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
            || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            error "[get_full_name $pin] is not driven by a clock gate of its own"
        }
        set gate [$driver getInst]
        set clock_input [$gate findITerm CLK]
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        lappend port_gates [list $gate $iterm [[$clock_input getNet] getName] $clock]
        $clock_input disconnect
    }
}

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    {*}$tool_cts_options

# Clocks whose register leaves hold a set number of sinks each: their trees
# are built once more on their own, which leaves the other trees as built.
foreach {clock size} $clock_cluster_sizes {
    clock_tree_synthesis -clk_nets $clock -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_size $size {*}$tool_cts_options
    puts "cts: $clock built again with $size sinks a leaf cluster"
}

# Each port gate stands beside its SRAM pin, because the pins load about as
# much as 40 register clock pins each. Its clock input hangs on the tree of
# its old net some levels above the leaf of the nearest register. The SRAM
# inputs need about 50 ps of hold, so the earlier edge saves hold buffers on
# every write and address pin, and it helps the read path into the bank's D
# stage.
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
                lappend leaves $iterm
            }
        }
    }
    return $leaves
}
set dbu [$block getDbUnitsPerMicron]
if {![info exists sram_gate_own_buffer]} {
    set sram_gate_own_buffer {}
}
set gate_buffers {}
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
if {$gate_master eq "NULL"} {
    error "no cell $sram_clock_gate"
}
foreach item $port_gates {
    lassign $item gate sram_pin net_name clock
    lassign [$sram_pin getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf [tree_leaves [$block findNet $net_name]] {
        lassign [[$leaf getInst] getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "no register on the tree of [$gate getName]"
    }
    # A tree buffer beyond the reach would bring the edge later, not earlier.
    set net [$best getNet]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set source [$above getFirstOutput]
        if {$source eq "NULL"} break
        lassign [$source getAvgXY] found sx sy
        if {(abs($sx - $x) + abs($sy - $y)) / double($dbu) > $sram_clock_reach} break
        set net $above
    }

    # Where the setting asks, the gates hang on a copy of the net's tree
    # buffer, fed from the same net and placed beside it, so the net keeps the
    # load that the builder sized it for. Three write gates on one clk_core
    # net, whose buffer had no larger sibling, gave it 52 ps of slew and put
    # the 105 registers behind it 28 ps after the rest.
    set driver [$net getFirstOutput]
    if {$clock in $sram_gate_own_buffer && $driver ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tree_buffer [$driver getInst]
        if {![dict exists $gate_buffers [$net getName]]} {
            set name [$net getName]_gates
            set copy [odb::dbInst_create $block [$tree_buffer getMaster] [$tree_buffer getName]_gates]
            [$copy findITerm A] connect [[$tree_buffer findITerm A] getNet]
            set copy_net [odb::dbNet_create $block $name]
            $copy_net setSigType CLOCK
            [$copy findITerm Y] connect $copy_net
            $copy setLocation {*}[$tree_buffer getLocation]
            $copy setPlacementStatus PLACED
            dict set gate_buffers [$net getName] $copy_net
        }
        set net [dict get $gate_buffers [$net getName]]
    }
    [$gate findITerm CLK] connect $net
    if {[$gate getMaster] ne $gate_master} {
        $gate swapMaster $gate_master
    }

    # in the channel at the pin edge, outside the halo
    set sram_box [[$sram_pin getInst] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {$x - [$sram_box xMin] < [$sram_box xMax] - $x} {
        set gate_x [expr {[$sram_box xMin] - $halo - [$gate_master getWidth]}]
    } else {
        set gate_x [expr {[$sram_box xMax] + $halo}]
    }
    $gate setLocation $gate_x [expr {$y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts "cts: [$gate getName] clock from [$net getName]"
}

# Each gate's clock pin loads about 6 fF, as much as seven register clock
# pins, and the tree was sized without them. Where the setting asks, every
# tree buffer that drives a port gate takes the largest cell among its
# siblings, the buffers on the same net above it, as the builder would have
# sized it with that load.
set resized_drivers 0
if {$sram_gate_driver_like_siblings} {
    foreach item $port_gates {
        lassign $item gate sram_pin net_name clock
        if {$clock in $sram_gate_own_buffer} continue
        set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set parent [[$buffer findITerm A] getNet]
        set largest [$buffer getMaster]
        foreach iterm [$parent getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] && [$master getWidth] > [$largest getWidth]} {
                set largest $master
            }
        }
        if {$largest ne [$buffer getMaster]} {
            puts "cts: [$buffer getName] [[$buffer getMaster] getName] -> [$largest getName], it drives [$gate getName]"
            $buffer swapMaster $largest
            incr resized_drivers
        }
    }
}
detailed_placement
puts "cts: [llength $port_gates] SRAM port gates on the tree, cell $sram_clock_gate, $resized_drivers tree buffers resized,\
    [dict size $gate_buffers] tree buffers copied for gates alone"

# Port budgets follow the tree's mean arrival from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports

# Early leaves
# Most registers of a partition sit behind the bank clock gates, which the
# builder balances coarsely, and the ungated leaves, which hold the port
# registers, came 20 to 50 ps before the mean. The port budgets count from
# the mean arrival, so every leaf that is early by more than half a buffer
# gets one more buffer in front of its registers.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_clock] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict lappend arrivals [get_full_name [get_nets -of_objects $pin]] $arrival
        }
    }
    return $arrivals
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
if {$clock_leaf_early ne ""} {
    set arrivals [register_arrivals]
    set clock_mean [mean [concat {*}[dict values $arrivals]]]
    set delayed 0
    dict for {net_name values} $arrivals {
        if {[mean $values] > $clock_mean - $clock_leaf_early} continue
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set name [string map {\\ {} [ _ ] _ . _} $net_name]
        insert_buffer -net $net_name -buffer_cell $clock_leaf_buffer -buffer_name leafdelay_$name -net_name leafdelay_$name
        incr delayed
}
detailed_placement
estimate_parasitics -placement
set spread [concat {*}[dict values [register_arrivals]]]
puts [format "cts: %d early leaves delayed, register arrivals %.1f to %.1f ps, mean %.1f ps before, %.1f ps after" \
    $delayed [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $clock_mean [mean $spread]]
}

report_clock_skew > $reports/cts_tree_skew.rpt
report_clock_latency > $reports/cts_tree_latency.rpt
puts "cts tree: [timing_summary]"
puts "cts tree sram pins: [sram_pin_summary]"

# Repair at both corners
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew.rpt
set summary [open $reports/cts_summary.txt w]
puts $summary [timing_summary]
puts $summary "sram pins: [sram_pin_summary]"
close $summary
puts "cts sram pins: [sram_pin_summary]"
puts "cts: [expr {[clock seconds] - $start}] s, [timing_summary]"

save_stage 5_1_cts
