include = "signoff/rfe_slice.limits.toml"
design = "designs/rfe_slice.json"

[files]
synth = "build/rfe_slice/synth/1_synth.v"
def = "build/rfe_slice/layout/final.def"
gds = "build/rfe_slice/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfe_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan and the first global placement"

[[timing.port]]
name = ["inc_valid*", "inc_data*", "inc_credit*"]
modes = ["func"]
input_ns = [0, 0.3333]
output_ns = [0, 0.2963]

[[timing.port]]
name = ["ro_req_valid", "ro_req_slot*", "ro_req_beat*", "ro_data_valid", "ro_data*", "drain_valid", "drain_slot*"]
modes = ["func"]
input_ns = [0, 0.4815]
output_ns = [0, 0.4815]

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.02, 0.5926]

[[timing.port]]
name = ["rst_core_n"]
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = ["scan_*", "test_*"]
modes = ["func"]
input_ns = [0, 0.2963]
output_ns = [0, 0.4444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The project's floorplan check must catch a bank turned with its pins away from its logic.
[[fault]]
name = "bank_pins_to_die_edge"
build = "sed -i '0,/u_ram.u_ram fakeregfile_128x64 + FIXED ( \\([0-9]*\\) 0 ) FN/s//u_ram.u_ram fakeregfile_128x64 + FIXED ( \\1 0 ) N/' build/rfe_slice/layout/4_place.def"
command = "make slice-check-now"
says = "faces the die's edge"
needs = ["build/rfe_slice/layout/4_place.def", "build/rfe_slice/layout/area.tcl"]

# The project's SLVT count must fail on a slice whose cells are all SLVT.
[[fault]]
name = "all_cells_slvt"
build = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g; s/_ASAP7_75t_L /_ASAP7_75t_SL /g' build/rfe_slice/layout/4_place.def"
command = "make slice-slvt"
says = "FAILED"
needs = ["build/rfe_slice/layout/4_place.def"]

# The project's scan shift must catch a flop whose scan input was tied off its chain.
[[fault]]
name = "scan_input_tied"
build = "sed -i '0,/\\.SI([^)]*)/s//.SI(scan_en)/' build/rfe_slice/layout/final.v"
command = "make scan-slice"
says = "MISS chain"
needs = ["build/rfe_slice/layout/final.v"]

# The bank check faults below write their copies to build/faults/NAME. Remove that folder after
# running a build by hand, because sign-off copies build/ and the clean run would then use the fault.

# The bank checks must catch slice mutant 0: slot 6 reported drained before bank 3 has written its increments.
[[fault]]
name = "bank_drain_early"
build = '''mkdir -p build/faults/bank_drain_early && cp rtl/slice/rfe_drain_tracker.sv build/faults/bank_drain_early/ && sed -i "s/\(marker_row\[[^]]*\] == USED_SLOT_BITS'(s)\)/(\1 || b == 3 \&\& s == 6)/" build/faults/bank_drain_early/rfe_drain_tracker.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/bank_drain_early"
says = "reported drained with an increment of it still in the bank"
needs = ["rtl/slice/rfe_drain_tracker.sv"]

# The bank checks must catch slice mutant 96: a bank clock gate that never stops.
[[fault]]
name = "bank_gate_held_open"
build = '''mkdir -p build/faults/bank_gate_held_open && cp rtl/slice/rfe_bank.sv build/faults/bank_gate_held_open/ && sed -i "s/^  assign gate_enable = .*;/  assign gate_enable = 1'b1;/" build/faults/bank_gate_held_open/rfe_bank.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/bank_gate_held_open"
says = "gated clock rose after"
needs = ["rtl/slice/rfe_bank.sv"]

# The bank checks must catch slice mutant 8: a bank SRAM that reads in every bank clock cycle.
[[fault]]
name = "bank_read_always"
build = '''mkdir -p build/faults/bank_read_always && cp rtl/slice/rfe_bank.sv build/faults/bank_read_always/ && sed -i "s/(r_read),/(1'b1),/" build/faults/bank_read_always/rfe_bank.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/bank_read_always"
says = "SRAM read with no increment or readout read at R"
needs = ["rtl/slice/rfe_bank.sv"]

# The bank checks must catch an SRAM read clock gate that never stops.
[[fault]]
name = "bank_read_clock_held_open"
build = '''mkdir -p build/faults/bank_read_clock_held_open && cp rtl/common/rfe_bank_ram.sv build/faults/bank_read_clock_held_open/ && sed -i "s/(read_enable || [!]rst_n)/(1'b1)/" build/faults/bank_read_clock_held_open/rfe_bank_ram.sv'''
command = "make bank-checks BANK_CHECKS_RTL_DIR=build/faults/bank_read_clock_held_open"
says = "SRAM read clock rose with the read port idle"
needs = ["rtl/common/rfe_bank_ram.sv"]

# The project's SRAM clock check must catch a bank SRAM whose read clock hangs on the bank's tree again.
[[fault]]
name = "sram_read_clock_on_tree"
build = '''sed -i 's/ ( g_bank\\\[0\\\]\.u_bank\.u_ram\.u_ram rclk )//; s/( g_bank\\\[0\\\]\.u_bank\.u_ram\.u_read_gate\.u_icg CLK )/& ( g_bank\\[0\\].u_bank.u_ram.u_ram rclk )/' build/rfe_slice/layout/final.def'''
command = "make sram-clocks-slice"
says = "not alone on its port gate"
needs = ["build/rfe_slice/layout/final.def"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is declared at every level so that each partition's ports match the top's; inside the partition no logic reads it (the reset synchronizers that it bypasses are at the top)"
