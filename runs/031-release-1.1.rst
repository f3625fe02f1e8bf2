Run 031: release 1.1
====================

Release 1.1 is commit fe7c570. Its design, constraints, flow and sign-off configurations are those of commit 47d0b35 and of record run 030 (commit 7905b86); the two commits after 7905b86 added the record run's figures (runs/signoff.csv), the run record and documents. This run was one ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit fe7c570 with an empty build folder, an empty HOME and a bare environment, alone on the machine. It synthesized and laid out every level, ran the ECO script on the routed base top, wrote the hand-off views of both revisions, ran the whole sign-off command with its release bars on the slice, the expander, the base top and the ECO revision's top, then the project's own checks, the scan shift simulation, the bank checks and the power groups. Every sign-off gave SIGNOFF PASS, every own check passed, and make ended with status 0 after 5945 s (99 minutes).

::

  SIGNOFF PASS rfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_expander: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS rfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  record       15 of 15 items passed   (rfe_slice; 16, 16 and 17 items at the others)
  flat timing func SS, func FF, shift SS, shift FF: 0 misses (both revisions)
  keep-out wires: 0 misses; sram clocks: 0 misses (each level); ir sum: 0 misses (both revisions)
  scan shift slice: 32 chains, 0 misses; expander: 16 chains, 0 misses; top: 168 chains, 0 misses
  power groups: 0 misses (each level)

With the release bars the record check ran at every level and found every figure equal to record run 030's, so the layouts of run 030 were rebuilt exactly.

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
     - +6.1 ps
     - +7.8 ps
     - 18.72 mW
     - 97%, 100%
     - 0.42%
   * - ``rfe_top``
     - +82.6 ps (shift +248.9 ps)
     - +12.6 ps
     - 196.60 mW, the block (goal at most 230)
     - 97%, 85%
     - 0.51%
   * - ``rfe_top_eco``
     - +42.5 ps (shift +248.9 ps)
     - +12.6 ps
     - 196.63 mW
     - 97%, 85%
     - 0.51%

The ECO revision's [frozen] table passed its 8 items with 0 changes of ports, clock tree, logic, placement, outline, pins and pin order; the revision added, removed and moved 0 cells, resized 82 (port buffers over 250 ps moved to SLVT) and rerouted 269 nets. The top's coverage was 99.8% of lines and 98.5% of branches, the partitions' 100% and 100%. The project's own checks in the same run: flat timing with no miss in either mode or corner (worst setup +11.8 ps at SS, hold +11.9 ps at FF; ``clk_core`` spread 66.3 ps over 34,863 registers and ``clk_score`` 15.3 ps at SS, against 120); the ECO budgets on the base layout +54.8 ps at the hit inputs, +60.9 ps at ``hit_ready`` and +191.9 ps at the features, and in the ECO revision +57.4 ps, +68.5 ps and +114.7 ps; IR drop added across levels 0.91% on VDD and 0.92% on VSS for both revisions (limit 3%); SLVT 9.8%, 1.2% and 1.4%; planned utilization 61.7% and 63.9% (placed with decap cells 66.9% and 68.7%); the floorplan check at the top (die 339.0 x 211.7 um, keep-out, 4 SRAMs, longest chain 361 flops).

Power by group, in mW (sign-off's power check on the workload at TT, summed by ``make power-groups``; block figure = top's own cells + expander + 4 x slice):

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
     - 7.13
     - 6.88
     - 51.4
     - 43.4
   * - clock tree buffers
     - 3.46
     - 2.61
     - 3.92
     - 22.0
     - 20.4
   * - combinational cells and clock gates
     - 1.12
     - 0.70
     - 0.77
     - 5.5
     - 6.0
   * - total
     - 36.79
     - 18.72
     - 30.72
     - 297.9
     - 196.6

The ECO revision's block figure is 196.63 mW; its partitions are the base's.

Hand-off checksums
------------------

The checksum lists of this build (31 files a revision) are byte for byte those of record run 030's build of commit 7905b86, so two clean builds gave equal hand-off checksums for both revisions. The lists' own SHA-256 begin b02128457d4e7559 (base) and 84c30dd25bbb6f41 (ECO). They are kept as doc/checksums/release-1.1-base.SHA256SUMS and release-1.1-eco.SHA256SUMS, copied from build/handoff/base/SHA256SUMS and build/handoff/eco/SHA256SUMS, which ``make signoff`` wrote through ``make handoff``. Every constraint file in them is byte for byte release 1.0's.

Drop-in comparison
------------------

``make dropin DROPIN_REFERENCE=...`` ran on this run's build after the sign-off, against release 1.0's build of run 025 (commit 1cae452, a separate clone), tolerance 20 ps::

  base: drop-in comparison, tolerance 20 ps: 0 misses
  eco: drop-in comparison, tolerance 20 ps: 0 misses
  rfe_top lef: 734 pins, size 339.012 x 211.68 um, 0 differences
  rfe_top slow lib clk_core max_clock_tree_path cell_fall: 397.6 -> 407.4 ps
  rfe_top slow lib clk_score max_clock_tree_path cell_fall: 171.0 -> 152.7 ps
  rfe_top slow lib functional ports of clk_core: common shift +10.4 ps over 518 arcs
  rfe_top slow lib functional ports of clk_score: common shift -10.7 ps over 522 arcs
  rfe_top slow lib: 2928 tables, 0 misses

The figures are those of run 030: at the top at SS ``clk_core``'s tree paths move by -1.0 to +9.8 ps and ``clk_score``'s by -18.3 to -8.8 ps. The ``clk_score`` max tree path, 18.3 ps earlier than release 1.0's against the 20 ps tolerance, has the least room.

Not checked here
----------------

CI was not run beside the release run. After it, ``.ci/run`` in a fresh clone of commit d5f0486 (fe7c570 with this record and the documents that name the release), with an empty HOME, a bare environment and its default five steps at a time, passed 32 of 32 steps in 1197 s. The other items that the release notes list as not checked stand.
