Run 002: placement with 24 spine chains
=======================================

The top was synthesized again with 24 spine chains (168 top scan ports) and all three levels were placed. The partitions' netlists did not change, so their layouts were rebuilt from the same inputs and came out the same apart from the scan port budgets now given in their configurations.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Placed cells
     - SLVT
     - Longest chain
   * - ``rfe_slice``
     - +27.6
     - 0
     - -10.0
     - 29,759
     - 12.6%
     - 183
   * - ``rfe_expander``
     - +25.7
     - 0
     - -10.1
     - 14,931
     - 3.4%
     - 257
   * - ``rfe_top``
     - +43.9
     - 0
     - -10.7
     - 32,355
     - 1.7%
     - 361

Every level now meets setup at placement at the slow corner, with scan flops, clock gates, derates and uncertainty in, and passes the floorplan check (utilization, keep-out, pin sides, macro orientation, routing layers, chain lengths). Slack is with ideal clocks. Hold is before the tree.

The synthesis of the top warns that from power-up, before reset has acted, some gates give X at ``feat_last`` and eleven other outputs where the RTL has a value, because a lane queue's credit register has no reset. The four-state RTL run passes, and gate-level four-state runs were not made here.

Not checked in this run: congestion maps, the clock trees and routing.
