# Expander partition

set design rfe_expander
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/rfe_expander/synth/1_synth.v"}]
set sdc_func [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "$root/constraints/rfe_expander.func.sdc"}]
set sdc_shift $root/constraints/rfe_expander.shift.sdc
set macro_masters {fakeram_256x128}
set block_views {}

# Floorplan
set utilization 0.64
set macro_halo 2.0
set pin_vertical_layers {M5}
# Side pins stay off M6, which carries the top's straps in the channels.
set pin_horizontal_layers {M4}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
# rst_core_async_n only clears the hit_ready pin flop, which stays off the
# chains in any case.
set scan_chains [package_value EXPANDER_SCAN_CHAINS]
set scan_port_offset 0
set scan_max_length 400
set scan_buffer BUFx2_ASAP7_75t_R
set async_inputs {rst_core_async_n}
set sync_patterns {}

# Clock tree
# The clocks check holds port registers within 30 ps of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
# Clocks rebuilt with a set number of sinks a leaf cluster (cts.tcl): none
set clock_cluster_sizes {}
# tree levels above a register leaf that drive an SRAM port gate
set sram_clock_lead 2
set sram_clock_reach 30.0
# The RTL's ICGx1 gave the SRAM clock pins 290 ps of slew at the slow corner
# and 180 ps at the typical one, where sign-off allows 60 ps. ICGx8DC gives
# 35 and 24 ps. The gates hang on register leaves, since the tree buffers
# above them lie beyond the reach, so the SRAM edge trails the registers'
# mean arrival by about 55 ps.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
# Tree buffers that drive port gates keep the builder's size (cts.tcl).
set sram_gate_driver_like_siblings 0
# A leaf this much before the mean arrival gets one more buffer. It is an
# RVT buffer, whose delay grows from the fast to the slow corner about as
# much as that of the RVT clock gates (2.4 times, against 1.5 for LVT), so
# that the port registers stay near the mean at both corners.
set clock_leaf_early 15.0
set clock_leaf_buffer BUFx8_ASAP7_75t_R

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
# One group a tile of the pitch, and one more at each control unit. The plan
# derives the pitch from the wire that a change can afford at the level's
# slack. The tiles are shorter than they are wide, because the tables fill
# half the column's width at both ends.
set spare_pitch {20.0 16.0}
set spare_margin 4.0
set spare_sram_margin 4.0
# largest distance from a cell to a whole group, held by the floorplan check
set spare_reach 20.0
set spare_units {u_decode. u_slots. u_status.}
proc spare_keep_clear {} { return {} }

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.72
set setup_margin 0.0
# Hold repair takes its margin in the library's time unit, ps here, so the
# earlier 0.010 was 0.01 ps. The flow's final extraction and port budgets
# read hold up to 6 ps better than sign-off does (run 021).
set hold_margin 10
# No setup repair in scan shift (cts_shift.tcl)
set shift_setup_repair 0

# Threshold swaps on the routed database (vt_swap.tcl): paths under this
# setup slack at the slow corner, in ps, and the hold slack at the fast
# corner that no swap may take the worst end under. The flow reads hold
# up to 6 ps better than sign-off does (run 021).
set vt_swap_setup_margin 5.0
set vt_swap_hold_floor 6.0
