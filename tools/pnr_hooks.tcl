# Options of the router's own, sourced by the layout flow

# Clock tree: the builder spends skew on timing unless it is bounded.
set tool_cts_options [list -max_skew $::clock_max_skew]

# Steps of every session
# The router's repair also sharpens the edges of every net into or over a
# hardened block against switching neighbours, which no limit of ours asks
# for: at the top that put 6,955 buffers on 6,488 nets. Those cures are off.
proc tool_stage_setup {} {
    set_signoff_parts -noise_cures 0
}

# Partition abstracts keep their real shapes within a micron of the edge, so
# that the top's router sees the supply straps and wires beside the pins.
set abstract_options {-edge_detail 1.0}
