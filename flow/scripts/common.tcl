# Session setup shared by every stage

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]/..]
set root [file normalize $flow_dir/..]
set platform $::env(FLOW_HOME)/platforms/asap7

# Scan chain counts come from the package, so the RTL's scan ports and the
# stitched chains cannot drift apart.
proc package_value {name} {
    set package [open $::root/rtl/common/rfe_pkg.sv]
    set text [read $package]
    close $package
    if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)" $text -> value]} {
        error "rfe_pkg has no $name"
    }
    return $value
}

source $flow_dir/$level/settings.tcl
# The interface ECO writes a revision of its own beside the base layout.
set build [expr {[info exists ::env(LAYOUT_DIR)] ? [file normalize $::env(LAYOUT_DIR)] : "$root/build/$design/layout"}]
file mkdir $build
source $flow_dir/outline.tcl

# Core M5 straps, laid by the grid and kept clear by the pins on M5
set m5_straps {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# Spare cell group
# A group can build and time any small cone: two-input NAND and NOR,
# inverters, an AOI and an OAI, AO22 (with an inverter it stands in for a
# mux, which synthesis may not use), an XOR, buffers of two strengths, a
# plain flop and its tie cells. The gates are dont_touch and the flop is
# not, because the tree builder stops at a dont_touch flop.
set spare_mix {
    nand2_0 NAND2x1_ASAP7_75t_L   nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0  NOR2x1_ASAP7_75t_L    nor2_1  NOR2x1_ASAP7_75t_L
    inv_0   INVx2_ASAP7_75t_L     inv_1   INVx2_ASAP7_75t_L     inv_2 INVx2_ASAP7_75t_L
    aoi21   AOI21x1_ASAP7_75t_L   oai21   OAI21x1_ASAP7_75t_L   ao22  AO22x1_ASAP7_75t_L
    xor2    XOR2x1_ASAP7_75t_L
    buf_0   BUFx2_ASAP7_75t_L     buf_1   BUFx2_ASAP7_75t_L     buf_2 BUFx4_ASAP7_75t_L
    flop    DFFHQNx1_ASAP7_75t_L
    tielo   TIELOx1_ASAP7_75t_L   tiehi   TIEHIx1_ASAP7_75t_L
}

# Options and steps that the place-and-route tool of tools/ may replace
set tool_cts_options {}
set abstract_options {-bloat_occupied_layers}
proc tool_stage_setup {} {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Libraries at both corners
# The SRAMs have a typical view only, which serves both corners under the
# derate that the constraints set.
proc read_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS fast FF typical TT} $corner]
        foreach flavour {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                read_liberty -corner $corner \
                    [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*] 0]
            }
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib
        }
        foreach block $::block_views {
            read_liberty -corner $corner $::root/build/rfe_$block/layout/rfe_${block}_$corner.lib
        }
    }
}

proc lef_files {} {
    set files [list $::platform/lef/asap7_tech_1x_201209.lef]
    foreach tag {L R SL} {
        lappend files $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        lappend files $::platform/lef/$macro.lef
    }
    foreach block $::block_views {
        lappend files $::root/build/rfe_$block/layout/rfe_$block.lef
    }
    return $files
}

# Layouts of the cells and blocks, for the GDS merge. The SRAMs have none.
proc gds_files {} {
    set files {}
    foreach tag {L R SL} {
        lappend files $::platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
    }
    foreach block $::block_views {
        lappend files $::root/build/rfe_$block/layout/final.gds
    }
    return $files
}

proc read_physical {} {
    foreach file [lef_files] {
        read_lef $file
    }
}

# Constraints, derates and wire values
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::sdc_func }
    # The constraints name their helper and shared file from the project's root.
    set here [pwd]
    cd $::root
    read_sdc $sdc
    cd $here
    source $::platform/setRC.tcl
    # Clock nets are routed on M4 to M6, where the platform's single value
    # of 51 ohm/um overstates them by more than twice.
    set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
    set_dont_use $::dont_use
}

# Hold repair with LVT buffers only
# An LVT buffer's delay grows about 1.5 times from the fast to the slow
# corner, against 1.9 for SLVT and 2.4 for RVT, so its hold padding costs
# the least setup.
proc repair_hold {} {
    set others [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL}]
    set_dont_use $others
    repair_timing -hold -hold_margin $::hold_margin
    unset_dont_use $others
    apply_dont_use
}

# Electrical repair with the test ports free
# repair_design passes by a net that case analysis holds constant, but
# sign-off limits its slew all the same. test_mode's inverter into the reset
# bypass muxes spans the spine and reached 447 ps, so the test ports are
# freed for this step and held at their functional values again after it.
proc repair_electrical {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
}

# Database of a stage
# Behind the tree, the port delays count from the clock's mean arrival at
# the registers, which the constraints' helper finds once the tree is built.
proc load_stage {stage {corners {slow fast}} {sdc ""}} {
    read_libraries $corners
    read_db $::build/$stage.odb
    if {[string index $stage 0] >= 5} {
        set ::clock_tree_built 1
    }
    read_constraints $sdc
    if {[string index $stage 0] >= 5} {
        set_propagated_clock [all_clocks]
    }
    apply_dont_use
    tool_stage_setup
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
}

# Fraction of standard cells on SLVT, held under the specification's 25%
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [expr {$total ? double($slvt) / $total : 0.0}]
}

# Setup and hold in ps, over both corners, with the cell count and area
proc timing_summary {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
    }
    return [format "setup wns %.1f tns %.1f hold wns %.1f cells %d slvt %.1f%%" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] $cells [expr {100 * [slvt_share]}]]
}

# SRAM pins: setup out of and into the SRAMs and hold into them, in ps, with
# the worst slew at their clock pins, which the slow corner sets
proc sram_pin_summary {} {
    set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
    set inputs [get_pins -of_objects $srams -filter "direction == input && !is_clock"]
    set clocks [get_pins -of_objects $srams -filter is_clock]
    set figures {}
    foreach {delay corner ends} [list max slow [list -from $clocks] max slow [list -to $inputs] min fast [list -to $inputs]] {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner {*}$ends -group_path_count 1] 0]
        if {$path eq ""} {
            lappend figures "none"
        } else {
            lappend figures [format "%.1f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    set slew 0.0
    foreach pin $clocks {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [format "setup out of the SRAMs %s, into them %s, hold into them %s, clock pin slew %.1f" {*}$figures $slew]
}
