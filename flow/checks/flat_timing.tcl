# Flat timing of the routed top with every partition as its own netlist
#
# Each partition's routed netlist and parasitics stand in for its timing view,
# so paths that cross a partition's edge are timed end to end and the clock
# arrivals of all levels' registers are seen together. One mode and one
# corner a session: FLAT_MODE (func or shift) and FLAT_CORNER (slow or fast).
# A miss prints MISS and the key under which signoff/pending may list it.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set skew_limit 120.0
source [file dirname [info script]]/../scripts/common.tcl

set tag [dict get {slow SS fast FF} $corner]
set report_dir $root/build/checks
file mkdir $report_dir
set revision [expr {[info exists ::env(FLAT_TOP_DIR)] ? "_eco" : ""}]
if {[info exists ::env(FLAT_REVISION)]} { set revision _$::env(FLAT_REVISION) }
set report [open $report_dir/flat${revision}_${mode}_$tag.txt w]
set misses 0
proc note {text} {
    puts $::report $text
    puts $text
}
proc miss {key text} {
    incr ::misses
    note "MISS $key: $text"
}

# Netlists of every level, linked at the top
# The partitions' timing views stay unread, so that each instance is resolved
# to its routed netlist.
set block_views {}
set macro_masters {fakeregfile_128x64 fakeram_256x128}
read_libraries $corner
set levels {rfe_top rfe_slice rfe_expander}
# The ECO revision's top may stand in for the base's (FLAT_TOP_DIR), and the
# padding change's expander for the base's (FLAT_EXPANDER_DIR).
set layout_dir [dict create rfe_top $root/build/rfe_top/layout rfe_slice $root/build/rfe_slice/layout \
                    rfe_expander $root/build/rfe_expander/layout]
if {[info exists ::env(FLAT_TOP_DIR)]} {
    dict set layout_dir rfe_top [file normalize $::env(FLAT_TOP_DIR)]
}
if {[info exists ::env(FLAT_EXPANDER_DIR)]} {
    dict set layout_dir rfe_expander [file normalize $::env(FLAT_EXPANDER_DIR)]
}
foreach design_name $levels {
    set dir [dict get $layout_dir $design_name]
    foreach file [list $dir/final.v $dir/final.spef] {
        if {![file readable $file]} {
            miss flat-timing/inputs "cannot read $file"
            close $report
            exit 1
        }
    }
    read_verilog $dir/final.v
}
link_design rfe_top

# Parasitics, the partitions' at each instance
read_spef [dict get $layout_dir rfe_top]/final.spef
set instances {u_slice0 rfe_slice u_slice1 rfe_slice u_slice2 rfe_slice u_slice3 rfe_slice u_expander rfe_expander}
foreach {instance design_name} $instances {
    read_spef -path $instance [dict get $layout_dir $design_name]/final.spef
}

set ::clock_tree_built 1
# The constraints name their helper and shared file from the project's root.
cd $root
read_sdc [expr {$mode eq "func" && [info exists ::env(FLAT_SDC_FUNC)] ? $::env(FLAT_SDC_FUNC) : "constraints/rfe_top.$mode.sdc"}]
set_propagated_clock [all_clocks]

# Every routed net must carry parasitics, or the check has not run.
# Tie cells and unused SRAM outputs have no wire, and are the only exceptions.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    miss flat-timing/inputs "no parasitic annotation report"
}
set excused 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        miss flat-timing/inputs "unannotated driver $name is not a pin"
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
    if {[string match TIE* $cell] || $loads == 0} {
        incr excused
    } else {
        miss flat-timing/inputs "$name drives $loads loads with no parasitics"
    }
}
note "parasitics: $count drivers unannotated, $excused of them tie cells or unloaded"

# Setup and hold over all paths of all levels
set corner_name $corner
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        miss flat-timing/$check/$mode/$tag "no path was timed"
        continue
    }
    set worst [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set text [format "worst %s slack %.1f ps at %s" $check $worst $endpoint]
    if {$worst < 0} {
        miss flat-timing/$check/$mode/$tag $text
    } else {
        note "ok: $text"
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/flat_${mode}_${tag}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/flat_${mode}_${tag}_hold.rpt

# Clock arrival spread over the registers of every level
set arrivals {}
# Flops only: the SRAMs' clocks lead by design, and clock gates are not registers.
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter is_clock] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    dict lappend arrivals [get_full_name $clocks] $arrival
}
if {[dict size $arrivals] == 0} {
    miss flat-timing/skew/$mode/$tag "no register clock pin has an arrival"
}
dict for {clock values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {$high - $low}]
    set text [format "%s: %d registers, arrivals %.1f to %.1f ps, spread %.1f ps (limit %.0f)" \
        $clock [llength $values] $low $high $spread $skew_limit]
    if {$spread > $skew_limit} {
        miss flat-timing/skew/$clock/$mode/$tag $text
    } else {
        note "ok: $text"
    }
}

# Port paths under the interface ECO's budgets
# The ECO moves the feature outputs and gives them 50% of clk_score, and
# tightens the hit input to 52% and hit_ready to 50% of clk_core. The base
# layout is measured against them too, so the ECO starts with known margins.
if {$mode eq "func" && $corner eq "slow"} {
    set core_period [get_property [get_clocks clk_core] period]
    set score_period [get_property [get_clocks clk_score] period]
    set core [at_mean_arrival clk_core]
    set score [at_mean_arrival clk_score]
    set budgets [list \
        hit_in [get_ports {hit_valid hit_data[*]}] input $core [expr {0.52 * $core_period}] \
        hit_ready [get_ports hit_ready] output $core [expr {0.50 * $core_period}] \
        features [get_ports {feat_valid feat_data[*] feat_last feat_status}] output $score [expr {0.50 * $score_period}]]
    foreach {name ports direction reference budget} $budgets {
        if {$direction eq "input"} {
            set_input_delay {*}$reference -max $budget $ports
            set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
        } else {
            set_output_delay {*}$reference -max $budget $ports
            set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
        }
        if {[llength $paths] == 0} {
            miss eco-budget/$name "no path was timed"
            continue
        }
        set worst [expr {[get_property [lindex $paths 0] slack] * 1.0}]
        set text [format "%s at %.1f ps (%s): worst setup slack %.1f ps" $name $budget $direction $worst]
        if {$worst < 0} {
            miss eco-budget/$name $text
        } else {
            note "ok: $text"
        }
    }
}

note "flat timing $mode $tag: $misses misses"
close $report
exit [expr {$misses > 0}]
