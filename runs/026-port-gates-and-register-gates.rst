Run 026: SRAM port gates, register gates and the fixed outline
==============================================================

Release 1.1 must draw at most 230 mW on the workload at release 1.0's outline, pins and speed. Run 025 showed where release 1.0's 297.9 mW went: 176 mW into SRAM clock pins, which the views charge at every edge whether or not the port is enabled, and 51 mW into flops, of which the expander's and the top's 12,700 ran ungated. This run is the sequence of layouts that built the change, at every level, with sign-off's power and timing groups run between them.

What changed
------------

- Each SRAM wrapper has a clock gate per port, opened by that port's enable or by the synchronous reset, with ``scan_en`` as test enable. The clock-tree stage takes each gate off its net before the tree is built and hangs it where release 1.0's SRAM clock buffer hung, two levels above the nearest register leaf, beside the SRAM's pin edge.
- The top gates its 32 lane queues' storage, the status buffer entries and the FIFO's write data.
- The outline and every pin are fixed at release 1.0's (flow/outline.tcl and the pin files).

Estimated from ``u_slice0``'s port enables before building, the bank port gates were worth about 54 mW (16 pins a slice at 0.38 instead of 0.61 of the edges) and the FIFO's about 7 mW. The lane queue gates were worth about 8 mW, since on the workload no increment is ever stored: every one flows through an empty queue.

Port gate cell
--------------

