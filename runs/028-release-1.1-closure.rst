Run 028: closing release 1.1's misses, and its record run
=========================================================

Run 027 left two misses on the release 1.1 candidate: the expander's setup at SS (-1.3 ps on ``rst_core_n`` to ``reset_n``) and the drop-in comparison at the top's ``clk_score`` (insertion and feature arcs 20 to 25 ps later than release 1.0's). This run found the cause of each in the layouts and changed the flow for them (commit dfcfe05). A whole sign-off with ``--record`` of dfcfe05, from a fresh clone with an empty build folder, passed the slice and the expander and failed the top's gate-level simulation from one random start. That was mended in the RTL (commit 068318f), and the record run was made again from a fresh clone of 068318f.

The expander's reset path
-------------------------

Sign-off's path at SS (run 027's layout)::

  clkbuf_leaf_3 ... u_decode.table_data[14]/CLK        145.0   reference register, at the mean arrival
  input external delay                        0.5926   737.6
  hold3449/Y (BUFx2_ASAP7_75t_SL)              16.9
  hold3450/Y (BUFx3_ASAP7_75t_L)               17.2
  input163/Y (BUFx3_ASAP7_75t_L)               17.1
  hold3946/Y (BUFx2_ASAP7_75t_R)               27.4
  reset_n$_DFF_P_/D                                     824.4
  reset_n$_DFF_P_/CLK (clkbuf_leaf_137)                 860.4   119.7 ps after the edge
  slack                                                  -1.3

The same path at FF had 11.8 ps of hold. The RVT buffer ``hold3946`` takes 2.26 times its fast-corner delay at SS, the LVT and SLVT ones 1.9 to 1.95 times. The flow's hold repair uses LVT buffers alone (``repair_hold`` in flow/scripts/common.tcl), yet 533 of the expander's 1,632 hold buffers at the tree stage were RVT: the tree stage's log shows that setup repair pads hold at its end (537 hold buffers) before ``repair_hold`` runs, with no limit on the threshold voltage.

The fix is a stage on the routed database, flow/scripts/vt_swap.tcl (6_3_vt_swap): on every path under 5 ps of setup slack at SS, each RVT buffer takes its LVT twin. The twins' abstracts differ only in the implant layers, so the routing stands. A swap is taken back if the fast corner's worst hold slack would fall under 6 ps (the flow reads hold up to 6 ps better than sign-off, run 021). Its list, reports/vt_swap.txt::

  # 1 ends under the margin
  swapped hold3946 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L at reset_n$_DFF_P_/D: setup 0.2 -> 7.4 ps, worst hold 9.7 -> 7.9 ps
  # 1 swapped, 0 taken back

The slice and the top had no path under the margin, and their layouts are unchanged by the stage. Sign-off's timing group on the expander then read setup +5.9 ps at SS and hold +10.0 ps at FF. On the expander of commit 068318f (below) one end was under the margin with no RVT buffer on its path, and nothing was swapped.

The top's ``clk_score`` tree
----------------------------

The tree stage builds ``clk_score`` over the same 1,090 registers in both releases::

  release 1.0:  44 leaf buffers, fanout 23 to 27, depth 3, 126.4 to 131.3 ps
  run 027:      86 leaf buffers, fanout 12 to 13, depth 4, 152.9 to 157.7 ps

The FIFO's read-side registers, its write-pointer synchronizer and the ``clk_score`` reset synchronizers (48 registers) were placed at x = 201 to 224 um, against 221 to 272 um in release 1.0, and the output stage's where they were. Trials on the placed top, each of the tree alone (3 to 4 s):

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk_score``
     - ``clk_core``
   * - as built
     - 86 leaves, depth 4, 152.9 to 157.7 ps
     - 374 leaves, 182.6 to 400.6 ps
   * - every clock with 25 sinks a leaf
     - 44 leaves, depth 3, 128.7 to 134.5 ps
     - 349 leaves, 211.4 to 433.1 ps
   * - every clock with clusters up to 80 um across
     - 42 leaves, depth 3, 164.2 to 171.0 ps
     - not read
   * - as built, then ``clk_score`` again alone with 25 sinks a leaf
     - 44 leaves, depth 3, 126.4 to 132.8 ps
     - unchanged

