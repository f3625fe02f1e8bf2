Run 034: record run of the release 1.2 candidate
================================================

One ``make signoff SIGNOFF_OPTIONS=--record`` from a fresh clone of commit 2e838a8, with an empty build folder, an empty HOME and a bare environment, started at 21:31 on 2026-12-24. It rebuilt every level, the ECO revision and the padding change, and ran the whole sign-off at each of the seven configurations in turn, then the project's own checks.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS / hold at FF
     - Other figures
   * - ``rfe_slice``
     - SIGNOFF PASS, 29 checks passed
     - +7.9 / +11.8 ps
     - 36.77 mW, IR drop 0.40%, 33,446 placed cells
   * - ``rfe_expander``
     - SIGNOFF PASS, 29 checks passed
     - +7.2 / +6.9 ps
     - 18.73 mW, IR drop 0.42%, 17,861 placed cells
   * - ``rfe_top``
     - SIGNOFF PASS, 30 checks passed
     - +71.3 / +13.4 ps (shift mode +151.8 ps)
     - block 196.24 mW (goal 230), IR drop 0.72%
   * - ``rfe_top_eco``
     - SIGNOFF PASS, 30 checks passed
     - +35.7 / +13.4 ps
     - [frozen] 0 changes in 8 items; 0 cells added or moved, 73 resized, 267 nets rerouted; block 196.27 mW
   * - ``rfe_expander_padding``
     - SIGNOFF PASS, 29 checks passed
     - +7.2 / +6.9 ps
     - [frozen] 10 of 10 items with 0 changes (base layers, ports, pins, pin order, outline, clock tree, M5, M6, V4, V5); 0 cells added, moved, resized or removed, 6 nets rerouted; equivalence 4,087 of 4,087 registers; 18.73 mW; mutants 29 of 30
   * - ``rfe_top_padding``
     - SIGNOFF FAIL: 29 checks passed, frozen failed
     - +71.3 / +13.4 ps
     - block 196.24 mW with the padding expander; levels passed on the padding expander's run
   * - ``rfe_top_eco_padding`` (run after make signoff stopped, on the same build)
     - SIGNOFF OPEN: 29 checks passed, frozen open in signoff/pending
     - +35.7 / +13.4 ps
     - block 196.27 mW

Against release 1.1 (release run 031) the slice's setup moved from +9.2 to +7.9 ps and the expander's from +6.1 to +7.2 ps, and the expander's hold from +7.8 to +6.9 ps. Run 032 says what moved them: the cells and trees of both partitions are release 1.1's, and only the wiring around the spare groups differs. The top's setup moved from +82.6 to +71.3 ps and its shift-mode setup from +248.9 to +151.8 ps, since the top was placed and its tree built again against the partitions' new views.

The top's worst IR drop rose from 0.51% to 0.72% (limit 1.0% for the top, 3% summed). Release 1.1's worst points were on the partitions' straps, and this run's are two spine cells beside the keep-out, ``clkbuf_leaf_41_clk_core`` at (136.9, 118.0) um on VDD with 4.25 mV and a lane register at (115.6, 124.7) um, in the 6 um channel north of it, on VSS with 5.01 mV. The keep-out blocks M1 to M5, so the grid there is thin, and the new placement put more of the spine's cells against its edges.

Hand-off
--------

The four hand-off sets of this clean build are byte for byte those of the working tree's build of runs 032 and 033 (31 files each). Their lists are kept as doc/checksums/2e838a8-{base,eco,base-padding,eco-padding}.SHA256SUMS.

Frozen at the padding tops
--------------------------

``rfe_top_padding``'s frozen check stopped with::

  error run: frozen.start is the final layout itself

The configuration named the top's routed DEF both as the layout and as the frozen start, since the padding top is that layout unchanged. A copy of the DEF under the padding top's own folder gave the same error, and so did a DEF written again from it by the router, which came out byte for byte the same. The check refuses any start whose content is the final layout's, so it cannot show the 0 changes of a top used unchanged. Commit 2d59c7f lists both padding tops' frozen items in signoff/pending with a 'tool:' reason, and ``make padding-top-unchanged`` (in make signoff and CI) compares each padding top's DEF with its top's byte for byte in their place::

  ok: rfe_top_padding layout equal to build/rfe_top/layout/final.def
  ok: rfe_top_eco_padding layout equal to build/rfe_top_eco/layout/final.def
  padding tops unchanged: 0 misses

With the references swapped it reports ``padding tops unchanged: 2 misses``, and listed.py fails on both keys.

The rest of the run
-------------------

make signoff stopped at ``rfe_top_padding``'s failure, after 2 hours 28 minutes, so ``rfe_top_eco_padding``'s whole sign-off and the project's checks after the seven runs did not run in it. They were run afterwards on the same build, with commit 7d1111d pulled into the clone for the padding tops' configurations and the new check (see below). The same checks had passed on the working tree's layouts, whose hand-off is byte for byte this build's (runs 032 and 033). Since commit 2e838a8 fails on the padding tops' frozen items, the release run must start from a commit with 2d59c7f in it.

On that build, after the seven runs: flat timing of all four sets in both modes at SS and FF, 0 misses each; the keep-out wire check of both tops, the SRAM clock check of every level and the IR sums of all four sets, 0 misses; scan shift through every chain of every level and of the padding expander (slice 32, expander 16, top 168 chains), 0 misses; the padding sets' drop-in comparison and ``make padding-top-unchanged``, 0 misses; the bank and gate checks, 12 of 12 runs; and the power groups of every level, 0 misses (block 196.24 mW, of which the slices 147.06 mW and the expander 18.73 mW).
