Hopkinsia-RFE release notes
===========================

Release 1.3 (candidate)
-----------------------

The release 1.3 candidate mends two faults of the top's readout, and it is meant as a drop-in replacement for release 1.2 with the same four hand-off sets. It is commit 4555fea. Record run 036 (runs/036-release-1.3-record.rst), the whole sign-off with ``--record`` on a clean build of commit 2a60ef5, whose design, constraints and flow are the candidate's, gave SIGNOFF PASS at ``rfe_slice``, ``rfe_expander``, ``rfe_top``, ``rfe_top_eco`` and ``rfe_expander_padding``, and every check of the project's own passed. The padding tops stayed open on their frozen item alone, as in release 1.2. The sign-off command does not take the release bars and ``--record`` in one run. On run 036's build the whole sign-off with the release bars gave SIGNOFF PASS at ``rfe_top`` and ``rfe_top_eco``, the two configurations whose layouts changed, with every figure equal to run 036's (run 037, runs/037-release-bars-tops.rst). The candidate's release run, with the release bars from a fresh clone of 4555fea, has not been made yet. Until it passes, release 1.2 stays the release to take.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The record order queue at the top held 20 entries, one for each of the 16 slots' closes and the expander's four status credits. A status record's credit goes back to the expander when its beat is written into the FIFO, but its entry leaves the queue only at its commit, which waits while a score reset is seen on the core side. A fifth status record and a sixteenth close could then arrive while it waited, and the queue's check on a push into a full queue fired on legal input. The 21st entry was written over the head entry, which the readout sequencer had already latched, so every record still came out right. The queue now holds 21 entries, and its check counts the same (commit 698fd26). The case ``tests/cases/status_commit_during_score_reset.hex``, in a bench run of its own, stops at that check on release 1.2's RTL and fills the new queue to 21 entries in three of its 61 rounds. In ``make bank-checks`` a fill check bound into the queue fails the run if the queue was never full.

The same pattern, a place given back before its entry has left, was looked for in every credit loop. The status buffer, the spine's lane queues and the slices' lane inputs return a credit when the entry leaves them, and a slot is released in the cycle after its close leaves the order queue. The output FIFO had it across the clocks: its read side gave a record's place back at the ``clk_score`` edge that requests the record's last beat, and read that beat from the SRAM at the next edge. With ``clk_core`` 82 times as fast as ``clk_score``, the write side filled the place in between, and 19 histograms of the ``slots`` run arrived with a wrong last beat. The Gray pointer that tells the write side is now a register that follows the read pointer one edge later, at the edge that reads the last beat (commit 2a60ef5), and the run ``test=slots,period_ns=0.0111`` passes. Records leave at the same edges as before.

The interface document now states the rules that the design keeps and that a reader had to guess: which clocks may run slower or pause, that a reset that does not overlap the other follows it by at least the minimum length, the minimum length in cycles of both clocks, the first ``clk_core`` edge that can take a word after a core reset, what a core reset drops and when a table write lands, when a record counts as written at a score reset, the rate of status records, and that every bit that no field names is ignored. The integration notes refer to it for these.

The slice's and the expander's layouts are release 1.2's: their hand-off files, the padding expander's included, are byte for byte release 1.2's, and their recorded figures are equal. The top was synthesized, placed and routed again by the flow from the changed RTL, and the ECO revision and the padding tops were built from it by release 1.2's scripts, none of which changed. The constraint files are byte for byte release 1.0's.

Drop-in comparison
~~~~~~~~~~~~~~~~~~

``make dropin`` on record run 036's build against releases 1.2, 1.1 and 1.0, each built again from its own commit in a separate clone (their checksum lists came out byte for byte the kept ones), found 0 misses in both revisions against each, with the 20 ps tolerance. The top's tree paths moved with its new tree:

.. list-table::
   :header-rows: 1

   * - Top's slow view, fall / rise (ps)
     - Release 1.0
     - Release 1.2
     - Release 1.3 candidate (run 036)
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

