Run 036: record run of the release 1.3 candidate
================================================

The release 1.3 candidate changes two things in the top's spine RTL. The record order queue holds 21 entries instead of 20 (commit 698fd26), and the output FIFO's read side gives a record's place back to the write side one ``clk_score`` edge later, at the edge that reads the record's last beat (commit 2a60ef5). The partitions' RTL, every constraint file and the flow are release 1.2's.

A fresh clone of commit 2a60ef5 ran ``make signoff SIGNOFF_OPTIONS="--release --record"`` with an empty build folder, an empty HOME and a bare environment, starting at 15:23 on 2026-12-25. Its layout, ECO, padding and hand-off steps rebuilt every level from the empty folder. The sign-off command then refused every configuration with "CI and releases compare figures with the record; write it in a run of your own", so the release bars and ``--record`` cannot share a run, and the make was stopped. On the same build, ``make -k signoff-levels padding-signoff checks eco-checks padding-checks scan-all bank-checks power-groups padding-power-groups SIGNOFF_OPTIONS=--record``, the steps that ``make signoff`` runs after the hand-off, started at 15:38 and ended at 18:55 with status 0. CI ran beside it at low priority from 16:10 to 16:52, which slowed the top's sign-off.

Verdicts
--------

::

  SIGNOFF PASS rfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rfe_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS rfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS rfe_expander_padding: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN rfe_top_padding (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN rfe_top_eco_padding (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The record check writes the figures in such a run and judges nothing. The padding tops' frozen check was tried again with sign-off 1.6d and stopped as before with "frozen.start is the final layout itself", so it stays open with its 'tool:' reason, and ``make padding-top-unchanged`` found both padding tops' DEFs byte for byte their tops' (0 misses).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS / hold at FF
     - Other figures
   * - ``rfe_slice``
     - +7.9 / +11.8 ps
     - 36.77 mW, IR drop 0.40%, 33,446 placed cells, mutants 93% and 90%
   * - ``rfe_expander``
     - +7.2 / +6.9 ps
     - 18.73 mW, IR drop 0.42%, 17,861 placed cells, mutants 97% and 100%
   * - ``rfe_top``
     - +89.9 / +12.3 ps (shift mode +195.3 ps)
     - block 196.45 mW (goal 230), IR drop 0.51%, 31,116 placed cells, mutants 97% and 80%, coverage 99.8% of lines and 98.5% of branches
   * - ``rfe_top_eco``
     - +35.7 / +12.3 ps (shift mode +195.3 ps)
     - [frozen] table held; 0 cells added, removed or moved, 65 resized, 270 nets rerouted; block 196.48 mW
   * - ``rfe_expander_padding``
     - +7.2 / +6.9 ps
     - [frozen] table held; 0 cells added, removed, resized or moved, 6 nets rerouted; 18.73 mW
   * - ``rfe_top_padding``
     - +89.9 / +12.3 ps
     - frozen open (tool); block 196.45 mW with the padding expander
   * - ``rfe_top_eco_padding``
     - +35.7 / +12.3 ps
     - frozen open (tool)

runs/signoff.csv as this run wrote it changed only in the rows of the four top configurations (commit 4555fea). The slice's, the expander's and the padding expander's figures came out equal to those of release 1.2's record run 034, and their hand-off files are byte for byte release 1.2's.

Against release 1.2 (release run 035) the top's setup moved from +71.3 to +89.9 ps, its hold from +13.4 to +12.3 ps, its shift-mode setup from +151.8 to +195.3 ps and its worst IR drop from 0.72% to 0.51%. The top was synthesized, placed and routed again from the changed RTL, so every top figure can move. The ECO revision's worst setup is +35.7 ps, as in release 1.2.

The project's own checks
------------------------

Every one passed (make exit 0):

- Flat timing of all four sets in both modes at SS and FF, 0 misses each. Base set: worst setup +7.4 ps at SS in slice 0's bank 7, worst hold +11.6 ps at FF in the expander's slot table; ``clk_core`` spread 68.7 ps over 34,868 registers and ``clk_score`` 12.5 ps at SS (limit 120 ps).
- The ECO budgets measured by flat timing: on the base layout hit input +44.5 ps, ``hit_ready`` +72.3 ps and features +194.9 ps; on the ECO revision +45.0, +72.8 and +108.9 ps.
- Keep-out wires of both tops, SRAM clocks of every level, and the IR sums of all four sets (0.91% on VDD and 0.91% on VSS, limit 3%), 0 misses.
- Routed floorplan checks: slice 61.7% planned and 67.6% placed with spares (67.1% without), expander 63.9% and 69.2% (68.8%); spares farthest 19.9, 19.1 and 19.3 um from a whole group (top: 663 cells, 2.15% of placed cells); SLVT 6.4% slice, 1.0% expander, 1.4% top.
- Scan shift through every chain: slice 32 chains, expander 16, top 168 (35,944 flops, longest chain 361), 0 misses.
- The padding sets' drop-in comparison against the base and ECO sets, 0 misses, and ``make padding-top-unchanged``, 0 misses.
- The bank, gate and credit checks on all 14 bench runs, including the two new ones.
- The power groups of every level, 0 misses: block 196.45 mW, of which the four slices 147.06 mW and the expander 18.73 mW.

Drop-in comparison
------------------

``make dropin`` on this build against the hand-off of release 1.2 (commit 049a222), release 1.1 (fe7c570) and release 1.0 (1cae452), each built again on this machine from its own commit in a separate clone, gave 0 misses in both revisions against each release, with the 20 ps tolerance. The three reference builds' checksum lists were byte for byte the ones kept in doc/checksums for those releases. Every abstract and constraint file is equal to theirs. The top's tree paths in its slow view, fall / rise:

.. list-table::
   :header-rows: 1

   * - ps
     - Release 1.0
     - Release 1.2
     - This run
   * - ``clk_core`` max tree path
     - 397.6 / 383.1
     - 409.2 / 384.5
     - 393.9 / 372.0
   * - ``clk_core`` min tree path
     - 308.6 / 298.1
     - 316.9 / 307.0
     - 299.5 / 292.6
   * - ``clk_score`` max tree path
     - 171.0 / 167.5
     - 154.4 / 154.3
     - 165.1 / 164.4

The largest change of a tree path is -17.4 ps against release 1.2 (``clk_core`` min tree path, fall), -13.5 ps against release 1.1 and -11.1 ps against release 1.0. The common shift of the top's functional ports at SS is -1.4 ps for ``clk_core`` and -0.8 ps for ``clk_score`` against release 1.0.

Mutants that survived at the top
---------------------------------

The top's draw changed with its RTL. Five mutants survived sign-off's own mutant check (96.7% caught, control 80%, bars 85% and 70%), and each was tried on a copy of the RTL file with the fault in every instance, in ``make bank-checks`` (``BANK_CHECKS_RTL_DIR``):

- 94, the FIFO write data gate's ``!reset_n`` stuck at 1, is release 1.2's, and the gate checks catch it.
- 106, ``!rst_n`` stuck at 1 in a bank SRAM's read gate enable: the bank checks stopped every run with "SRAM read clock rose with the read port idle".
- 110, ``w_marker`` stuck at 1 in a bank: the bank checks stopped every run with "slot 0 reported drained with an increment of it still in the bank".
- 6, bit 0 of a constant 1 inverted on rfe_lane_input.sv line 72. With the first constant (``k + 1 < QUEUE_DEPTH``) inverted, every bench run passed: the changed branch needs five entries, which the spine's credits forbid. With the second (``k + 1 < count``) inverted, the slice's own lane assertion, the bank checks or the record comparison failed 10 of 14 runs. Which constant the draw inverted was not traced.
- 91, ``in_valid`` stuck at 1 in ``k + 1 == count && in_valid``: every bench run passed. The branch then writes an entry at the place that the pop leaves empty, which nothing reads.

None of these copies is in sign-off's mutant check, whose testbench cannot reach inside the design, so 6, 91, 94, 106 and 110 still survive there.
