Hopkinsia-RFE design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was found later by reading the plan and the requirements. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. A run named "test=NAME" is one of the top-level testbench's runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table row that sends every hit to one lane and one slice meets a credit loop of five or six registers, so four credits carry at most 0.8 increments per cycle.
     - high
     - The loop is cut to four registers: flow-through queue, credit returned as the entry leaves, arriving credit added in the issue check. The registers are listed in the plan.
     - test=lane_stream (one lane to one slice with no bubble)
   * - R2
     - Two lanes of a row hit one bank, its conflict queue fills, and the drain is reported while queued increments of the slot remain, so they land after the clear.
     - high
     - The marker enters every bank's conflict queue behind its entries, and the slot is drained only when each bank's marker has left W.
     - Murphi bank and message models; test=collide (last hits on one bank); the protocol run's case with a full conflict queue at the close
   * - R3
     - A registered ``feat_ready`` halves the feature stream and the block settles near 0.61 hits per cycle.
     - high
     - ``feat_ready`` drives the load enable of the output flops directly, the one exception to the pin-register rule.
     - test=workload with ``feat_ready`` high; test=random with random ``feat_ready``
   * - R4
     - The distance to the nearest hit of another term can depend on hits that arrive after the 16-cycle write bound, "none" shared bucket 15 with large distances, and hit order was unstated.
     - high
     - The distance is taken against preceding hits only, hits arrive in nondecreasing position order, an out-of-order hit gives the absolute difference, buckets 0 to 14 saturate and 15 means no other term yet.
     - test=directed (first hit, out of order, large distance)
   * - R5
     - A table that gives each lane its own 128-bin region sends every lane to one bank and holds a third of a hit per cycle.
     - medium
     - The bank is bin[6:4] XOR bin[9:7], and the readout uses the same mapping.
     - test=workload (stated table); test=directed (lane-region layout)
   * - R6
     - A reset asserted while ``hit_valid`` and ``hit_ready`` are high lets two hits through before ``hit_ready`` falls, and ``feat_valid`` stays up an edge after ``rst_score_n`` falls.
     - medium
     - The two pin flops have an asynchronous clear from the asynchronously asserted synchronizer output, and stay off the scan chains.
     - test=reset_core, test=reset_score (reset in every phase of a transfer)
   * - R7
     - A reset of one domain alone breaks the FIFO mid-record: the cleared write pointer changes four Gray bits at once, and a score reset at beat 30 frames the rest with the next histogram.
     - medium
     - The read side sees only whole records, a core reset drops only the unwritten record, and a score reset discards whole committed records while the write side waits.
     - test=reset_core, test=reset_score, test=reset_both
   * - R8
     - A bank clock gate whose enable comes from state that reset must clear holds X from an unknown start, so the bank never leaves reset cleanly.
     - medium
     - The synchronous reset is ORed into every bank gate's enable.
     - four-state simulation (``make xcheck``); gate-level runs from random starts in sign-off
   * - R9
     - The expander's issue decision (table read, decode, bin add, credit select, AND over eight lanes, stall fan-out) needs about 805 ps against 740.7 ps.
     - high
     - Record decode with the bin add and the credit check with the issue are separate stages, with a two-entry skid so that the stall is registered. Latency becomes 14 cycles.
     - expander sign-off timing on the routed partition, setup +12.8 ps at SS in the release run (run 017); test=lane_stream
   * - R10
     - ``clk_core`` and ``rst_core_n`` on the west edge must go round the expander through 260 um of edge channels.
     - medium
     - Both pins are on the south edge at the mouth of the channel between the expander and slice 2.
     - the floorplan check of pin sides; flat timing across the hierarchy, in which the ``clk_core`` arrivals of all 35,007 flops of every level spread over 78.2 ps at SS against 120 ps (run 017)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The committed beat pointer jumps by 64 at a histogram's commit, which changes two Gray bits, so the read side can sample a value it never held and send stale beats.
     - high
     - Only the descriptor write pointer crosses, stepping by one per record, and each descriptor holds its record's end address.
     - test=reset_score (score reset ending at a commit); FIFO assertions on one-bit Gray steps
   * - S2
     - An asynchronously asserted reset reaches a commit's registers at different times, so a descriptor can be pushed without the pointer that frames it.
     - high
     - All synchronous resets come from synchronizers that clock both assertion and release. Only the two pin flops use the asynchronous output.
     - test=reset_core (core reset at the last beat's commit)
   * - S3
     - A 17th document opened while 16 are open stalls the stream behind a word that can only be freed by later hits of the open documents.
     - medium
     - The interface limits the sender to 16 open documents, counting the new one. The testbench asserts the rule on its own stimulus.
     - test=slots (16 interleaved documents)
   * - S4
     - The readout section took beat k from bank k[2:0] without the XOR, which permutes beats 8 to 63.
     - high
     - The readout uses bank k[2:0] XOR k[5:3], the same mapping table as the increments.
     - test=bins (a distinct count in every bin)

Review of the landed design
---------------------------

After both revisions were signed off, the landed repository was read against the locked outline and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ECO revision's configuration added port entries for the ECO budgets after the locked limits, but sign-off binds each port to the first entry that names it. A revision SDC with the base's 296.3 ps at the hit inputs passed sign-off's sdc check.
     - medium
     - The unreachable entries were removed. The revision's SDC, which the slack check times, and flat timing's eco-budget measurement, which sets the budgets from the clock periods itself, hold the ECO budgets. The plan and the configuration say so.
     - run 021 (sdc check with the base hit budget); ``make eco-flat`` and the fault ``eco_budget_slow_hit_ready``; run 022
   * - C2
     - Slice mutant 0 reports a slot drained up to seven cycles before a bank's conflict queue is empty, and no run sees it because the readout comes 14 cycles later. Five mutants hold a bank clock gate open or read an SRAM in every cycle, and nothing checks that the gates gate.
     - medium
     - Sign-off's testbench may not reach inside the design and its mutants check flattens the level, so the checks could not go there. ``make bank-checks`` binds a drain, gate stop and SRAM read check into all 32 banks and plays every testbench run, with a new protocol case that closes every slot behind one bank. The survivors stay listed, with the check that catches each when applied to a copy.
     - ``make bank-checks`` in CI; faults ``bank_drain_early``, ``bank_gate_held_open``, ``bank_read_always`` in the slice's sign-off, run 022
   * - C3
     - CI ran its sixteen steps one after another and took 57 minutes against the 30 minutes that it aims at.
     - low
     - Independent steps run side by side, five at a time, each with its own log and verdict.
     - run 023 (15.4 minutes from a fresh clone)
   * - C4
     - The README's picture showed neither the keep-out nor the FIFO SRAMs, so the block's main routing risk could not be seen.
     - low
     - The pictures outline the partitions and highlight the keep-out with its two channels, the FIFO SRAMs and, in the ECO revision's picture, the feature nets.
     - ``make readme-image``, ``make eco-image``
   * - C5
     - The flow's correlation with sign-off was never measured. The flow reads hold up to 6 ps better than sign-off against 5.4 to 7.9 ps of margin, and its hold margin of 0.010 was read in ps, so it was 0.01 ps.
     - medium
     - The hold margin is 10 ps at every level, with the reason in the settings. Hold now signs off at +9.7 to +13.6 ps.
     - run 021 (comparison table, before and after); run 022

Release 1.1 review
------------------

The release 1.1 plan, which gates each SRAM port's clock on its own access and gates idle registers at release 1.0's outline, pins and speed, was read against the requirements and the implemented design, and the landed release 1.0 was read against what its notes claim.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A clock gate is added, the clean build derives the slice, expander and die sizes again from the synthesized area, and the partition pins and the ECO's pin slots follow, while the die-area goals have under 1 um2 of room and the chip floorplan holds release 1.0's outline.
     - high
     - Release 1.0's sizes are fixed settings (flow/outline.tcl) and every pin is placed from a pin file written from release 1.0's routed DEF. The floorplan check still holds utilization to 62% and 64% within half a point against the fixed outline.
     - run 026 (floorplans of the new RTL with release 1.0's DIEAREA, pins and macro places); the drop-in comparison of runs 026 and 027
   * - P2
     - With a gate between the bank clock and an SRAM clock pin, the clock-tree script finds no register on the pin's old net and stops, or, mended by walking upstream, hangs the pin back on the bank's tree and bypasses the gate.
     - high
     - The tree stage takes each port gate off its net, finds the registers through it, and hangs the gate where the SRAM's clock buffer hung. ``make sram-clocks`` checks on every routed level that each SRAM clock pin is the only load of its own gate.
     - ``make sram-clocks`` and the fault ``sram_read_clock_on_tree`` (slice); runs 026 and 027
   * - P3
     - A gate at the leaf clocks the SRAM as late as the leaf net did in the first slice tree (merge loop -31.7 ps, 4,229 hold buffers, 100 to 128 ps of clock slew at the SRAM pins).
     - high
     - The gates sit two levels above the leaves, as ICGx8DC (ICGx1 gave 290 to 296 ps of slew at SS). Merge loop slack, SRAM input hold and clock pin slew are printed by every stage from the tree on.
     - run 026 (merge loop +16.9 ps routed, SRAM hold +17.3 ps at global route, 36 ps of slew, 2,666 hold buffers against release 1.0's 3,213)
   * - P4
     - The top's figure adds four times ``u_slice0``'s run, and ``u_slice0`` takes about 2.4 of the workload's six increments a hit, so a saving that follows accesses is smaller than a uniform estimate, and a goal set from one would not be reachable.
     - medium
     - The goal of 230 mW was set from ``u_slice0``'s own access rates, and the plan and the release notes say how the block figure is made.
     - runs 026 and 027 (power by level and group, flow/checks/power_groups.py)
   * - P5
     - Register gates move the mean clock arrival and the top's tree is rebalanced, while the SDC, written against the layout's own mean arrival, stays byte for byte the same, so an SDC comparison cannot see moved port timing.
     - medium
     - The drop-in comparison (``make dropin``) also reads the Liberty views at the specification's port conditions and holds the top's clock tree paths, and the common shift of its functional ports' arcs for each clock, to 20 ps of release 1.0's.
     - runs 026 to 028 (both revisions against release 1.0 built from its commit in run 025); run 028 left the top's ``clk_score`` max tree path 21.6 to 26.2 ps earlier than release 1.0's, listed in signoff/pending then; release run 031 (0 misses in both revisions on its own build, that path 18.3 ps earlier, listed as a weakness)
   * - P6
     - The release 1.0 notes said that the release is tagged ``release-1.0``, but the landed repository holds no tag.
     - low
     - Each release is named by its commit in the release notes and the README, and the tag is no longer claimed.
     - doc/release.rst
   * - P7
     - Release 1.0's hand-off checksums were compared in run 024 but committed nowhere, so a chip team that rebuilds the block has nothing to compare with.
     - medium
     - Each release's two checksum lists are kept in doc/checksums/, copied from ``make handoff``'s output of a clean build of the release commit.
     - run 025 (release 1.0's lists, whose own digests begin 6220832b1eebc013 and 1912adf59b73366f); release run 031 (release 1.1's lists, b02128457d4e7559 and 84c30dd25bbb6f41, equal to record run 030's)
   * - P8
     - New gates could shut a register through reset, the expander's +1.4 ps could be read as the table path when it is the ``rst_core_n`` to ``reset_n`` path, and the bank faults planted by exact text could stop applying after the RTL changes.
     - low
     - Every new gate has the synchronous reset in its enable, the expander's table-to-record path is printed by the stage logs, and the bank faults were applied to the new RTL and caught.
     - ``make xcheck``; run 026; the faults check of run 027
   * - P9
     - Setup repair pads hold with buffers of any threshold voltage before the flow's LVT-only hold repair runs, and an RVT buffer costs about 2.2 times its fast-corner delay at SS. On the expander's registered reset, whose leaf clock is 25 ps before the mean arrival, the padding left sign-off setup at -1.3 ps, and a setup margin in the flow could not remove it (-1.6 ps).
     - medium
     - A stage on the routed database (flow/scripts/vt_swap.tcl) swaps RVT buffers on paths under 5 ps of setup slack at SS for their LVT twins, with the same outline and pins, and takes back a swap that would take the worst hold under 6 ps at FF. Its list is reports/vt_swap.txt in each level's layout folder.
     - run 028 (one swap, expander setup +5.9 ps and hold +10.0 ps in sign-off's timing group)
   * - P10
     - The top's ``clk_score`` registers spread wider after the FIFO read side moved west, the tree builder made leaves of half release 1.0's size and a fourth level, and the port gates' clock pins slowed the two tree buffers they hang on by 20 and 26 ps. The drop-in comparison showed insertion and feature arcs 20 to 25 ps later than release 1.0's.
     - medium
     - ``clk_score`` is built again with 25 sinks a leaf, and a tree buffer that drives a port gate takes the largest cell of its siblings (flow/top/settings.tcl, cts.tcl).
     - run 028 (min tree path -1.9 to -3.1 ps, ports' common shift +0.1 and +1.8 ps); the max tree path, set by the FIFO SRAM read clocks, was 21.6 to 26.2 ps earlier there and listed in signoff/pending then; release run 031 (``clk_score`` tree paths -18.3 to -8.8 ps, within the 20 ps tolerance, listed as a weakness)
   * - P11
     - The top's gate-level simulation reads the partitions' RTL, whose ``hit_ready`` register clears on the falling edge of its asynchronous reset. From the random start seed3 the top's reset synchronizer powered up asserting that reset while the register held 1, so no edge came, and the bench's first reset found ``hit_ready`` still high (``hit_ready did not fall with rst_core_n``) in all 12 runs. A chip-level RTL simulation from a random start can meet the same state.
     - medium
     - The expander holds ``hit_ready`` low by the reset's level as well, beside its register (``hit_ready = ready_q & (reset_async_n | test_mode)`` in rtl/expander/rfe_expander_input.sv; the test mode term keeps scan shift free of a path from the reset pin). The expander's functional constraints bound the new path from ``rst_core_async_n`` to ``hit_ready`` by one period, as the top bounds every path from ``rst_core_n``, and the top's timing views gain a combinational arc from ``rst_core_n`` to ``hit_ready``. The drop-in comparison lists both. A first version at the top put the gate 8 inverters away from the port and missed the ECO revision's ``hit_ready`` budget by 3.7 ps. P12 replaces this fix.
     - run 028 (gate-level simulation of the top from seed3 before and after the change)
   * - P12
     - The reset gate of P11 on ``hit_ready`` added a combinational arc from the asynchronous core reset to ``hit_ready`` to the expander's and the top's timing views, and three constraint lines, so the drop-in comparison against release 1.0 found 29 misses in each revision. Release 1.0's register had the same clear, but the views model no path through a register's asynchronous clear.
     - medium
     - The gate is gone and the three constraint lines with it. ``hit_ready`` is again one register with an asynchronous clear, now written as the kit's cell that synthesis chose for it in release 1.0 (``rfe_reset_flop`` in rtl/common, DFFASRHQNx1 in LVT), whose models act at the clear's level, also when the reset is asserted from power-up. The layout and the views keep release 1.0's structure at that port.
     - run 030 (the top's gate-level simulation 24 of 24 with seed3 on the working tree, the drop-in comparison with 0 misses in each revision, and the record run's SIGNOFF PASS at every level); release run 031 of commit fe7c570 (SIGNOFF PASS at every level of both revisions, gate-level simulation 24 of 24, drop-in comparison 0 misses on its own build)

Release 1.2 review
------------------

The release 1.2 plan, which puts spare cells into every level as a drop-in for release 1.1 and proves them with the padding change made in metal on the routed expander, was read against the requirements, the implemented design and the sign-off command's notes on ECOs. The landed release 1.1 was read again for checks that it lacks.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Every spare is dont_touch and goes in after global placement. The tree builder stops at a dont_touch flop, and the scan stitcher, which runs right after global placement, takes a spare scan flop with a tied clock and ends on a chain with no clock at its root. A flop connected later also adds a clock sink, which [frozen] clock_tree counts.
     - high
     - The groups go in after the chains are stitched and after the tree and its repairs (flow/scripts/spares.tcl at the end of cts_shift.tcl). The flop is a plain DFFHQNx1, not dont_touch and with D and clock tied, and a change that connects one must list it under except with its reason.
     - run 032 (the partitions' chains, tree and placement equal to release 1.1's up to the tree stage, the spares FIXED, every chain shifted through); the padding change connects no flop, and its [frozen] clock_tree item shows 0 changes (run 033 and release run 035)
   * - Q2
     - In the kit every drive strength has its own width and the same-footprint twins differ in their threshold implant, a base layer. A resize, a threshold swap or a repair command that adds a buffer fails base_layers. The padding gates make new short paths into ``item_valid``, where the expander has under 8 ps of hold.
     - high
     - No repair command runs in the change, nothing is resized or swapped, and timing would be repaired only with spare buffers or spare inverter pairs connected by the script. Hold is judged in the flow with its 10 ps margin.
     - run 033 (0 cells added, removed, resized or moved; through the patch setup +346.5 ps at SS and hold +68.6 ps at FF, so no repair was needed)
   * - Q3
     - The interface ECO's route reran the router on the whole database and moved neighbours and clock trunks whatever their wire type, so a [frozen] layers item would fail on M4 to M6, and the usual round removes and reinserts fill, which fails base_layers.
     - high
     - The touched nets are routed in a scratch session from the DEF with every other net held as special wiring, shape for shape (flow/scripts/route_held.tcl), and their wires are spliced into the patched DEF (flow/scripts/splice_routes.py). The patch may read and move only nets routed on M4 and below. Fill is never removed.
     - run 033 (6 nets routed with 0 violations, [frozen] 10 of 10 with M5, M6, V4 and V5 held); release run 035 (the same, SIGNOFF PASS at ``rfe_expander_padding`` with the release bars)
   * - Q4
     - Against release 1.0 the top's ``clk_score`` max tree path is already 18.3 ps early against 20 ps, and it follows the FIFO read gates' leaves, where the plan put its densest spares. A comparison against release 1.1 alone would let it drift to about 38 ps from the timing that the chip first closed on.
     - medium
     - The base layers are compared with release 1.1 and with release 1.0. Spares stay out of the FIFO SRAMs' pin channels and the top's narrow channels, and the ``clk_score`` figure is recorded in every run that moves the spine.
     - run 032 (``clk_score`` max tree path 153.8 ps against 171.0 in release 1.0 and 152.7 in release 1.1); release run 035 (154.4 ps after the port gates' own buffers, 0 misses in both revisions against releases 1.1 and 1.0)
   * - Q5
     - The plan put padding gates on whatever waits for a status credit. In the issue stage that is ``status_fire`` into the pop, count and advance logic, the path that the module registers because it is late, with +6.1 ps of setup at SS, from spares up to 15 um away.
     - medium
     - The word is dropped at decode, so it never reaches the issue stage: with the header term the item valid's side input becomes ``expect_data | !kind[0]``, and the late ``take`` input is not touched. The status record's error bit reads 0 because no kind-3 item reaches the builder.
     - run 033 (the patch changes only the side input of ``u_decode.item_valid``'s AO32; the issue and status logic are untouched)
   * - Q6
     - Release 1.1's new gate groups had no check of their own: the top's register gates and the table and FIFO SRAM port gates. The mutants that hold the FIFO write data gate open (top 94) and table 0's port gate open (expander 4) survived.
     - medium
     - The gate checks (tb/rfe_gate_checks.sv, run by ``make bank-checks``) see each of the 47 gates outside the banks give no edge in an idle cycle and one in every used cycle, and a census fails a gate with no check.
     - the sign-off faults ``fifo_beat_gate_held_open`` and ``table_gate_test_enable_held``, which fail every bench run (faults passed at both levels in release run 035); both mutants still survive sign-off's own mutant check, whose bench cannot reach inside the design (tests/cases/README.rst, Mutants)
   * - Q7
     - flow/checks/power_groups.py counted a partition at the figure of whatever report lay beside the top's, which may be of another build.
     - low
     - The check takes each partition's report of the same build and fails with ``MISS power-groups/build`` where the report's inputs differ from the top's.
     - ``make power-groups-cases`` (the case ``slice_other_build.json`` must fail)