Timing and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setup at SS / hold at FF (ps)
     - Release 1.2 (run 035)
     - Release 1.3 candidate (run 036)
   * - ``rfe_slice``
     - +7.9 / +11.8
     - +7.9 / +11.8
   * - ``rfe_expander``
     - +7.2 / +6.9
     - +7.2 / +6.9
   * - ``rfe_top``
     - +71.3 / +13.4
     - +89.9 / +12.3
   * - ``rfe_top_eco``
     - +35.7 / +13.4
     - +35.7 / +12.3
   * - flat timing, all four sets
     - +7.4 / +11.6
     - +7.4 / +11.6

The block draws 196.45 mW on the workload (release 1.2: 196.24 mW), and the ECO revision 196.48 mW. The top's worst IR drop fell from 0.72% to 0.51%. The ECO revision added and moved no cell, resized 65 and rerouted 270 nets.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's ``clk_core`` tree came out earlier than release 1.2's: the min tree path by 17.4 ps at its fall (299.5 against 316.9 ps), against the 20 ps tolerance of the drop-in comparison. It is now the figure with the least room. Against release 1.0 the largest change is 11.1 ps.
- The expander keeps the slimmest sign-off margins, setup +7.2 ps and hold +6.9 ps, and flat timing +7.4 ps of setup in slice 0's bank 7. The hit input's ECO budget has +44.5 ps (release 1.2: +46.4 ps) and the top's hold +12.3 ps (release 1.2: +13.4 ps).
- The status commit case meets the score reset's window, a few cycles wide, in three of its 61 rounds. Its reset delays were placed around the window found on this RTL. A change of the readout's timing that moved the window past them would fail the fill check in ``make bank-checks``, but ``make bench``, which has no checks bound, would still pass.
- The clock rule of the interface was simulated with ``clk_core`` 82 and about 180 times as fast as ``clk_score`` and 22 times as slow. A paused clock was not simulated, since the testbench cannot stop a clock, and the interface still asks ``clk_score`` to keep running while ``rst_score_n`` is high.
- The two new bench runs are not in sign-off's bench, which holds a design to 12 runs and whose protocol run plays a fixed list of cases, so sign-off's mutant check never plays them. ``make bench`` and ``make bank-checks`` (in CI) do.
- The top's control mutants are 80% caught (bar 70%, release 1.2: 85%). Mutants 94, 106 and 110 survive sign-off's own mutant check and are caught by the gate and bank checks on copies. Mutant 91 and the reading of mutant 6 that inverts ``k + 1 < QUEUE_DEPTH`` passed every bench run: the first writes a place that nothing reads, and the second needs five entries, which the credits forbid. Which constant mutant 6 inverts was not traced (run 036).
- As in release 1.2: a chip-level simulation of the RTL needs a level-sensitive model of the ``hit_ready`` register's cell; the padding tests run inside the config and reset runs; cells in the top's narrow channels lie up to 100 um from a spare group; a change that connects a spare flop must list it under its [frozen] table's except; the padding expander's mutant 16 of the seed-2 draw survives sign-off's own mutant check (the candidate's bank checks catch it); and sign-off's frozen check cannot run on the padding tops, so they are not signed off.

Not checked, or estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

As in the earlier releases, DRC runs only on the windows that the sign-off command draws, LVS traces the metal to the cells' pins, every SRAM figure is an estimate, and scan capture was not simulated. CI passed 45 of 45 steps on a fresh clone of commit d34970c, whose design, flow and tests are the candidate's, at low priority beside record run 036.

Release 1.2
-----------

Release 1.2 puts groups of spare cells into every level, so that a small functional change can be made later in the metal masks alone, and it is meant as a drop-in replacement for release 1.1. The padding change proves the spares. It is one functional change, made in metal only on the routed expander, for the revised posting decompressor, which fills the unused places of its bursts with words of kind 3 (the interface document, Padding revisions). Release 1.2 therefore has four hand-off sets instead of two. The base and ECO sets are release 1.1's two revisions with spares, and the base-padding and ECO-padding sets are the same two with the padding expander in place of the base expander.