The last is in the flow: cts.tcl builds the clocks named in the level's ``clock_cluster_sizes`` once more on their own, and the top names ``clk_score`` with 25. Building ``clk_core`` alone with ``-clk_nets`` left the nets behind its clock gates without a tree (1,234 to 1,612 ps), so it is built with the rest as before.

With that tree, the drop-in comparison showed the top's ``clk_score`` max tree path 22 to 25 ps later than release 1.0's, while the min tree path held. The latest sinks were the registers on ``clkbuf_leaf_9``, a BUFx4 that also drives the read gates of FIFO SRAMs 2 and 3 (64 ps at SS against 38 for its siblings), and everything under ``clkbuf_2_1``, a BUFx8 that drives the read gates of SRAMs 0 and 1 (57 ps against 37). An ICGx8DC's clock pin loads about 6 fF, as much as seven register clock pins, and the builder sized these buffers before the gates were hung on. cts.tcl now gives each tree buffer that drives a port gate the largest cell among its siblings where the level's ``sram_gate_driver_like_siblings`` is set (the top): three buffers became BUFx12f, two of ``clk_score`` and one of ``clk_core``.

The drop-in comparison of the resulting hand-off (``make dropin`` against release 1.0's build of run 025), top at SS::

  clk_core  max_clock_tree_path  cell_fall 397.6 -> 402.5   cell_rise 383.1 -> 380.9 ps
  clk_core  min_clock_tree_path  cell_fall 308.6 -> 298.3   cell_rise 298.1 -> 290.1 ps
  clk_score max_clock_tree_path  cell_fall 171.0 -> 145.0   cell_rise 167.5 -> 146.0 ps
  clk_score min_clock_tree_path  cell_fall 101.7 ->  98.6   cell_rise  98.8 ->  96.9 ps
  functional ports of clk_core:  common shift -6.4 ps over 518 arcs
  functional ports of clk_score: common shift +0.1 ps over 522 arcs   (ECO revision +1.8 ps)
  MISS dropin/rfe_top/slow/clk_score/tree: max_clock_tree_path cell_fall moved -26.2 ps
  MISS dropin/rfe_top/slow/clk_score/tree: max_clock_tree_path cell_rise moved -21.6 ps

The feature stream's arcs and ``clk_score``'s earliest insertion then held, and the max tree path was 21.6 to 26.2 ps earlier than release 1.0's, past the 20 ps tolerance the other way. In the flow's extracted timing at SS its latest sinks were the read clock pins of FIFO SRAMs 2 and 3 (167.1 ps), 32 ps behind their leaf through the port gate, where release 1.0's read clocks of SRAMs 0 and 2 came 53 ps behind theirs through its SRAM clock buffers (187.4 and 190.9 ps). Making those SRAM clocks later again would cost the read ports' input hold and was not done. After the top was laid out again for the change below, the max tree path came to -13.8 and -9.1 ps, within the tolerance (see the last comparison below); it follows the placement of the FIFO read gates' leaves, so it has less room than the other figures.

The top's gate-level simulation
-------------------------------

The record run of dfcfe05 passed the whole sign-off at the slice (SIGNOFF PASS, 29 checks) and at the expander (SIGNOFF PASS, 29 checks). At the top, every check passed but the gate-level simulation::

  FAIL  gatesim      12 of 24 items passed, 470 s
        fail final/test=directed: fails from seed3: BENCH FAIL: 2 errors, after: 0.051 ns error:
             hit_ready did not fall with rst_core_n
  SIGNOFF FAIL rfe_top (not signed off): 29 passed; failed: gatesim

All 12 runs from the start seed3 failed the same way; those from all ones and from seeds 1 and 2 passed. The simulation reads the top's netlist with the partitions' RTL. Its cells take their reset or their D at time zero, and so the top's ``stage2_async`` in the core reset synchronizer came up 0, asserting the expander's asynchronous reset, while the pin was still high. The expander's RTL register for ``hit_ready`` clears on the falling edge of that reset, saw none, and kept its random 1 until the first clock edge. The interface requires ``hit_ready`` to fall with ``rst_core_n`` without waiting for a clock edge. Release 1.0 has the same reset structure and passed from its own draw of starts. A chip-level simulation of the RTL from a random start can meet the same state.

The expander now holds ``hit_ready`` low by the reset's level as well, beside its register: ``hit_ready = ready_q & (reset_async_n | test_mode)`` (commit 068318f). The first try put the gate at the top, where it stood eight inverters from the port and took the ECO revision's ``hit_ready`` 3.7 ps past its budget, so it went into the expander. The change brings three constraint lines, each with its reason in the file:

- rfe_expander.func.sdc bounds the new path from ``rst_core_async_n`` to ``hit_ready`` by one ``clk_core`` period (the expander's 185.2 ps bound from that pin, less the port's 377.8 ps output delay, left no room), as the top bounds every path from ``rst_core_n``.
- rfe_top.shift.sdc takes ``rst_core_n`` to ``hit_ready`` out of scan shift, where ``test_mode`` holds the gate's reset term open but the expander's timing view carries the arc without that condition (it missed by 1.5 ns against the shift budget).
- rfe_top_crossings.sdc takes the path from the synchronizer's ``stage2_async`` register to ``hit_ready`` as false. At its release the register beside the gate is 0, and stays 0 for the next edge, since its next value needs the expander's synchronous reset, which is still asserted. The four-state reset bench (``make xcheck``) now checks both at every release and that one release was seen; with the expander's reset register tied high it failed once (``the core reset's release met hit_ready's register at 0 and the expander's reset at 1``). Flat timing had read that path at -5.2 ps against the ECO's 50% budget.

