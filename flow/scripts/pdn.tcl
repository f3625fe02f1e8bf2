# Power grid

source [file dirname [info script]]/common.tcl

load_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the standard cells
# A partition offers its M6 straps as supply pins. The top adds M7 straps,
# which are its pins and join the partitions' M6 straps from above.
if {$level eq "top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict with m5_straps {
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$level eq "top"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch $m7_pitch -offset 2.0
    # pdngen's default V6 array stands its cuts 34 nm apart, under the deck's 45.
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# SRAMs
# M5 straps cross every SRAM at close pitch to reach its M4 supply pins. The
# grid's halo stays inside the rows' halo, so that the core straps reach the
# first rail beside the SRAM.
set sram_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions, joined from the top's M7 straps
# The core straps keep off a band along the partitions, so that the wires
# into the partitions' pins can leave them straight and turn in the band.
if {$level eq "top"} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {rfe_slice rfe_expander} \
        -halo [lrepeat 4 $partition_strap_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 3_pdn
