Run 032: spare cells in every level, and the top's clock tree
=============================================================

Release 1.2 puts groups of spare cells into every level as a drop-in for release 1.1. These are the working-tree flows of 2026-12-24 that placed them (commits ae80480 to 0c6a2ff), each through GDS, the hand-off views and the drop-in comparison against release 1.1's build (release run 031, commit fe7c570) and release 1.0's (run 025, commit 1cae452), tolerance 20 ps.

Where the groups go in
----------------------

Four places were tried.

1. After the first detailed placement (place.tcl), legalized with every other cell locked. The tree builder and every repair after it then met a slightly different placement, and the flow's results moved: slice setup +9.1 to +4.5 ps and SLVT 9.9% to 3.5%, expander +5.5 to +4.0 ps, top +85.6 to +38.7 ps. The drop-in comparison against release 1.1 found 0 misses, but against release 1.0 the ECO revision's ``clk_score`` max tree path moved -20.1 ps, one miss.
2. As 1, with the top's groups allowed 2 um from the FIFO SRAMs, so that the bands north and south of them get groups and every spine cell is within 20 um of one (first try: 43.5 um there). The top's ``clk_core`` max tree path then moved -24.1 ps against release 1.1.
3. After the tree and its repairs (end of cts_shift.tcl), so that the partitions' chains, trees and placements are release 1.1's exactly: their 5_1_cts.odb files were byte for byte release 1.1's, and only the routing around the groups differs. The partitions' views moved by a few ps (the slice's max tree path +2.1 ps, the expander's +4.8 ps), but the top's ``clk_core`` max tree path moved +23.3 ps against release 1.1 and +33.2 ps against release 1.0, two misses in each revision.
4. On the routed layout, in free sites clear of M1 wires, with only the tie nets routed and every other net held. The expander's flow figures came out equal to release 1.1's (+5.5 / +9.4 ps, 0 DRC), but in the slice the first grid group's centre sat in the pin channel between two bank SRAMs, which had no free site clear of wires within 12 um. This was given up once the cause at the top was found.

The cause at the top
--------------------

The top's latest ``clk_core`` sinks in 3 were ``u_spine.u_readout.ro_req_slot[7]`` and 104 other registers at 435 to 438.5 ps, against 420 ps or less for every other spine register and 405.2 ps for release 1.1's latest. All sat behind one tree net, and the tree stage's log showed why::

  cts: u_spine.u_fifo.gen_ram\[0\].u_ram.u_write_gate.u_icg clock from clknet_7_0_0_clk_core
  cts: u_spine.u_fifo.gen_ram\[1\].u_ram.u_write_gate.u_icg clock from clknet_7_0_0_clk_core
  cts: u_spine.u_fifo.gen_ram\[3\].u_ram.u_write_gate.u_icg clock from clknet_7_0_0_clk_core

Our tree script hangs each SRAM port gate two tree levels above its nearest register's leaf. Here three FIFO write gates landed on one net, whose BUFx8 was the only cell on its parent net, so the rule that gives such a driver the largest cell of its siblings had nothing to copy. The net reached 52.3 ps of slew. Disconnecting the three gates alone took it to 18.2 ps and ``ro_req_slot[7]`` from 475.3 to 447.7 ps at the tree stage. Which net the gates meet depends on small changes of the input, so the figure could move by tens of ps either way, as 1 to 3 show.

The fix (commit 0c6a2ff, ``sram_gate_own_buffer`` in flow/top/settings.tcl): each ``clk_core`` port gate at the top hangs on a copy of its net's tree buffer, fed from the same net and placed beside it, so the registers' nets keep the load the builder sized them for. ``clk_score``'s read gates stay on the tree nets, because the SRAM read clock pins set the ``clk_score`` insertion of the top's views, and a copy brought them about 15 ps earlier. With the spares placed as in 3, the top's tree stage put its ``clk_core`` registers at 443.4 to 451.0 ps (435.4 to 475.3 before), and the partitions' layouts stayed byte for byte the same.

Drop-in comparison
------------------

.. list-table::
   :header-rows: 1

   * - Top's slow view, fall / rise (ps)
     - Release 1.0
     - Release 1.1
     - 3
     - 3 with the fix
   * - ``clk_core`` max tree path
     - 397.6 / 383.1
     - 407.4 / 382.1
     - 430.8 / 403.6
     - 409.2 / 384.5
   * - ``clk_core`` min tree path
     - 308.6 / 298.1
     - 313.0 / 305.3
     - 317.3 / 307.5
     - 316.9 / 307.0
   * - ``clk_score`` max tree path
     - 171.0 / 167.5
     - 152.7 / 153.3
     - 153.8 / 153.6
     - 154.4 / 154.3

With the fix, both revisions find 0 misses against release 1.1 and against release 1.0. The ``clk_score`` max tree path is 16.6 ps earlier than release 1.0's, 1.7 ps closer than release 1.1's, and still the figure with the least room. The common shift of the top's functional ports against release 1.1 is +1.9 ps for ``clk_core`` and +2.6 ps for ``clk_score`` at SS. The padding sets (run 033) found 0 misses against these base layers.

Spares
------

From the floorplan check on the routed layouts (final-check)::

  ok: spares 31 groups (31 whole), 527 cells (1.60% of 32934), 52.4 um2, farthest cell 19.9 um from a whole group (_32256_ at 99.7 37.9), plan 20.0 um
  ok: spares 19 groups (19 whole), 323 cells (1.81% of 17860), 32.1 um2, farthest cell 19.1 um from a whole group (hold4169 at 19.0 172.1), plan 20.0 um
  ok: spares 39 groups (39 whole), 663 cells (2.17% of 30504), 66.0 um2, farthest cell 19.5 um from a whole group (clkbuf_leaf_3__09396_ at 239.4 115.7), plan 20.0 um

(slice, expander, top.) At the top the figure is held over the spine outside the keep-out's column and the FIFO pin channels; cells in the channels and cleared places lie up to 107 um from a group and are not held. The same check on release 1.1's routed expander, which has no spares, fails with ``MISS: no whole spare group``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Flow's final summary, setup at SS / hold at FF (ps)
     - Release 1.1 (run 031)
     - Run 032 with the fix
   * - ``rfe_slice``
     - +9.1 / +11.9
     - +7.4 / +12.1
   * - ``rfe_expander``
     - +5.5 / +9.4
     - +5.3 / +10.0
   * - ``rfe_top``
     - +85.6 / +13.0
     - +44.8 / +13.6

Sign-off's timing group read the expander at +7.2 ps setup and +6.9 ps hold (release 1.1: +6.1 and +7.8). Its worst paths are release 1.1's: setup from ``rst_core_n`` to ``reset_n`` (+6.1 to +7.2 ps) and hold from ``hit_data[45]`` to its pin register ``u_input.data_pin[45]`` (+7.7 to +6.9 ps). The cells and the tree on both paths are release 1.1's, so what moved them can only be their wiring and its neighbours, which the router laid out again around the groups and their tie nets. Sign-off's figures for every level are those of the record run that follows.
