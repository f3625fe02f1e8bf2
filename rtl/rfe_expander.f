rtl/common/rfe_pkg.sv
rtl/common/rfe_table_ram.sv
rtl/common/rfe_clock_gate.sv
rtl/common/rfe_reset_flop.sv
rtl/expander/rfe_expander_address.sv
rtl/expander/rfe_expander_credits.sv
rtl/expander/rfe_expander_decode.sv
rtl/expander/rfe_expander_input.sv
rtl/expander/rfe_expander_issue.sv
rtl/expander/rfe_expander_proximity.sv
rtl/expander/rfe_expander_records.sv
rtl/expander/rfe_expander_skid.sv
rtl/expander/rfe_expander_slots.sv
rtl/expander/rfe_expander_status.sv
rtl/expander/rfe_expander_table.sv
rtl/expander/rfe_expander.sv