Release 1.2 is commit 049a222, signed off by release run 035 (runs/035-release-1.2.rst): one ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of that commit with an empty build folder. It gave SIGNOFF PASS at ``rfe_slice``, ``rfe_expander``, ``rfe_top``, ``rfe_top_eco`` and ``rfe_expander_padding``, with every recorded figure equal to record run 034's (commit 2e838a8, the same design and flow), and every check of the project's own passed. The base and ECO sets are therefore signed off at every level, and so is the padding expander.

``rfe_top_padding`` and ``rfe_top_eco_padding`` passed 30 checks each and failed only frozen, which the sign-off command cannot run on a top used unchanged (Known weaknesses). Under the release bars an open item fails, so these two are not signed off, and ``make signoff`` ended with an error. ``make padding-top-unchanged`` found each padding top's DEF byte for byte its top's. A chip team that takes a padding set takes the signed-off base or ECO top with the signed-off padding expander.

The four checksum lists of the release run's build are byte for byte record run 034's, and they are kept in doc/checksums/ as ``release-1.2-base``, ``-eco``, ``-base-padding`` and ``-eco-padding.SHA256SUMS``, copies of the lists that ``make handoff`` writes into build/handoff/SET/SHA256SUMS. The drop-in and timing figures below come from the working-tree runs 032 (the spares) and 033 (the padding change) and were repeated on the release run's build.

What changed and why
~~~~~~~~~~~~~~~~~~~~

A spare group holds 17 LVT cells that synthesis may use: NAND2, NOR2, inverters, AOI21, OAI21, AO22, XOR2, buffers, one flop and a tie-low and a tie-high cell. Every input is tied to the group's own tie-low net and every output is left open. The groups go in at the end of the shift-mode clock tree stage (flow/scripts/spares.tcl), once the chains are stitched, the tree is built and every repair before routing is done. Each group is placed FIXED and legalized with every other cell locked, so the chains, the tree and the placement made before it stay as release 1.1 built them. In run 032 the partitions' databases from the functional tree stage, just before the groups go in, were byte for byte release 1.1's, and only the routing past the groups and their tie nets differs. The groups stand on a grid of tiles of about 20 um, with one more group at the centre of the registers of each control unit, because a patch gate 20 um from its group costs about 35 ps with its wire, which the control paths that a change most often touches can afford (the plan, Spare cells and changes in metal).

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles (um)
     - Groups (grid and units)
     - Spare cells
     - Share of placed cells
     - Spare area
   * - ``rfe_slice``
     - 19.8 x 19.2
     - 31 (22 and 9)
     - 527
     - 1.6%
     - 52.4 um2
   * - ``rfe_expander``
     - 20.2 x 15.6
     - 19 (16 and 3)
     - 323
     - 1.8%
     - 32.1 um2
   * - ``rfe_top``
     - 19.9 x 19.2
     - 39 (36 and 3)
     - 663
     - 2.2%
     - 66.0 um2

The floorplan check on the routed layouts of run 032 found every standard cell within 20 um of a whole group at each level, at the top in the spine outside the keep-out's column and the FIFO SRAMs' pin channels.

The spares showed that the top's ``clk_core`` tree could move by tens of ps on a small change of its input. Three FIFO write port gates had landed on one tree net whose buffer had no larger sibling to copy, and the 105 registers behind that net came well after the rest. Each ``clk_core`` SRAM port gate at the top now hangs on a copy of its net's tree buffer, fed from the same net and placed beside it (commit 0c6a2ff). The ``clk_score`` read gates stay on the tree nets, because their SRAM read clock pins set the ``clk_score`` insertion of the top's timing views, and a copy brought them about 15 ps earlier (run 032).

Two checks were added. The testbench's gate checks (``make bank-checks``) see each of the 47 clock gates outside the banks give no edge in an idle cycle and an edge in every used one. These are the top's register gates and the table and FIFO SRAM port gates. The power check now takes each partition's figure from the same build as the top's.

