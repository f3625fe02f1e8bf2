Run 024: release 1.0
====================

Release 1.0 is commit 1cae452. Its design, constraints, flow and sign-off configurations are those of run 022 (commit 99088b5); the commits between them changed only documents and run records. This run was one ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 1cae452 with an empty build folder. It synthesized and laid out every level, ran the ECO script on the routed base top, wrote the hand-off views of both revisions, ran the whole sign-off command with its release bars on the slice, the expander, the base top and the ECO revision's top, then the project's own checks, the scan shift simulation and the bank checks. Every sign-off gave SIGNOFF PASS, every own check passed, and make ended with status 0 after 90 minutes 29 seconds, of which the first 24 shared the machine with the CI run below.

::

  SIGNOFF PASS rfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_expander: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS rfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  goals die_area_um2 pass 10646 (at most 10646)      rfe_slice
  goals die_area_um2 pass 8212.1 (at most 8212.5)    rfe_expander
  goals die_area_um2 pass 71762 (at most 71763)      rfe_top, rfe_top_eco
  goals eco_cells_changed_pct pass 0 (at most 3)     rfe_top_eco
  frozen ports, clock_tree, logic, placement, outline, pins, pin_order: 0 changes
  record: every figure within its tolerance of runs/signoff.csv (run 022), at every level
  real    90m28.804s

With the release bars the record check ran at every level (15 to 17 figures each) and found every figure equal to run 022's, so the layouts of run 022 were rebuilt exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rfe_slice``
     - ``rfe_expander``
     - ``rfe_top``
     - ``rfe_top_eco``
   * - setup slack, worst mode and corner
     - +5.1 ps
     - +1.4 ps
     - +23.4 ps (shift)
     - +23.4 ps (shift)
   * - hold slack, worst
     - +9.7 ps
     - +10.2 ps
     - +13.6 ps
     - +13.6 ps
   * - die area (goal)
     - 10,645.8 um2 (10,646.0)
     - 8,212.1 um2 (8,212.5)
     - 71,762.1 um2 (71,763.0)
     - 71,762.1 um2 (71,763.0)
   * - power, typical corner, workload activity (estimate)
     - 56.4 mW
     - 20.8 mW
     - 297.9 mW
     - 298.0 mW
   * - static IR drop, worst rail
     - 0.84%
     - 0.44%
     - 0.78%
     - 0.78%
   * - mutants caught (all, control)
     - 86.7%, 85%
     - 96.7%, 100%
     - 93.3%, 90%
     - 93.3%, 90%
   * - planted faults caught
     - 6 of 6
     - 1 of 1
     - 6 of 6
     -

The mutants that survive are those of runs 020 and 022: expander 25; slice 0, 5, 8, 22, 96, 97, 105; top 10, 24, 93, 111. The ECO script reported 260 feature pins moved to x 307.02 to 334.38 um and 61 port buffers given their SLVT twins, with no cell added or moved.

The own checks on these layouts:

::

  flat timing, base, worst of both modes and corners: setup +2.9 ps, hold +10.3 ps
  flat timing, ECO revision: setup +2.9 ps, hold +10.3 ps
  clk_core spread 75.1 ps over 35,007 registers, clk_score 12.5 ps (ECO 12.4 ps), limit 120 ps
  ECO budgets, base layout:  hit_in +45.2 ps, hit_ready +61.0 ps, features +179.8 ps
  ECO budgets, ECO revision: hit_in +45.1 ps, hit_ready +61.0 ps, features +95.3 ps
  keep-out wires: 0 misses (base and ECO)
  floorplan check: passed at every level; SLVT 6.7%, 0.4%, 0.1% (limit 25%)
  IR sum: VDD 0.76% + 0.84% = 1.60%, VSS 0.78% + 0.69% = 1.46% (limit 3.0%), base and ECO
  scan shift: slice 32 chains, expander 16, top 168 (longest 361 flops), 0 misses
  bank checks: 12 of 12 runs pass

Two clean builds of the hand-off
--------------------------------

The CI run beside it (``.ci/run`` in a second fresh clone of commit 1cae452, with an empty HOME and a bare environment) passed all 31 steps of ``make test`` in 1462 s; the whole script took 24 minutes 22 seconds while the release run used most of the cores. Both builds wrote ``make handoff``'s packages. Their checksum lists are byte-identical for both revisions (31 files each: GDS, netlist, SPEF, LEF, three Liberty views per level and the constraints), so two clean builds of the release commit give the same files.

::

  cmp release/handoff/base/SHA256SUMS ci/handoff/base/SHA256SUMS: identical, 31 files
  cmp release/handoff/eco/SHA256SUMS  ci/handoff/eco/SHA256SUMS:  identical, 31 files

A third clean build, ``.ci/run`` alone on the machine in a fresh clone of commit 6d00003 (release 1.0 with this record and the release notes, no other change), passed 31 of 31 steps in 1376 s, 22 minutes 57 seconds for the whole script, and its two checksum lists again equalled the release run's. The longest step was the top's function checks (984 s, against 791 s in run 023, before the bank checks' protocol case was added).

Not checked here, unchanged from earlier runs: DRC runs on the windows that the command draws, LVS traces metal to the cells' pins, and SRAM timing and power figures are estimates.
