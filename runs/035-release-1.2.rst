Run 035: release 1.2
====================

Release 1.2 is commit 049a222. Its design, constraints, flow and layout settings are those of record run 034's commit 2e838a8. The commits after 2e838a8 list the padding tops' frozen items in signoff/pending, record run 034's figures in runs/signoff.csv, build the padding expander's timing views with the padding tops (a missing make prerequisite that failed a CI step), and let ``make signoff`` run every configuration and every group of checks even after a failure. This run was one ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 049a222 with an empty build folder, an empty HOME and a bare environment. It started at 01:52 on 2026-12-25 and ended after 10,293 s (2 hours 52 minutes).

It rebuilt every level, the ECO revision and the padding change, wrote the four hand-off sets, ran the whole sign-off command with its release bars on the seven configurations in turn, and then ran the project's own checks.

Verdicts
--------

::

  SIGNOFF PASS rfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_expander: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS rfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rfe_expander_padding: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL rfe_top_padding (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL rfe_top_eco_padding (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
  make: *** [Makefile:225: signoff] Error 2

The two padding tops failed on frozen alone, with the error that record run 034 met::

  ERROR frozen       0 of 1 items passed, 7 s
          error run: frozen.start is the final layout itself [open: tool: ...]

That item stands in signoff/pending with a 'tool:' reason. Without the release bars it gave SIGNOFF OPEN (run 034). With them nothing may be open, so each padding top's verdict is FAIL and make ended with status 2. Every other check at both padding tops passed, the record check included. In its place ``make padding-top-unchanged`` found each padding top's DEF byte for byte its top's::

  padding tops unchanged: 0 misses

Each of the seven record checks found every figure equal to record run 034's (15 to 17 items a configuration), so this build repeats run 034's layouts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Power
     - Other figures
   * - ``rfe_slice``
     - +7.9 ps
     - +11.8 ps
     - 36.77 mW
     - IR drop 0.40%, mutants 93% and 90%, faults 8 of 8
   * - ``rfe_expander``
     - +7.2 ps
     - +6.9 ps
     - 18.73 mW
     - IR drop 0.42%, mutants 97% and 100%
   * - ``rfe_top``
     - +71.3 ps (shift +151.8 ps)
     - +13.4 ps
     - 196.24 mW, the block
     - IR drop 0.72%, mutants 97% and 85%, coverage 99.8% and 98.5%
   * - ``rfe_top_eco``
     - +35.7 ps (shift +151.7 ps)
     - +13.4 ps
     - 196.27 mW
     - [frozen] 8 of 8; 0 cells added or moved, 73 resized, 267 nets rerouted
   * - ``rfe_expander_padding``
     - +7.2 ps
     - +6.9 ps
     - 18.73 mW
     - [frozen] 10 of 10 (base layers, ports, pins, pin order, outline, clock tree, M5, M6, V4, V5); 0 cells added, removed, resized or moved, 6 nets rerouted; equiv passed; mutants 97% and 100%
   * - ``rfe_top_padding``
     - +71.3 ps
     - +13.4 ps
     - 196.24 mW
     - frozen failed (tool), levels passed on the padding expander's run
   * - ``rfe_top_eco_padding``
     - +35.7 ps
     - +13.4 ps
     - 196.27 mW
     - frozen failed (tool)

The project's own checks
------------------------

Every one passed::

  flat timing func SS, func FF, shift SS, shift FF: 0 misses (each of the four sets)
  keep-out wires: 0 misses (both tops); sram clocks: 0 misses (each level)
  ir sum: 0 misses (each of the four sets)
  base-padding: drop-in comparison, tolerance 20 ps: 0 misses
  eco-padding: drop-in comparison, tolerance 20 ps: 0 misses
  scan shift slice: 32 chains, 0 misses; expander: 16 chains, 0 misses (and the padding expander's); top: 168 chains, 0 misses
  bank and gate checks: 12 of 12 runs
  power groups: 0 misses (each level and both padding tops)

.. list-table::
   :header-rows: 1

   * - Figure (this build)
     - Release 1.2
     - Release 1.1 (run 031)
   * - flat timing, worst setup at SS / hold at FF
     - +7.4 / +11.6 ps
     - +11.8 / +11.9 ps
   * - clock spread at SS, ``clk_core`` / ``clk_score``
     - 67.6 ps over 34,863 registers / 15.8 ps
     - 66.3 / 15.3 ps
   * - ECO budgets on the base layout, hit input / ``hit_ready`` / features
     - +46.4 / +70.3 / +181.1 ps
     - +54.8 / +60.9 / +191.9 ps
   * - ECO budgets in the ECO revision
     - +46.4 / +70.3 / +93.4 ps
     - +57.4 / +68.5 / +114.7 ps
   * - IR drop added across levels, VDD / VSS
     - 1.02% / 1.12% (all four sets)
     - 0.91% / 0.92%
   * - planned utilization, slice / expander
     - 61.7% / 63.9%
     - 61.7% / 63.9%
   * - placed utilization with / without spares, slice
     - 67.6% / 67.1%
     - 66.9%
   * - placed utilization with / without spares, expander
     - 69.2% / 68.8%
     - 68.7%
   * - spares, farthest cell from a whole group (plan 20 um)
     - slice 19.9, expander 19.1, top 19.5 um
     - no spares
   * - SLVT share, routed, slice / expander / top
     - 6.4% / 1.0% / 0.4%
     - 9.8% / 1.2% / 1.4%
   * - longest scan chain
     - 361 flops
     - 361 flops

The flat worst setup path is inside slice 0 (``g_bank[7].u_bank.w_data[29]``), and the hit input budget lost 8 ps against release 1.1 because the top was placed and its tree built again against the partitions' new views (run 032). The slice's SLVT share fell because the repair at global routing, which meets a placement with the spare groups in it, moved fewer cells to SLVT (6.7% after that repair in this build). The cause inside the repair was not traced. At the top, cells in the narrow channels and in the places kept clear of spares lie up to 100.3 um from a group, and that distance is not held.

Hand-off checksums
------------------

The four checksum lists of this build (31 files each) are byte for byte record run 034's lists of commit 2e838a8, so two clean builds gave the same hand-off. Their own SHA-256 begin 29ec2780c64c8d7f (base), 58021f748beedfe3 (ECO), 8d8929a98aec6d9d (base with padding) and 891e3bd3e3c3196a (ECO with padding). They are kept as doc/checksums/release-1.2-{base,eco,base-padding,eco-padding}.SHA256SUMS, copied from build/handoff/SET/SHA256SUMS.

Drop-in comparison
------------------

``make dropin DROPIN_REFERENCE=...`` ran on this build after the sign-off, against release 1.1's build of release run 031 (commit fe7c570) and release 1.0's build of run 025 (commit 1cae452), each in its own clone, with a tolerance of 20 ps::

  base: drop-in comparison, tolerance 20 ps: 0 misses     (against release 1.1, and against release 1.0)
  eco: drop-in comparison, tolerance 20 ps: 0 misses      (against release 1.1, and against release 1.0)
  rfe_top slow lib: 2928 tables, 0 misses

.. list-table::
   :header-rows: 1

   * - Top's slow view, fall / rise (ps)
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - ``clk_core`` max tree path
     - 397.6 / 383.1
     - 407.4 / 382.1
     - 409.2 / 384.5
   * - ``clk_core`` min tree path
     - 308.6 / 298.1
     - 313.0 / 305.3
     - 316.9 / 307.0
   * - ``clk_score`` max tree path
     - 171.0 / 167.5
     - 152.7 / 153.3
     - 154.4 / 154.3
   * - ``clk_score`` min tree path
     - 101.7 / 98.8
     - 91.3 / 90.0
     - 92.0 / 91.0

The ``clk_score`` max tree path is 16.6 ps earlier than release 1.0's and still has the least room against the 20 ps tolerance. The functional ports' common shift at SS is +1.9 ps (``clk_core``) and +2.6 ps (``clk_score``) against release 1.1, and +12.7 ps and -7.6 ps against release 1.0 (ECO revision -4.6 ps). Figures are of the base revision unless named.

The partitions' views were also read for the trap in the sign-off command's closing notes on views written with several corners loaded. The flow writes each view in a session of its own, and the fast views' clock-to-output is the fast corner's (expander 118.8 to 182.7 ps against 215.6 to 337.1 ps in the slow view, slice 159.2 to 209.7 against 277.3 to 372.9 ps).

CI
--

``.ci/run`` ran in a fresh clone of commit e5ff1b3 before this run, with an empty HOME and a bare environment, and passed 45 of 45 steps in 1,865 s. The release commit adds only ``make signoff``'s change and a pending reason's wording to it, which no CI step uses. After this run, ``.ci/run`` in the same way on a fresh clone of commit 2fbdcf6, which adds the credit check to the bank checks, passed 45 of 45 steps in 1,552 s (bank checks 373 s).

Not checked here
----------------

The items that the release notes list as not checked stand: DRC on the command's windows only, LVS traced to the cells' pins, the SRAM figures as estimates, and scan capture not simulated. The padding tops' frozen items are judged only by the byte-for-byte comparison.
