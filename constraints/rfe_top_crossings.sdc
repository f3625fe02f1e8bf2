# Crossings between clk_core and clk_score, and the asynchronous reset pins

# The reset pins are asynchronous. They reach the synchronizers' first stages
# and clears, and in test mode the partitions' registered resets, so they get a
# bound from the pin in place of a clocked budget, and no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_core_n rst_score_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_score_n}]

# Each synchronized reset enters the other clock through a two-flop
# synchronizer. The crossing, from the other clock's synchronized reset
# register to the first stage, is bounded to one clk_core period so that the
# minimum reset length holds, and has no hold check across the clocks. The
# bound names its source register, because a bound on every path into the
# first stage also caught test_mode and scan_en, which have their own budget
# in shift (they read -3,171 ps against 740.7 ps once freed for hold repair).
set score_reset_register [get_cells {u_spine.u_reset.u_score_reset.stage2$*}]
set core_reset_register [get_cells {u_spine.u_reset.u_core_reset.stage2$*}]
set score_to_core_stage [get_cells {u_spine.u_reset.u_score_to_core.stage1*}]
set core_to_score_stage [get_cells {u_spine.u_reset.u_core_to_score.stage1*}]
set_max_delay 740.7 -ignore_clock_latency -from $score_reset_register -to $score_to_core_stage
set_false_path -hold -from $score_reset_register -to $score_to_core_stage
set_max_delay 740.7 -ignore_clock_latency -from $core_reset_register -to $core_to_score_stage
set_false_path -hold -from $core_reset_register -to $core_to_score_stage

# The descriptor write pointer crosses to clk_score in Gray code. Its bits must
# arrive within one clk_core period of each other so that a sample taken while
# it steps is the old or the new value.
set write_gray [get_cells {u_spine.u_fifo.u_write.descriptor_write_gray[*]*}]
set write_first_stages [get_cells {u_spine.u_fifo.u_write_pointer_sync.stage1[*]*}]
set_max_delay 740.7 -ignore_clock_latency -from $write_gray -to $write_first_stages
set_false_path -hold -from $write_gray -to $write_first_stages

# The descriptor read pointer crosses back to clk_core the same way.
set read_gray [get_cells {u_spine.u_fifo.u_read.descriptor_read_gray[*]*}]
set read_first_stages [get_cells {u_spine.u_fifo.u_read_pointer_sync.stage1[*]*}]
set_max_delay 740.7 -ignore_clock_latency -from $read_gray -to $read_first_stages
set_false_path -hold -from $read_gray -to $read_first_stages

# Descriptors are written on clk_core and read on clk_score once the write
# pointer has crossed, two clk_score edges after the write at the earliest. A
# bound of one clk_core period keeps them ahead of the pointer.
set descriptors [get_cells {u_spine.u_fifo.u_write.descriptor_end[*]* u_spine.u_fifo.u_write.descriptor_status[*]*}]
set_max_delay 740.7 -ignore_clock_latency -from $descriptors -to [get_clocks clk_score]
set_false_path -hold -from $descriptors -to [get_clocks clk_score]
