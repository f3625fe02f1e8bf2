Run 027: the release 1.1 candidate in sign-off and CI
=====================================================

With the expander's and the output stage's register gates taken out (run 026), the candidate was taken through the whole sign-off and through CI from fresh clones. Neither passed, and release 1.1 stays in preparation.

Whole sign-off
--------------

Three ``make signoff SIGNOFF_OPTIONS=--record`` runs started from fresh clones with empty build folders. Two stopped at the slice, whose every check passed except faults, and each showed a fault of the project's own configuration, not of the design::

  commit 57e7ce9:
  ERROR faults       6 of 8 items passed, 508 s
        error bank_pins_to_die_edge: the command fails without the fault: ... couldn't read file
              ".../build/rfe_slice/layout/area.tcl": no such file or directory
        error scan_input_tied: the command fails without the fault: %Error-MODMISSING:
              ... Cannot find file containing module: 'ICGx8DC_ASAP7_75t_R'
  SIGNOFF FAIL rfe_slice (not signed off): 28 passed; failed: faults

- The scan shift simulation had no model for the port gates' ICGx8DC cell. It now has one (commit d5f2c36), and every chain of every level shifts through with no miss: 32, 16 and 168 chains.
- The floorplan check reads a partition's area measure, which a clean build made only when a floorplan check asked for it, so the fault found nothing to copy. The fault now names it (d5f2c36), and each partition's floorplan makes it (commit 60bbf39).

The slice's figures were the same in both runs: setup +9.2 ps at SS, hold +11.8 ps at FF, 36.787 mW, mutants 93% and 90%. The faults check, run alone on the working tree after the fixes, passed 8 of 8 at the slice, 1 of 1 at the expander and 6 of 6 at the top. The third whole run was stopped during layout, when CI showed the expander's miss below, so no whole sign-off of the expander, the top or the ECO revision ran on the candidate.

CI
--

``.ci/run`` in a fresh clone of commit d5f2c36, with an empty HOME and a bare environment, passed 31 of 32 steps in 1170 s::

  test: timing-rfe_expander FAILED in 158 s
  FAIL  slack        41 of 42 items passed, 92 s
        fail setup/func/SS: -0.001256 ns (at least 0), rst_core_n to reset_n$_DFF_P_/D
  31 passed, 1 failed, in 1170 s

The path is the expander's registered reset. The port's budget counts from the mean clock arrival (145 ps in the report), but the ``reset_n`` register's leaf clock arrives at 119.7 ps, and the data path carries three hold buffers for the input's 20 ps hold. Release 1.0 met it by 1.4 ps, with register arrivals at the tree stage (152.8 to 164.9 ps) within a few ps of this one's (150.7 to 168.3 ps). A setup margin of 5 ps in the expander's flow made the flow read 0.0 ps and sign-off -1.6 ps, because repair cannot shorten the hold buffers, so it was not kept. The miss stands in signoff/pending. The next step is to move that register's leaf to the mean arrival, as the flow's early-leaf rule does for leaves that are early at the tree stage.

The other steps give the candidate's figures. Sign-off's timing group: slice +9.2 / +11.8 ps, top +84.9 / +12.2 ps, ECO top +39.8 / +12.2 ps (setup at SS, hold at FF). Flat timing of all levels has no miss in either mode at either corner, with setup +12.0 ps and hold +10.8 ps at worst. ``clk_core`` spreads 74.5 ps over 34,863 registers and ``clk_score`` 14.4 ps at SS. The ECO budgets on the base layout hold with +44.1 ps at the hit inputs, +80.1 ps at ``hit_ready`` and +94.3 ps at the features. The floorplan checks, SLVT, keep-out, SRAM clock check, bank checks, equivalence of every level and of the ECO revision, early sign-off and the scan shift simulation passed. The function checks passed at every level; the survivors are in tests/cases/README.rst.

Power
-----

Sign-off's power check (``--only power``) on the candidate's layouts, grouped by flow/checks/power_groups.py, in mW.

.. list-table::
   :header-rows: 1

   * - Group
     - ``rfe_slice``
     - ``rfe_expander``
     - ``rfe_top`` own
     - block, release 1.0
     - block
   * - SRAM clock pins
     - 15.83
     - 5.23
     - 15.43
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
     - 6.91
     - 51.4
     - 43.5
   * - clock tree buffers
     - 3.46
     - 2.62
     - 3.49
     - 22.0
     - 19.9
   * - combinational cells and clock gates
     - 1.12
     - 0.68
     - 0.79
     - 5.5
     - 6.0
   * - total
     - 36.79
     - 18.72
     - 30.34
     - 297.9
     - 196.2

The block figure is 30.34 + 18.72 + 4 x 36.79 = 196.2 mW against the goal of 230 mW, 34% below release 1.0. Four copies of ``u_slice0``'s run stand for the four slices, and ``u_slice0`` is the busiest. The SRAM share of the saving rests on the views' clock pin power. When run on the top's list, flow/checks/power_groups.py took the expander's figure from an earlier run's folder beside it (18.16 mW), so the block figure above was added by hand from the three lists.

Drop-in comparison
------------------

``make dropin`` against release 1.0 (run 025), on the candidate's hand-off::

  MISS dropin/rfe_top/slow/clk_score/tree: min_clock_tree_path cell_fall moved +23.0 ps
  MISS dropin/rfe_top/slow/clk_score/tree: min_clock_tree_path cell_rise moved +20.5 ps
  MISS dropin/rfe_top/slow/clk_score/ports: functional ports shifted +20.3 ps
  base: drop-in comparison, tolerance 20 ps: 3 misses
  eco: drop-in comparison, tolerance 20 ps: 3 misses   (+23.5, +21.3 and +24.7 ps)

Every level's abstract and every constraint file is equal to release 1.0's. The top's ``clk_core`` insertion is 8 to 13 ps earlier and its ports' common shift -7.9 ps at SS. The ``clk_score`` miss is run 026's, and stands in signoff/pending.

With the expander's miss listed, ``.ci/run`` in a fresh clone of commit 1ff90b1 (the candidate with this record) passed 32 of 32 steps in 1149 s, the expander's timing step as SIGNOFF OPEN with that one item.

Not run: a whole sign-off of the expander, the top and the ECO revision on the candidate, and the release run.