The padding change is a patch of one RTL line in the expander's decode stage (eco/padding.patch), together with its model, testbench and cases. eco/find_cone.py compared the base and the patched syntheses and found that only the next state of ``u_decode.item_valid`` differs. The patch drives one input of that register's logic (A2 of an AO32) from an inverter and a NAND2 of spare group 12, a grid group 9.8 um from the patch's pins. The six touched nets were routed again on M2 to M4 in a session that held every other net as it was (flow/scripts/route_held.tcl), and the router reported 0 violations (run 033). No cell was added, removed, resized or moved, and no repair was needed.

The six nets now use M1 to M4 and V1 to V3. Every cell, fill included, keeps its master and place, and M5, M6, V4 and V5 are unchanged, as the padding expander's [frozen] table found (10 of 10 items with 0 changes, run 033). The expander routes its signals on M2 to M6 only, so it has nothing above M6. The tops of the padding sets are the base and ECO tops' routed layouts as they stand, merged with the padding expander's GDS. The padding change therefore needs new masks for M1 to M4 and V1 to V3, which differ from the base sets' only over the expander's area.

.. list-table::
   :header-rows: 1

   * - Padding change, run 033
     - Result
   * - sign-off's frozen and equivalence checks on the padding expander
     - [frozen] 10 of 10 items (base layers, ports, pins, pin order, outline, clock tree, M5, M6, V4 and V5) and equiv 6 of 6 passed, with 0 cells added, removed, resized or moved and 6 nets routed again
   * - equivalence of the routed netlist with the patched RTL (``make equiv-final-padding``)
     - EQUIVALENT
   * - flow, setup at SS and hold at FF through the patch
     - +346.5 ps and +68.6 ps
   * - flow, worst setup at SS and hold at FF of the level
     - +5.3 ps and +10.0 ps, equal to the base expander's
   * - sign-off's timing group, expander
     - setup +7.2 ps, hold +6.9 ps, equal to the base expander's
   * - sign-off's timing group, base top and ECO top with the padding expander
     - setup +54.5 ps and +32.2 ps, hold +13.4 ps in both
   * - flat timing of both padding sets
     - 0 misses in both modes at both corners

On the patched RTL the padding testbench passed all 12 of its runs, and on the base RTL its padding test failed at once. These function checks ran apart from run 033 (commit c096d4e).

Drop-in comparison
~~~~~~~~~~~~~~~~~~

The base and ECO sets of run 032's build were compared with release 1.1's hand-off (release run 031) and with release 1.0's (run 025), with the same 20 ps tolerance as before. Both revisions found 0 misses against each release, so every abstract and constraint file is equal to theirs. The padding sets found 0 misses against the base and ECO sets of the same build (``make padding-dropin``, runs 032 and 033), so the padding expander's abstract is the base expander's and the sets' timing views agree within the tolerance.

.. list-table::
   :header-rows: 1

   * - Top's slow view, fall / rise (ps)
     - Release 1.0 (run 025)
     - Release 1.1 (run 031)
     - Release 1.2 (run 032)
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

Against release 1.1 the common shift of the top's functional ports is +1.9 ps for ``clk_core`` and +2.6 ps for ``clk_score`` at SS.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Setup at SS / hold at FF (ps)
     - Release 1.1 (run 031)
     - Release 1.2 (run 032)
   * - ``rfe_slice``, flow
     - +9.1 / +11.9
     - +7.4 / +12.1
   * - ``rfe_expander``, flow
     - +5.5 / +9.4
     - +5.3 / +10.0
   * - ``rfe_top``, flow
     - +85.6 / +13.0
     - +44.8 / +13.6
   * - ``rfe_expander``, sign-off's timing group
     - +6.1 / +7.8
     - +7.2 / +6.9