The expander's sign-off allowance for an unread ``test_mode`` went, since the gate reads it. With the change, the top's gate-level simulation passed 24 of 24 on the working tree (``--only gatesim``).

Drop-in comparison after the change, top at SS (base; ECO revision in brackets)::

  clk_core  max_clock_tree_path  cell_fall 397.6 -> 411.8   cell_rise 383.1 -> 389.4 ps
  clk_core  min_clock_tree_path  cell_fall 308.6 -> 303.8   cell_rise 298.1 -> 296.9 ps
  clk_score max_clock_tree_path  cell_fall 171.0 -> 157.2   cell_rise 167.5 -> 158.4 ps
  clk_score min_clock_tree_path  cell_fall 101.7 ->  98.2   cell_rise  98.8 ->  97.0 ps
  functional ports of clk_core:  common shift -2.9 ps over 518 arcs
  functional ports of clk_score: common shift -4.2 ps over 522 arcs   (-0.2 ps)
  MISS dropin/rfe_top/slow/arcs: hit_ready/rst_core_n/combinational/cell_rise only in new   (and fall, transitions, three corners)
  MISS dropin/rfe_top/sdc: rfe_top.shift.sdc differs
  MISS dropin/rfe_top/sdc: rfe_top_crossings.sdc differs
  MISS dropin/rfe_expander/slow/arcs: hit_ready/rst_core_async_n/combinational/cell_rise only in new   (and more)
  MISS dropin/rfe_expander/slow/arcs: rst_core_async_n/clk_core/setup_rising/fall_constraint only in new
  MISS dropin/rfe_expander/sdc: rfe_expander.func.sdc differs
  base: drop-in comparison, tolerance 20 ps: 29 misses   (ECO: 29)

Every abstract is equal, every clock tree path and ports' common shift holds, and every budget and clock in the constraints is release 1.0's. The new arcs state a path that release 1.0's silicon had too, through the clear of the expander's ``hit_ready`` register, which its views did not model (about 150 to 170 ps at SS from ``rst_core_n`` to ``hit_ready`` at the top). These misses stand in signoff/pending, and the comparison's tolerance is unchanged.

Checks on the working tree
--------------------------

On the layouts of 068318f, built on the working tree: sign-off's timing group gave setup +4.2 ps at SS and hold +10.7 ps at FF at the expander, +72.2 / +13.2 ps at the top and +45.8 / +13.2 ps at the ECO revision's top. Flat timing of all levels: no miss in either mode or corner, setup +5.1 ps and hold +11.2 ps at worst, ``clk_core`` spread 82.8 ps over 34,863 registers and ``clk_score`` 8.2 ps. The ECO budgets on the base layout hold with +64.2 ps at the hit inputs, +79.8 ps at ``hit_ready`` and +202.1 ps at the features. The floorplan, SLVT, SRAM clock and keep-out checks passed.

