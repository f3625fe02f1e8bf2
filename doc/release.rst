Hopkinsia-RFE release 1.0
=========================

Release 1.0 is the first hand-off of Hopkinsia-RFE to chip integration. It is commit 1cae452, signed off by release run 024 (runs/024-release-1.0.rst): one ``make signoff SIGNOFF_OPTIONS=--release``, the sign-off command with its release bars, from a fresh clone of that commit with an empty build folder. Every level of both revisions gave SIGNOFF PASS, with the outline goals in force and every recorded sign-off figure equal to run 022's, and every check of the project's own passed. Later commits change only the run records and the documents.

Contents
--------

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

The RTL has been frozen since commit 5d00ec6. The ECO revision is a script on the routed base top and adds, moves or removes no cell.

Known weaknesses
----------------

These were found and left as they are, because the RTL is frozen and none of them changes what is seen at the ports.

- The proximity tracker's ``last_valid`` array is redundant. From any start its masked read equals the inverse of the first-hit flag.
- The lane queues in the spine and in each slice hold logic for a fifth entry that four credits never allow, so that logic can never act.
- Sign-off's testbench may not reach inside the design, and its mutants check flattens the level, so the mutants that hold a bank's clock gate open, read a bank SRAM in every cycle or report a drain early survive there. The project's own bank checks (``make bank-checks``) cover the drain rule, the gating and the SRAM reads on the RTL, and catch those mutants when they are applied to a copy.

Not checked, or estimates
-------------------------

- DRC runs on the windows that the sign-off command draws (150 of 748 at the top), not on the whole die.
- ASAP7 ships no LVS deck, so LVS traces the metal to the cells' pins.
- The SRAMs have typical-only timing views with a 10% derate and stated powers, so every figure that involves them is an estimate.
- The scan simulation shifts through every chain with zero delay. Capture was not simulated, and the ECO revision's chains were not simulated on their own, since its netlist as the scan simulation reads it is the base's.

Open items
----------

Nothing is open against the specification or its locked limits: every level of both revisions signs off, and signoff/pending is empty. The items under "Not checked, or estimates" stay as they are written there.
