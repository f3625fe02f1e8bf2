Hopkinsia-RFE integration notes
===============================

Hopkinsia-RFE sits between the posting decompressor, which drives the hit stream, and the tree scorer, which takes the feature stream. The accelerator places sixteen copies, one per ranking pipe. This page is for the chip team that places the block, closes timing around it and rebuilds it. The ports and their behaviour are in the interface document, and the floorplan and clocking in the plan.

Two revisions are delivered, because the chip's revised floorplan waits for the package team's approval of the new bump map. The base revision has the feature stream on the east edge. The ECO revision moves it to the east half of the north edge and tightens the stream budgets. Both have the same outline, partitions, supply straps and every other pin.

From release 1.2 each revision also comes with the padding expander, for the revised posting decompressor, which fills the unused places of its bursts with words of kind 3 (the interface document, Padding revisions). The padding change is made in metal only, inside the expander, so a padding set has the same abstracts, pins and constraints as the set it is made from. Release 1.2 is commit 049a222 (release run 035).

Outline and pins
----------------

The block is 339.0 x 211.7 um (the DEF's DIEAREA is 339.012 x 211.680 um). It routes on M1 to M7 and uses only M7 over its partitions, so the chip may route over it on M8 and above. Its supply pins are its M7 straps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Base revision
     - ECO revision
   * - ``hit_valid``, ``hit_data``, ``hit_ready``
     - west edge
     - west edge
   * - ``feat_valid``, ``feat_data``, ``feat_last``, ``feat_status``, ``feat_ready``
     - east edge
     - north edge on M5, x = 307.0 to 334.4 um
   * - ``clk_score``, ``rst_score_n``
     - east edge
     - east edge
   * - ``clk_core``, ``rst_core_n``
     - south edge, at the mouth of the channel between the expander and slice 2
     - same
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south edge
     - same

In the ECO revision the 260 feature pins keep their order. The pin that was southmost on the east edge is now westmost on the north edge.

The keep-out of 40 x 30 um at (96.0, 94.7) to (136.0, 124.7) is free of cells, with M1 to M5 blocked, for the chip's thermal sensor and process monitor.

Clocks and budgets
------------------

``clk_core`` runs at 1.35 GHz and ``clk_score`` at 1.1 GHz, asynchronous to each other. Which clocks may run slower or pause is in the interface document (Ports). Each has its own tree from its pin. The port budgets count from the mean clock arrival at the block's port registers, so the block's insertion delay (about 376 ps for ``clk_core`` at the slow corner) cancels against the chip's balancing of the same clock. Every port expects a driver no stronger than ``BUFx4_ASAP7_75t_R`` and a load of 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block, base
     - Outside the block, ECO
   * - hit inputs
     - 40% of ``clk_core`` (296.3 ps)
     - 52% (385.2 ps)
   * - ``hit_ready``
     - 40% (296.3 ps)
     - 50% (370.4 ps)
   * - feature outputs
     - 40% of ``clk_score`` (363.7 ps)
     - 50% (454.5 ps)
   * - ``feat_ready``
     - 45% (409.1 ps)
     - 45% (409.1 ps)

``feat_ready`` drives the load enable of the feature output flops without a register of its own, so the path from the scorer's ready flop into the block is a full-cycle path of the chip's ``clk_score`` domain.

Resets and test
---------------

Both resets are asynchronous pins, active low, each with a synchronizer inside the block. Their minimum length, the rules for two resets that overlap or follow each other, and the first ``clk_core`` edge that can take a word after a core reset are in the interface document (Resets). After ``rst_core_n`` rises the block clears its histogram banks before it takes a word. The expansion tables are not cleared by any reset and must be written before use.

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 200 MHz. The 168 chains hold at most 400 flops each. Chains 21 to 23 are on ``clk_score``, and every other chain on ``clk_core``. In test mode the reset synchronizers pass the reset pins straight through.

Power
-----

The block's static IR drop was analysed with the SRAM powers of the specification (1.0 mW for each bank SRAM, 1.4 mW for each table SRAM, 0.8 mW for each FIFO SRAM). The specification gives the block 3% per rail and shares it as 1.0% for the top and 2.0% for each partition. The chip's own grid above M7 comes on top.

Hand-off sets
-------------

``make handoff`` builds the views from the routed levels and collects them under build/handoff/, in one folder a set with a folder for each level and one SHA256SUMS list. Release 1.1 has the base and ECO sets. The working tree, which is to become release 1.2, has four. A chip takes the set that matches its bump map and its posting decompressor, and each set is judged by the sign-off configurations in the table.

.. list-table::
   :header-rows: 1

   * - Set and folder
     - Bump map
     - Posting decompressor
     - Sign-off configurations
   * - base, build/handoff/base/
     - present (feature stream on the east edge)
     - present (kind 3 reserved)
     - ``rfe_slice``, ``rfe_expander``, ``rfe_top``
   * - ECO, build/handoff/eco/
     - new (feature stream on the north edge)
     - present
     - ``rfe_slice``, ``rfe_expander``, ``rfe_top_eco``
   * - base with padding, build/handoff/base-padding/
     - present
     - revised (kind 3 is padding)
     - ``rfe_slice``, ``rfe_expander_padding``, ``rfe_top_padding``
   * - ECO with padding, build/handoff/eco-padding/
     - new
     - revised
     - ``rfe_slice``, ``rfe_expander_padding``, ``rfe_top_eco_padding``

Every set holds the folders ``rfe_slice``, ``rfe_expander`` and ``rfe_top`` with the files below. The ECO sets' partitions are the base's, and every set has the same slice. The padding sets hold the padding expander's views with the expander's constraints, and each top's GDS is merged anew with the padding expander's GDS. Their tops' other files are those of the base and ECO tops, because the padding change leaves the tops' layouts as they are.

.. list-table::
   :header-rows: 1

   * - File in LEVEL/
     - Content
     - Rebuilt by
   * - LEVEL.gds
     - merged GDS, the partitions' layouts inside the top's
     - ``make LEVEL-gds``, ``make eco-gds`` for the ECO top, ``make padding-gds`` for the padding expander and ``make padding-tops`` for the padding sets' tops
   * - LEVEL.v
     - routed netlist
     - ``make LEVEL-finish``, ``make eco`` for the ECO top, ``make padding`` for the padding expander
   * - LEVEL.spef
     - parasitics of the routed layout, from the flow's extraction
     - as the netlist
   * - LEVEL.lef
     - abstract with pins, obstructions and supply straps
     - ``make LEVEL-views``, ``make eco-views``, ``make padding-views``
   * - LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib
     - timing views at the three corners
     - ``make LEVEL-views``, ``make eco-views``, ``make padding-views``
   * - constraints/
     - functional and scan shift SDC, with the files that they read
     - committed in constraints/; the ECO top's functional SDC by ``make eco-gds`` from its patch

LEVEL is ``rfe_slice``, ``rfe_expander`` or ``rfe_top``, and the make targets take the short names (``slice``, ``expander``, ``top``). Each Liberty view is written in a session of its own with one corner loaded, from constraints without the ports' driving cell, so that the fast view keeps the fast clock-to-output. The constraints are read with the level's folder as the working directory. They source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival that the port budgets count from.

The GDS is written with zero date records, so two builds of one layout give the same checksums. Two clean builds of each release, for release 1.1 record run 030's and release run 031's and for release 1.0 the release run's and a CI run's (run 024), gave byte-identical checksum lists for both revisions, 31 files each. For release 1.2 record run 034's and release run 035's builds gave byte-identical lists for all four sets, and so did its rebuild for run 036, as did those of releases 1.0 and 1.1. Each release's lists are kept in doc/checksums/, two for releases 1.0 and 1.1 and four for release 1.2, so that a rebuild of its commit can be checked with ``sha256sum -c``.

Between a set and its padding set only the expander differs, and only in metal. The padding change's six rerouted nets use M1 to M4 and V1 to V3, every cell, fill included, keeps its master and place, and M5, M6, V4 and V5 are unchanged (run 033). The expander has no wiring above M6. So moving from a set to its padding set needs new masks for M1 to M4 and V1 to V3 only, and they differ from the other set's only over the expander's area.

Release 1.1 (commit fe7c570) drops in for release 1.0 with the same outline, pins and constraint files. ``make dropin`` compares a build's hand-off with release 1.0's, built from its own commit in a separate clone. On release run 031's build it found 0 misses in both revisions: every abstract is equal to release 1.0's, every constraint file is byte for byte release 1.0's, and the top's clock tree paths and ports' timing hold within 20 ps. At the top at SS, ``clk_core``'s insertion is up to 9.8 ps later and ``clk_score``'s up to 18.3 ps earlier, and the functional ports' timing moves by a common +10.4 ps (``clk_core``) and -10.7 ps (``clk_score``; ECO revision -7.2 ps). Commit 4045221, first named release 1.1, had a combinational arc from ``rst_core_n`` to ``hit_ready`` in the top's timing views and three more constraint lines; fe7c570 replaces it, and the release notes say what differs.

Release 1.2's base and ECO sets drop in for release 1.1 and for release 1.0. On run 032's build and again on release run 035's, both revisions found 0 misses against each, with every abstract and constraint file equal. At the top at SS, ``clk_score``'s max tree path is 16.6 ps earlier than release 1.0's, and the functional ports' timing moves by a common +1.9 ps (``clk_core``) and +2.6 ps (``clk_score``) against release 1.1. The padding sets found 0 misses against the base and ECO sets of the same build (``make padding-dropin``, runs 032, 033 and 035).

The release 1.3 candidate (commit 4555fea) drops in for releases 1.2, 1.1 and 1.0. On record run 036's build both revisions found 0 misses against each, with every abstract and constraint file equal. Only the top's files differ from release 1.2's: the top was laid out again, and its ``clk_core`` tree came out earlier, the min tree path by up to 17.4 ps at SS against release 1.2 (11.1 ps against release 1.0), within the 20 ps tolerance. The slice's and the expander's files, the padding expander's included, are byte for byte release 1.2's.

Release 1.1's ``hit_ready`` register is the kit's cell DFFASRHQNx1 in LVT (rtl/common/rfe_reset_flop.sv). A chip-level simulation of the RTL needs a model of that cell whose clear acts at its level, as the kit's model and sign-off's model from the Liberty do, or ``hit_ready`` can keep its power-up value up to the first clock edge when the core reset is asserted from power-up.

Sign-off
--------

Release 1.2 is commit 049a222. Its release run 035, one ``make signoff`` with the sign-off command's release bars from a fresh clone of that commit, judged the four sets by the seven configurations in the table of sets. It gave SIGNOFF PASS at ``rfe_slice``, ``rfe_expander``, ``rfe_top``, ``rfe_top_eco`` and ``rfe_expander_padding``, with every figure equal to record run 034's, together with the project's own checks on all four sets: flat timing across the levels, the interface ECO's budgets, the scan shift simulation, the keep-out, floorplan, spare and SLVT checks, the IR drop added across levels and the drop-in comparisons. ``rfe_top_padding`` and ``rfe_top_eco_padding`` are not signed off. Each passed 30 checks and failed only frozen, which the command cannot run on a top used unchanged, and which stands open with a 'tool:' reason. ``make padding-top-unchanged`` found each padding top's DEF byte for byte the signed-off base or ECO top's. 
The release 1.3 candidate, commit 4555fea, mends two faults of the top's readout (the release notes). Its record run 036, the whole sign-off with ``--record`` on a clean build of commit 2a60ef5, whose design, constraints and flow are the candidate's, gave SIGNOFF PASS at the same five configurations and left the padding tops open on frozen alone, with every check of the project's own passing. On the same build the whole sign-off with the release bars gave SIGNOFF PASS at ``rfe_top`` and ``rfe_top_eco`` (run 037). Its release run with the release bars from a fresh clone has not been made yet, so release 1.2 stays the release to take until it passes. The README has the candidate's figures.

Release 1.1 is commit fe7c570, and release 1.0 commit 1cae452. Every level of both revisions of each release passed the whole sign-off command with its release bars (SIGNOFF PASS), release 1.1 in release run 031 and release 1.0 in run 024, each from a fresh clone of its commit, with the outline goals in force, together with the project's own checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Base revision
     - ECO revision
   * - ``rfe_slice``
     - SIGNOFF PASS, run 035 (release 1.1: run 031, release 1.0: run 024)
     - the base's
   * - ``rfe_expander``
     - SIGNOFF PASS, run 035 (release 1.1: run 031, release 1.0: run 024)
     - the base's
   * - ``rfe_top``
     - SIGNOFF PASS, run 035 (release 1.1: run 031, release 1.0: run 024)
     - SIGNOFF PASS as ``rfe_top_eco``, run 035 (release 1.1: run 031, release 1.0: run 024)
   * - padding expander (release 1.2)
     - SIGNOFF PASS as ``rfe_expander_padding``, run 035
     - the same
   * - top with the padding expander (release 1.2)
     - not signed off: ``rfe_top_padding`` failed frozen alone (tool), run 035
     - not signed off: ``rfe_top_eco_padding`` failed frozen alone (tool), run 035

The ECO is a script on the routed base top (eco/top.tcl). It changes only the following, and its sign-off's [frozen] table found no other change against the base's routed layout: ports, clock tree, logic, placement, outline, pins and pin order are unchanged except for the moved pins.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - feature pins moved to the north edge
     - 260
   * - nets whose wiring changed, as the [frozen] check counts them (the 260 feature nets among them)
     - 267 in release 1.2, 269 in release 1.1 (283 in release 1.0)
   * - port buffers swapped to their SLVT twins, same footprint
     - 73 in release 1.2, 82 in release 1.1 (61 in release 1.0)
   * - cells added or moved
     - 0

The expander needs no ECO, since its hit ports already carry budgets tighter than the ECO's.

What was not checked
--------------------

- DRC runs on the windows that the sign-off command draws (150 of 748 at the top), not on the whole die.
- ASAP7 ships no LVS deck, so LVS traces the metal to the cells' pins.
- The SRAMs have typical-only timing views, used with a 10% derate at the slow and fast corners, and stated powers, so every timing and power figure that involves them is an estimate.
- The scan simulation shifts through every chain with zero delay and one clock at a time. Capture was not simulated.
- The ECO revision's scan chains were not simulated on their own. Its netlist, as the scan simulation reads it, is byte for byte the base's.
- The padding revisions' tests run inside the config and reset runs of the testbench, because sign-off holds a design to 12 runs.
