Run 005: slice and expander from placement to GDS
================================================

Both partitions now run through the clock tree, shift hold repair, global
route with repair, detailed route, a repair on extracted wires with an
incremental route, fillers, and the KLayout merge, and their abstract and
three timing views are written from the routed database, one corner a
session. The whole chain from the synthesized netlist to GDS takes about
70 s for the slice and 40 s for the expander on 8 threads, the two side by
side.

The first finished slice showed -36.6 ps of hold at the slow corner on the
extracted wires, from scan_in ports to the first flop of bank chains, where
the global route's estimate had +1.5 ps. The routed clock nets moved the
gated bank registers about 35 ps later than the estimate. A repair on the
extracted wires (write_spef, read_spef, repair, incremental global and
detailed route) now follows the first detailed route; it added 2 hold buffers
in the slice and 2 in the expander and routed clean again. The first reading
of -36.6 ps was itself too pessimistic, because the final reports then timed
without the extraction read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rfe_slice``
     - ``rfe_expander``
   * - setup WNS / TNS, SS, extracted (ps)
     - -4.8 / -4.8
     - +11.7 / 0
   * - hold WNS, SS / FF, extracted (ps)
     - +23.6 / +0.7
     - +25.0 / +6.1
   * - shift hold after its repair, estimate (ps)
     - +5.8
     - +2.5
   * - global route overflow
     - 0
     - 0
   * - router violations, after fillers
     - 0
     - 0
   * - antenna violations (the kit has no rules)
     - 0
     - 0
   * - cells (no fillers) / hold buffers
     - 32,635 / 2,269
     - 16,649 / 1,746
   * - utilization, cells, taps and SRAMs over the core
     - 66.6%
     - 67.8%
   * - SLVT share
     - 8.1%
     - 3.4%

The one slice miss is rst_core_n to its pin flop (input delay 592.6 ps). The
pin flop is on an ungated branch whose clock arrives about 45 ps before the
mean of the registers, most of which sit behind the bank clock gates and come
late. The registers' late arrivals spread from 194 to 243 ps at the slow
corner, while the tree builder reported 12 ps of skew by its own estimate.

Sign-off timing on the routed partitions (``--only timing``): the expander
passed every timing check (setup +11.1 ps, hold +7.4 ps over modes and
corners). The slice failed slack (rst_core_n to rst_pin_n, -3.8 ps, 1 of
12,350 endpoints) and electrical (11 ports, inc_valid[0] to [7] and three
more, meet logic with no buffer between). SRAM timing rests on the typical
views with their derate and is an estimate.

Not checked: DRC and LVS of the merged GDS, IR drop, and whole sign-off runs.