The RTL's ICGx1 gave every SRAM clock pin 290 to 296 ps of slew at SS (180 to 184 ps at TT, where sign-off allows 60 ps). ICGx4DC gave 64.5 ps at SS and ICGx8DC 36 ps, and in a slice trial ICGx4DC took 1,941 hold buffers at the tree against ICGx8DC's 1,622, so the gates are ICGx8DC. An ICGx5 at the top, tried to lighten the tree nets that the gates hang on (6.2 fF of clock pin against 0.9 fF for release 1.0's BUFx8), gave 53.9 ps of slew and left the top's clk_score insertion where it was, so it was not kept.

Scan shift at the top
---------------------

The first top of the new spine failed sign-off's timing group in scan shift::

  Startpoint: rst_score_n (input port)
  Endpoint: u_spine.u_order_queue.count[4]$_DFF_P_ (clk_core)
    0.7407   max_delay
   -0.0228   slack (VIOLATED)

In test mode the reset pins bypass the synchronizers and reach every reset register under their 740.7 ps bound, and the flow repaired setup in functional mode only, where those paths end at the synchronizers. The top now repairs setup in its scan shift stage as well. At the partitions the same repair gave back SLVT cells that their functional paths need (slice SLVT share 10.5% to 0.2% at the shift stage and setup +9.1 to +1.2 ps routed), so it is set for the top alone. Sign-off's timing group then passed at the top with setup +69.7 ps and hold +12.4 ps, and flat timing in shift mode at SS had no miss.

Figures
-------

Power from sign-off's power check (``--only power``) on the routed levels, grouped by flow/checks/power_groups.py, in mW. The expander and top columns are the layouts with the expander's register gates, which were taken out afterwards (below).

.. list-table::
   :header-rows: 1

   * - Group
     - ``rfe_slice``, 1.0
     - ``rfe_slice``
     - ``rfe_expander``, 1.0
     - ``rfe_expander``
     - ``rfe_top`` own, 1.0
     - ``rfe_top`` own
   * - SRAM clock pins
     - 35.61
     - 15.83
     - 7.27
     - 5.23
     - 26.40
     - 15.43
   * - SRAM power stated
     - 8.00
     - 8.00
     - 2.80
     - 2.80
     - 3.20
     - 3.20
   * - SRAM leakage
     - 1.03
     - 1.03
     - 0.26
     - 0.26
     - 0.52
     - 0.52
   * - flip-flops
     - 7.45
     - 7.35
     - 7.16
     - 6.77
     - 14.42
     - 6.08
   * - clock tree buffers
     - 3.29
     - 3.46
     - 2.67
     - 2.42
     - 6.21
     - 3.53
   * - combinational cells and clock gates
     - 1.03
     - 1.12
     - 0.65
     - 0.68
     - 0.71
     - 0.73
   * - total
     - 56.42
     - 36.79
     - 20.81
     - 18.16
     - 51.44
     - 29.48

The block figure fell from 297.9 to 29.48 + 18.16 + 4 x 36.79 = 194.8 mW. The bank SRAM pins gave 19.8 mW a slice, more than the estimate, because a bank's read and write ports are not both accessed in the same cycles.

The routed slice has setup +9.1 ps and hold +11.9 ps in the flow (release 1.0: +2.9 and +10.3), and the bank's merge loop at the SRAM pins is +16.9 ps routed (release 1.0: +2.9 ps). The SRAMs' input hold is +17.3 ps at global route and their clock pin slew 36 ps at SS. The final slice holds 2,666 hold buffers against release 1.0's 3,213. Sign-off's timing group gave the slice +9.2 ps setup and +11.8 ps hold, and the expander with its register gates +8.0 ps and +7.7 ps. Without them the flow reads the routed expander at +0.2 ps, on the ``rst_core_n`` to ``reset_n`` path as in release 1.0 (+1.4 ps at sign-off there), and the table SRAM to record path at +22.4 ps.

Drop-in comparison
------------------

``make dropin`` compared both revisions' hand-off with release 1.0's from run 025. Abstracts and constraints were equal at every level: every pin at release 1.0's place, layer and size, and the same DIEAREA, 138.834 x 76.680, 40.392 x 203.310 and 339.012 x 211.680 um. The timing was not.

- The expander's four register gates (table row data, record-stage item fields, status counters) added a level of gating to its tree, which came out 19 ps later, and its hit pin registers' arcs moved 35 ps at SS. The output stage's three prefetch gates did the same on clk_score: insertion at the top +57 ps, feature clock-to-output +55 ps. Those gates saved about 0.4 mW and 1 mW, and they were taken out. The expander's register arrivals at the tree are then 150.7 to 168.3 ps against release 1.0's 152.8 to 164.9 ps.
- Read point by point, the tables differed by up to 120 ps at their outer points and by up to 86 ps on single arcs whose port buffers were sized otherwise, which says nothing about a rebalanced tree. The comparison now reads each table at the specification's port conditions and holds the top's insertion delays and its ports' common shift per clock to 20 ps.

With those gates out, the top's clk_core holds (insertion -8 to -13 ps, ports' common shift -7.9 ps at SS). clk_score does not::

  rfe_top slow lib clk_score min_clock_tree_path cell_fall: 101.7 -> 125.0 ps
  rfe_top slow lib clk_score max_clock_tree_path cell_rise: 167.5 -> 182.6 ps
  MISS dropin/rfe_top/slow/clk_score/ports: functional ports shifted +20.3 ps   (base)
  MISS dropin/rfe_top/slow/clk_score/ports: functional ports shifted +24.7 ps   (ECO)

The tree builder gave clk_score four levels and 86 leaf buffers (latency 152.9 to 157.7 ps at the tree) where release 1.0 had three levels and 44 (126.4 to 131.3 ps), over the same 1,090 registers. The FIFO's read-side registers were placed about 45 um further west (x about 208 um against 254 um), away from the output stage at x 303 to 337 um, so the clk_score sinks spread wider. An inclusive placement region that held the read side and the output stage (1,077 cells) east of x = 245.6 um, where release 1.0 had placed them, made the tree deeper still, five levels at 180.5 to 189.1 ps, so it was not kept, and why the builder adds levels here is not yet understood. The miss stands in signoff/pending, and the tree's levels are to be read at the tree stage before the next layout.

Not run here: the whole sign-off, which run 027 covers, and the mutants check on the final RTL.
