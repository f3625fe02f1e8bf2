# Scan rules shared by the area measurement, the flop swap and the stitching

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
    return [string match ICG* [$master getName]]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# The scan twin of a plain flop keeps drive strength and flavour. SDFH has
# only QN, like the DFFHQN that synthesis maps to, so no inverter is needed.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    return NULL
}

# Driver of a net behind buffers and inverters: an instance terminal, a port
# name, or an empty list for an undriven net.
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {} }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq {}} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list pin $driver]
        }
    }
    return {}
}

# Clock domain of a register: the port at the root of its clock tree
proc clock_domain {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { return {} }
    set source [net_source [$clock getNet]]
    if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
    return {}
}

# A synchronizer's first stage samples an asynchronous port or a register of
# another domain directly.
proc is_sync_first_stage {inst} {
    foreach pattern $::sync_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} { return 0 }
    set source [net_source [$data getNet]]
    if {[lindex $source 0] eq "port"} {
        return [expr {[lindex $source 1] in $::async_inputs}]
    }
    if {[lindex $source 0] eq "pin"} {
        set driver [[lindex $source 1] getInst]
        if {[is_flop [$driver getMaster]]} {
            return [expr {[clock_domain $driver] ne [clock_domain $inst]}]
        }
    }
    return 0
}

# Flops to swap, with the reason for each one left out
proc scan_candidates {} {
    set candidates {}
    set excluded {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_flop $master]} continue
        if {[string match SDF* [$master getName]]} {
            lappend candidates $inst
        } elseif {[scan_twin $master] eq "NULL"} {
            lappend excluded [list $inst "no scan twin"]
        } elseif {[is_sync_first_stage $inst]} {
            lappend excluded [list $inst "synchronizer first stage"]
        } else {
            lappend candidates $inst
        }
    }
    return [list $candidates $excluded]
}

# Chains per clock domain, in proportion to its flops, at least one each
proc share_chains {counts total} {
    set flops 0
    dict for {domain count} $counts { incr flops $count }
    if {[dict size $counts] > $total} {
        error "[dict size $counts] clock domains for $total chains"
    }
    set shares {}
    set given 0
    dict for {domain count} $counts {
        set share [expr {max(1, int(floor(double($total) * $count / $flops)))}]
        dict set shares $domain $share
        incr given $share
    }
    while {$given < $total} {
        set worst {}
        set worst_load 0
        dict for {domain count} $counts {
            set load [expr {double($count) / [dict get $shares $domain]}]
            if {$load > $worst_load} { set worst $domain; set worst_load $load }
        }
        dict incr shares $worst
        incr given
    }
    return $shares
}

# Flops of one domain in chain order: vertical strips of equal count, and in
# each strip a serpentine over bands of four rows.
proc order_chains {flops chains} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {int(4 * 0.27 * $dbu)}]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set count [llength $placed]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set rows {}
        foreach item [lrange $placed $first $last] {
            lassign $item inst x y
            dict lappend rows [expr {$y / $band}] $item
        }
        set ordered {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 1 [dict get $rows $row]]
            if {!$forward} { set items [lreverse $items] }
            foreach item $items { lappend ordered [lindex $item 0] }
            set forward [expr {!$forward}]
        }
        lappend result $ordered
    }
    return $result
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Net of a scan input port
proc input_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    } elseif {[llength [$net getITerms]] > 0} {
        error "$name already drives [llength [$net getITerms]] pins: the netlist and rfe_pkg disagree on the scan ports"
    }
    return $net
}

# Joins a scan output port to a chain's last net. The RTL ties the port low,
# so it is cut from its tie, and the buffers and tie cell that drove it go
# once they drive nothing. A last net that already reaches a port gets a
# buffer of its own, so that no two ports share a net.
proc drive_output_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    if {[llength [$net getBTerms]] > 0} {
        set base [string map {\[ _ \] {}} $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "${base}_buffer"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${base}_net"]
        [$buffer findITerm Y] connect $net
    }
    $bterm connect $net
}

proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set iterms [$net getITerms]
        set next NULL
        if {[llength $iterms] == 1} {
            set inst [[lindex $iterms 0] getInst]
            set master [$inst getMaster]
            if {![is_repeater $master] && ![string match TIE* [$master getName]]} break
            if {[is_repeater $master]} { set next [[$inst findITerm A] getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitches the chains, and returns them as {domain flops} pairs
proc stitch_chains {total offset max_length} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        if {$domain eq {}} { error "[$inst getName] has no clock port at its root" }
        dict lappend domains $domain $inst
    }
    set counts {}
    dict for {domain flops} $domains { dict set counts $domain [llength $flops] }
    set shares [share_chains $counts $total]

    # The domain with the most flops takes the lowest port bits, so that the
    # constraints can name the other domains' chains by their bits.
    set order [lsort -decreasing -integer -stride 2 -index 1 $counts]
    set chains {}
    foreach {domain count} $order {
        set flops [dict get $domains $domain]
        set share [dict get $shares $domain]
        # Longer chains are still stitched, so that placement goes on, and
        # the floorplan check fails on them.
        if {[llength $flops] > $share * $max_length} {
            puts "warning: $domain: [llength $flops] flops do not fit $share chains of $max_length"
        }
        foreach ordered [order_chains $flops $share] {
            lappend chains [list $domain $ordered]
        }
    }

    set index $offset
    foreach chain $chains {
        set net [input_port_net "scan_in\[$index\]"]
        foreach inst [lindex $chain 1] {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
        }
        drive_output_port "scan_out\[$index\]" $net
        incr index
    }
    return $chains
}