Record run
----------

``make signoff SIGNOFF_OPTIONS=--record`` from a fresh clone of commit 068318f with an empty build folder and an empty HOME, in a bare environment, took 5556 s (93 min), side by side with CI for its first half. Verdicts::

  SIGNOFF PASS rfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rfe_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS rfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power
     - Mutants (all, control)
     - IR drop, worst rail
   * - ``rfe_slice``
     - +9.2 ps
     - +11.8 ps
     - 36.79 mW
     - 93%, 90%
     - 0.41%
   * - ``rfe_expander``
     - +4.2 ps
     - +10.7 ps
     - 18.72 mW
     - 97%, 100%
     - 0.37%
   * - ``rfe_top``
     - +72.2 ps (shift +129.1 ps)
     - +13.2 ps
     - 196.54 mW, the block (goal at most 230)
     - 97%, 85%
     - 0.70%
   * - ``rfe_top_eco``
     - +45.8 ps (shift +128.8 ps)
     - +13.2 ps
     - 196.58 mW
     - the base's RTL
     - 0.70%

The ECO revision's [frozen] table found 0 changes of ports, clock tree, logic, placement, outline, pins and pin order; the revision added, removed and moved 0 cells, resized 70 (port buffers to their SLVT twins) and rerouted 289 nets. The top's coverage was 99.8% of lines and 98.5% of branches. The mutant survivors are the ones of run 027 (tests/cases/README.rst). The project's own checks in the same run: flat timing with no miss (setup +5.1 ps at SS, hold +11.2 ps at FF, ``clk_core`` spread 82.8 ps over 34,863 registers, ``clk_score`` 8.2 ps); the ECO budgets on the base layout +64.2 ps at the hit inputs, +79.8 ps at ``hit_ready`` and +202.1 ps at the features, and +110.8 ps at the features in the ECO revision; IR drop added across levels 0.87% on VDD and 1.11% on VSS for both revisions (limit 3%); SLVT 9.8%, 3.6% and 0.5%; planned utilization 61.7% and 63.9%; the keep-out, SRAM clock, bank checks and scan shift (168 chains at the top, longest 361 flops) passed, and flow/checks/power_groups.py found the report's figures.

Power by group, in mW (sign-off's power check on the workload at TT; block figure = top's own cells + expander + 4 x slice):

.. list-table::
   :header-rows: 1

   * - Group
     - ``rfe_slice``
     - ``rfe_expander``
     - ``rfe_top`` own
     - block, release 1.0 (run 025)
     - block, release 1.1
   * - SRAM clock pins
     - 15.83
     - 5.23
     - 15.42
     - 176.1
     - 84.0
   * - SRAM power stated
     - 8.00
     - 2.80
     - 3.20
     - 38.0
     - 38.0
   * - SRAM leakage
     - 1.03
     - 0.26
     - 0.52
     - 4.9
     - 4.9
   * - flip-flops
     - 7.35
     - 7.14
     - 6.87
     - 51.4
     - 43.4
   * - clock tree buffers
     - 3.46
     - 2.60
     - 3.93
     - 22.0
     - 20.4
   * - combinational cells and clock gates
     - 1.12
     - 0.69
     - 0.74
     - 5.5
     - 5.9
   * - total
     - 36.79
     - 18.72
     - 30.68
     - 297.9
     - 196.5

The hand-off checksum lists of this clean build were equal to those of the working tree's build, file for file (31 files a revision; the lists' own SHA-256 begin c02a9561e0e8ecca for the base and 3f44488dc4400295 for the ECO revision). The record run's figures are runs/signoff.csv at the commit that records this run.


CI
--

``.ci/run`` in fresh clones, with an empty HOME and a bare environment, each side by side with a record run and so with ``TEST_JOBS=3`` in place of its default 5: commit dfcfe05 passed 32 of 32 steps in 1742 s, and commit 068318f passed 32 of 32 in 1748 s. CI runs no gate-level simulation of the top, so it did not see the failure above.