The expander's worst paths are release 1.1's, from ``rst_core_n`` to ``reset_n`` for setup and from ``hit_data[45]`` to its pin register for hold. Their cells and tree are unchanged, so only their wiring, laid out again around the groups, can have moved them. Record run 034 gave, at SS and FF: slice setup +7.9 ps and hold +11.8 ps, expander +7.2 and +6.9 ps, top +71.3 and +13.4 ps (shift mode +151.8 ps), ECO top +35.7 and +13.4 ps, padding expander +7.2 and +6.9 ps. The block draws 196.2 mW on the workload (slice 36.77 mW, expander 18.73 mW; goal 230 mW, release 1.1 196.6 mW), and the ECO revision 196.3 mW. The ECO revision added and moved no cell, resized 73 and rerouted 267 nets.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` now rebuilds the padding change and both tops with it, and runs the whole sign-off on seven configurations: ``rfe_slice``, ``rfe_expander``, ``rfe_top`` and ``rfe_top_eco`` as in release 1.1, and ``rfe_expander_padding``, ``rfe_top_padding`` and ``rfe_top_eco_padding``. The padding expander's [frozen] table holds its base layers, ports, pins, pin order, outline, clock tree and the layers M5, M6, V4 and V5 to the base expander's routed layout. Each padding top's [frozen] table holds every item and every layer to the base or ECO top's routed layout. CI also runs the function checks of the padding expander and of the top with it, sign-off's timing group on the three padding configurations, the equivalence proof of the padding expander, and flat timing, scan shift and the drop-in comparison of the padding sets.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's ``clk_score`` max tree path is 16.6 ps earlier than release 1.0's (154.4 against 171.0 ps, run 032), against the 20 ps tolerance. It is still the figure with the least room.
- The expander has the slimmest sign-off margins of the block, setup +7.2 ps and hold +6.9 ps in sign-off's timing group (run 032).
- Flat timing across the levels has +7.4 ps of setup at SS, inside slice 0's bank 7, against +11.8 ps in release 1.1, and the hit input's ECO budget has +46.4 ps against +54.8 ps (release run 035). The top was placed again against the partitions' new views, and the slice lost 1.3 ps of its own setup.
- As in release 1.1, a chip-level simulation of the RTL needs a model of the ``hit_ready`` register's cell (DFFASRHQNx1) whose clear acts at its level.
- Top mutant 94 and expander mutant 4 are caught by the gate checks, but they still survive sign-off's own mutant check, whose testbench cannot reach inside the design.
- With a second draw of mutants (seed 2), the padding expander's mutant 16, bit 0 of the credit counter of lane 3 to slice 0 stuck at 1, survived the patched testbench, because no spine lane queue ever fills on its runs. After the release, commit 2fbdcf6 added a credit check to ``make bank-checks`` that holds each queue until it fills, and it catches mutant 16 on a copy (and the gate checks catch mutant 99 of that draw). The mutant still survives sign-off's own mutant check, and release 1.2's commit does not hold the credit check.
- The padding tests (``test=padding`` and ``test=padding_reset``) run inside the config and reset runs, because sign-off holds a design to 12 testbench runs. ``make -f eco/padding_bench.mk padding-bench`` runs them alone.
- At the top, cells in the narrow channels and in the places kept clear of spares lie up to 107 um from a group, and the floorplan check does not hold them to 20 um (run 032).
- A change that connects a spare flop adds a clock sink, so the flop must be listed under its [frozen] table's except with the reason.
- Sign-off's frozen check stops with "frozen.start is the final layout itself" on ``rfe_top_padding`` and ``rfe_top_eco_padding``, whose DEFs are their tops' routed DEFs unchanged, so it cannot show their 0 changes. Both items stand in signoff/pending with a 'tool:' reason, and ``make padding-top-unchanged`` compares each DEF with its top's byte for byte in their place (record run 034). The sign-off command's version 1.6d refuses it too. Under the release bars the open item fails, so both padding tops are not signed off (release run 035).
- The top's worst static IR drop rose from 0.51% to 0.72% of the supply (limit 1.0% for the top), at spine cells beside the keep-out, where M1 to M5 are blocked (record run 034).

Not checked, or estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

As in the earlier releases, DRC runs only on the windows that the sign-off command draws. ASAP7 ships no LVS deck, so LVS traces the metal to the cells' pins. Every figure that involves the SRAMs rests on their typical-only timing views and stated powers and is an estimate. The scan simulation shifts through every chain with zero delay, and capture was not simulated. CI was not run beside the release run. Before it, CI passed 45 of 45 steps on a fresh clone of commit e5ff1b3, whose design and flow are the release's (run 035).

Release 1.1
-----------

Release 1.1 is a drop-in replacement for release 1.0 that draws less power: the same die, pins, pin order, clocks, power grid, partition outlines and constraint files, and port timing within the drop-in comparison's tolerance, with every level of both revisions signed off again. It is commit fe7c570, signed off by release run 031 (runs/031-release-1.1.rst): one ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of that commit with an empty build folder, which gave SIGNOFF PASS at every level of both revisions in 99 minutes, with every recorded figure equal to record run 030's (commit 7905b86, the same design, flow and configurations) and every check of the project's own passing. Its drop-in comparison against release 1.0 finds 0 misses in both revisions, and signoff/pending is empty.

Commit 4045221 was named release 1.1 first (release run 029). Its drop-in comparison found 29 misses in each revision, which stood in signoff/pending: a gate that held ``hit_ready`` low by the core reset's level gave the expander's and the top's timing views a combinational arc from the reset to ``hit_ready``, and three constraint lines came with it. Commit fe7c570 replaces it, and a chip team that took 4045221 should take fe7c570 in its place. "Commit 4045221" below says what differs.

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 1.0 drew 297.9 mW on the workload at the typical corner, and 176 mW of it went into SRAM clock pins, which the SRAM views charge at every edge whether or not the port is enabled (run 025). Release 1.1 gives every SRAM port a clock gate of its own, opened only in a cycle that accesses that port: the bank SRAMs' read and write ports, the FIFO SRAMs' write and read ports, and the table SRAMs. The gates take the place of the clock buffers that release 1.0 hung two levels above the register leaves, so the SRAMs keep their early edge. The top also gates its lane queues' storage (on the workload every increment flows through an empty queue, so the storage never loads), its status buffer entries and the FIFO's write data. The proximity tracker's redundant ``last_valid`` and the slice lane queues' unreachable fifth-entry logic are gone. Gates on the expander's registers and on the output stage's prefetch entries were built and taken out again, because they moved the expander's and ``clk_score``'s trees and with them the port timing (run 026).

The layout flow gained three changes in run 028. The top's ``clk_score`` tree is built with 25 sinks a leaf, as release 1.0's tree had unasked, and the tree buffers that drive the top's SRAM port gates take the largest cell among their siblings, so that ``clk_score``'s insertion and the feature arcs stay where release 1.0 had them. A stage on the routed database swaps RVT buffers on paths short of setup at SS for their LVT twins, which closed the expander's reset path.

``hit_ready``'s register is written as the kit's cell that synthesis chose for it in release 1.0, DFFASRHQNx1 in LVT (rtl/common/rfe_reset_flop.sv), because the top's gate-level simulation found ``hit_ready`` high at the first reset from one random start while the register was written as RTL that clears only on the reset's falling edge (run 028). The cell's models act at the clear's level, and the top's gate-level simulation passes from every start (24 of 24, run 030).

The outline and every pin are now fixed settings of the flow, equal to release 1.0's, so that an RTL change cannot move them.

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0 (run 025)
     - Release 1.1 (release run 031)
   * - ``rfe_slice`` (``u_slice0``'s run)
     - 56.42 mW
     - 36.79 mW
   * - ``rfe_expander``
     - 20.81 mW
     - 18.72 mW
   * - ``rfe_top``'s own cells
     - 51.44 mW
     - 30.72 mW
   * - block (goal at most 230 mW)
     - 297.9 mW
     - 196.6 mW (ECO revision 196.63 mW)

By group, the SRAM clock pins fell from 176.1 to 84.0 mW, the flops from 51.4 to 43.4 mW and the clock tree buffers from 22.0 to 20.4 mW (run 031 gives every group by level). The SRAM power that the specification states (38.0 mW) and the SRAM leakage (4.9 mW) are unchanged.

The block figure is the top's own cells, the expander's run and four times the slice's run. The slice's run measures ``u_slice0``, the busiest slice on the workload (lanes 2 and 5 always land in it), so the figure counts the busiest slice four times and is above what the block draws. The SRAM views charge their clock pins at every edge, so the SRAM share of the saving is what this model gives. On silicon the saving depends on the real macros' power when deselected.

Drop-in comparison
~~~~~~~~~~~~~~~~~~

``make dropin`` compares both revisions' hand-off with release 1.0 built from commit 1cae452 (run 025). For the top, which the chip places, the comparison holds each clock's insertion delay and the common shift of its functional ports' timing arcs to 20 ps, read at the specification's port conditions. On release run 031's build it found 0 misses in both revisions. Every level's abstract (size, pin names, directions, layers and shapes) is equal, and every constraint file is byte for byte release 1.0's. At the top at SS ``clk_core``'s tree paths move by -1.0 to +9.8 ps and ``clk_score``'s by -18.3 to -8.8 ps, and the functional ports' common shift is +10.4 ps for ``clk_core`` and -10.7 ps for ``clk_score`` (ECO revision -7.2 ps). ``clk_score`` is built with 25 sinks a leaf, as release 1.0's tree had unasked, since the builder otherwise gave it a fourth level (run 028).

Hand-off
~~~~~~~~

Two clean builds of this design, record run 030's (commit 7905b86) and release run 031's (commit fe7c570), gave the same checksum lists for both revisions, 31 files each. Both lists are kept in doc/checksums/ (``release-1.1-base.SHA256SUMS`` and ``release-1.1-eco.SHA256SUMS``), for ``sha256sum -c`` in build/handoff/base and build/handoff/eco. The ECO revision added, removed and moved 0 cells and resized 82 port buffers to their SLVT twins; its [frozen] table found 0 changes.

Commit 4045221
~~~~~~~~~~~~~~

Commit 4045221 signed off every level of both revisions (release run 029) at the same power within 0.1 mW, but its expander held ``hit_ready`` low by the reset's level beside its register (``hit_ready = ready_q & (reset_async_n | test_mode)``). So its expander's and top's timing views had a combinational arc from the asynchronous core reset to ``hit_ready`` (at the top from ``rst_core_n``, about 150 to 170 ps at SS), which release 1.0's views, modelling no path through a register's clear, did not have. Its constraints had three more lines: the expander's functional constraints bounded that path by one period, the top's shift constraints took ``rst_core_n`` to ``hit_ready`` out of scan shift, and the top's crossing constraints took the reset synchronizer's release to ``hit_ready`` as a false path. Its checksum lists are kept as doc/checksums/4045221-base.SHA256SUMS and 4045221-eco.SHA256SUMS. Release 1.1 at fe7c570 has none of these differences.

Known weaknesses
~~~~~~~~~~~~~~~~

- Nothing checks that the top's register gates and the table and FIFO port gates stop. Mutants that hold the FIFO write data gate or table 0's port gate open survive (top 94, expander 4), and they cost only power. The bank checks cover the bank gates and the bank SRAM port clocks.
- The guard that keeps a slice lane queue's last entry from taking a fifth makes an equivalent mutant (top 6), which no test can catch.
- The spine's lane queues never store an entry on the workload, so their storage gate saves power only because every increment flows through. A workload with bank conflicts stores entries and draws more.
- flow/checks/power_groups.py counts a partition at the figure of the report it finds in the folder beside the top's, whatever run left it there.
- The top's ``clk_score`` max tree path is set by the FIFO SRAMs' read clocks and follows the placement of their port gates' leaves. It is 14.2 to 18.3 ps earlier than release 1.0's (runs 030 and 031), against the 20 ps tolerance; on one layout of run 028 it was 21.6 to 26.2 ps earlier.
- The expander has the smallest margins of the release's levels: setup +6.1 ps at SS, on a path inside the expander, and hold +7.8 ps at FF.
- A chip-level simulation of the RTL needs a model of the ``hit_ready`` register's cell whose clear acts at its level, as the kit's model and sign-off's model from the Liberty do. With a model that clears only on an edge, ``hit_ready`` can keep its power-up value up to the first clock edge when the core reset is asserted from power-up.

Not checked, or estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

The items of release 1.0 below stand. In addition, the SRAM power saving rests on the views' clock pin power, the power figures on the workload's activity, and the block figure on four copies of ``u_slice0``. CI was not run beside the release run; after it, CI passed 32 of 32 steps on a fresh clone of commit d5f0486, which adds only the run record and documents to fe7c570 (run 031).

Release 1.0
-----------


Release 1.0 was the first hand-off of Hopkinsia-RFE to chip integration. It is commit 1cae452, signed off by release run 024 (runs/024-release-1.0.rst): one ``make signoff SIGNOFF_OPTIONS=--release``, the sign-off command with its release bars, from a fresh clone of that commit with an empty build folder. Every level of both revisions gave SIGNOFF PASS, with the outline goals in force and every recorded sign-off figure equal to run 022's, and every check of the project's own passed. The commits after it up to 2f93a2e changed only the run records and the documents.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Levels
     - Feature stream
   * - base
     - ``rfe_slice``, ``rfe_expander``, ``rfe_top``
     - east edge, 40% of ``clk_score`` outside the block
   * - ECO
     - the base's ``rfe_slice`` and ``rfe_expander``, ``rfe_top`` after the interface ECO (signed off as ``rfe_top_eco``)
     - east half of the north edge, 50% outside, with the hit stream at 52% in and 50% at ``hit_ready``

For each revision ``make handoff`` collects every level's merged GDS, routed netlist, SPEF, abstract LEF, Liberty views at the slow, fast and typical corners, and the SDC of both modes, with one checksum list. Two clean builds of commit 1cae452, the release run's and a CI run's, gave the same checksum lists for both revisions (run 024). Both lists are kept in doc/checksums/ (``release-1.0-base.SHA256SUMS`` and ``release-1.0-eco.SHA256SUMS``), so that a rebuild can be compared with them by ``sha256sum -c`` in build/handoff/base and build/handoff/eco. The integration notes list the files, the make target that rebuilds each, and the ECO's change list.

Release 1.0's RTL was frozen at commit 5d00ec6. The ECO revision is a script on the routed base top and adds, moves or removes no cell.

Known weaknesses
~~~~~~~~~~~~~~~~

These were found and left as they are, because the RTL is frozen and none of them changes what is seen at the ports.

- The proximity tracker's ``last_valid`` array is redundant. From any start its masked read equals the inverse of the first-hit flag.
- The lane queues in the spine and in each slice hold logic for a fifth entry that four credits never allow, so that logic can never act.
- Sign-off's testbench may not reach inside the design, and its mutants check flattens the level, so the mutants that hold a bank's clock gate open, read a bank SRAM in every cycle or report a drain early survive there. The project's own bank checks (``make bank-checks``) cover the drain rule, the gating and the SRAM reads on the RTL, and catch those mutants when they are applied to a copy.

Not checked, or estimates
~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC runs on the windows that the sign-off command draws (150 of 748 at the top), not on the whole die.
- ASAP7 ships no LVS deck, so LVS traces the metal to the cells' pins.
- The SRAMs have typical-only timing views with a 10% derate and stated powers, so every figure that involves them is an estimate.
- The scan simulation shifts through every chain with zero delay. Capture was not simulated, and the ECO revision's chains were not simulated on their own, since its netlist as the scan simulation reads it is the base's.

Open items
~~~~~~~~~~

At release 1.0 nothing was open against the specification or its locked limits: every level of both revisions signed off, and signoff/pending was empty. The items under "Not checked, or estimates" stood as they are written there.
