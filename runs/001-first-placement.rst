Run 001: first placement of every level
=======================================

The first synthesis of each level was taken through the floorplan, scan flop swap, power grid and placement at full size, at the slow corner with both SRAM views, 5% derates, 10% on the SRAMs, the setup uncertainty and ideal clocks. The slice and the expander met setup, and the top missed by 390 ps on four scan outputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Placed cells
     - SLVT
   * - ``rfe_slice``
     - +26.2
     - 0
     - -11.5
     - 29,418
     - 16.9%
   * - ``rfe_expander``
     - +31.0
     - 0
     - -9.7
     - 15,633
     - 2.9%
   * - ``rfe_top``
     - -390.5
     - -1,420.0
     - -11.6
     - 31,872
     - 3.2%

Hold is before the clock tree and its repair, and is shown only for completeness.

The failing paths ran from the clk_score output buffer to the last spine scan chains::

  Startpoint: u_spine.u_output.entry_data[316]$_DFFE_PP_
  Endpoint: scan_out[14] (output port clocked by clk_core)
  ...
                               -390.51   slack (VIOLATED)

Two causes lay behind them. The spine holds about 7,500 clk_core and 1,100 clk_score flops, and 16 chains put 535 to 542 flops on each, over the 400-flop limit, which the floorplan check reported. The constraints also gave every top scan port a clk_core budget, so the two clk_score chains were timed from a clk_score flop against clk_core.

The spine now has 24 chains, shared by flop count as 21 on clk_core and 3 on clk_score (ports 21 to 23), and the constraints time those three chains' ports on clk_score. Run 002 shows the result.

Not checked in this run: congestion, clock trees, routing and the early sign-off.
