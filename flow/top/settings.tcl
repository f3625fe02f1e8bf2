# Top level: spine logic, FIFO and the five partitions

set design rfe_top
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/rfe_top/synth/1_synth.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$root/constraints/rfe_top.func.sdc"}]
set sdc_shift $root/constraints/rfe_top.shift.sdc
set macro_masters {fakeregfile_128x64}
set block_views {expander slice}

# Floorplan
set macro_halo 2.0
set pin_vertical_layers {M5}
# Side pins stay off M6, which carries the top's straps in the channels.
set pin_horizontal_layers {M4}

# Routing
# Over the partitions only M7 is free, since their abstracts block M1 to M6.
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# Only the spine's own chains are stitched here. The partitions' chains run
# from their own ports, which the RTL wires to the top's scan bits.
set scan_chains [package_value SPINE_SCAN_CHAINS]
set scan_port_offset 0
set scan_max_length 400
set scan_buffer BUFx2_ASAP7_75t_R
set async_inputs {rst_core_n rst_score_n}
set sync_patterns {}

# Clock trees
# clk_core enters at the south edge and reaches the partitions' clock pins
# balanced to the insertion delays of their timing views. clk_score stays at
# the spine's east end.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
# clk_score's leaves hold 25 sinks each, as release 1.0's tree gave them
# unasked (44 leaves, three levels, 126 to 131 ps at the tree). With the
# FIFO's read side placed some 45 um further west, the builder made leaves of
# 12 or 13 sinks, four levels and 153 to 158 ps, and the top's clk_score
# insertion and feature arcs moved past the drop-in tolerance (run 026).
# Rebuilt at 25 sinks a leaf, the tree has three levels and 126 to 133 ps
# again; clk_core's tree is left as built, since a leaf limit of 25 made it
# 29 ps later (run 028).
set clock_cluster_sizes {clk_score 25}
# tree levels above a register leaf that drive an SRAM port gate
set sram_clock_lead 2
set sram_clock_reach 30.0
# The RTL's ICGx1 gave the SRAM clock pins 296 ps of slew at the slow corner
# and 184 ps at the typical one, where sign-off allows 60 ps. ICGx8DC gives
# 36 and 25 ps.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
# clk_score's tree buffers that drive the FIFO read gates were a BUFx8 and
# a BUFx4 sized for registers alone, and with two gates' clock pins on each
# they took 57 and 64 ps at SS against 37 and 38 for their siblings: the
# registers on them came 25 ps late, past the drop-in tolerance (run 028).
# Each such buffer takes the largest cell of its siblings (cts.tcl).
set sram_gate_driver_like_siblings 1
# clk_core's port gates hang on copies of their tree buffers instead, so the
# registers' nets carry no gate load (cts.tcl). clk_score's read gates stay
# on the tree nets, since the SRAM read clock pins set the clk_score
# insertion of the top's timing views, and a copy brings them 15 ps earlier.
set sram_gate_own_buffer {clk_core}
# The top's leaves are balanced to the partitions' insertion delays and
# get no extra buffers.
set clock_leaf_early {}

# Fillers
# Each threshold flavour has its own implant, so rows beside cells of every
# flavour need fillers of that flavour.
set fill_cells {}
foreach flavour {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}

# Spare cells (spares.tcl)
# One group a tile of the pitch in the spine, and one more at the readout
# sequencer, the record order queue and the FIFO write side. The margin
# keeps groups out of the 6 um channels, and the boxes below keep them out
# of the keep-out's column, where the crossbar squeezes past it, and out of
# the FIFO SRAMs' pin channels, which hold the clk_score port gates.
set spare_pitch 20.0
set spare_margin 4.0
# The bands north and south of the FIFO SRAMs are 8 um tall, room for a
# group 2 um from the SRAMs.
set spare_sram_margin 2.0
# largest distance from a cell to a whole group, held by the floorplan check
set spare_reach 20.0
set spare_units {u_spine.u_readout. u_spine.u_order_queue. u_spine.u_fifo.u_write.}
proc spare_keep_clear {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu) - 4.0}] 0.0 \
            [expr {[$box xMax] / double($dbu) + 4.0}] [expr {[[$block getDieArea] yMax] / double($dbu)}]]
    }
    set fifos {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend fifos [$inst getBBox] }
    }
    foreach west $fifos {
        foreach east $fifos {
            set gap [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
            if {$gap > 0 && $gap < 20.0 && [$east yMin] == [$west yMin]} {
                lappend boxes [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu) - 4.0}] \
                    [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu) + 4.0}]]
            }
        }
    }
    return $boxes
}

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.55
set setup_margin 0.0
# Hold repair takes its margin in the library's time unit, ps here, so the
# earlier 0.010 was 0.01 ps. The flow's final extraction and port budgets
# read hold up to 6 ps better than sign-off does (run 021).
set hold_margin 10
# Setup repair in scan shift, for the reset pins' bypass paths (cts_shift.tcl)
set shift_setup_repair 1

# Power
# The band is narrow enough that each 6 um channel keeps one M5 strap pair.
set partition_strap_halo 1.0

# Each partition draws its current through the V6 cuts where the top's M7
# straps cross its M6 pins. At 10.8 um a slice's pins sat 7.9 mV below the
# straps, over the top's 1.0% share; at 5.4 um there are twice the cuts, and
# about seven in ten M7 tracks over slice 1 stay free for the feature wires
# that a later revision takes north.
set m7_pitch 5.4

# Threshold swaps on the routed database (vt_swap.tcl): paths under this
# setup slack at the slow corner, in ps, and the hold slack at the fast
# corner that no swap may take the worst end under. The flow reads hold
# up to 6 ps better than sign-off does (run 021).
set vt_swap_setup_margin 5.0
set vt_swap_hold_floor 6.0
