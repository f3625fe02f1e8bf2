# Options of the router's own, sourced by the layout flow

# Clock tree: the builder spends skew on timing unless it is bounded.
set tool_cts_options [list -max_skew $::clock_max_skew]
