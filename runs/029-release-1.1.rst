Run 029: release 1.1
====================

Release 1.1 is commit 4045221. Its design, constraints, flow and sign-off configurations are those of record run 028 (commit 068318f); commit 4045221 added the record run's figures (runs/signoff.csv), documents and comments in the flow's settings. This run was one ``make signoff SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 4045221 with an empty build folder, an empty HOME and a bare environment, alone on the machine. It synthesized and laid out every level, ran the ECO script on the routed base top, wrote the hand-off views of both revisions, ran the whole sign-off command with its release bars on the slice, the expander, the base top and the ECO revision's top, then the project's own checks, the scan shift simulation, the bank checks and the power groups. Every sign-off gave SIGNOFF PASS, every own check passed, and make ended with status 0 after 4961 s (83 minutes).

::

  SIGNOFF PASS rfe_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_expander: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS rfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  record       15 of 15 items passed   (rfe_slice; 16, 16 and 17 items at the others)
  scan shift slice: 32 chains, 0 misses; expander: 16 chains, 0 misses; top: 168 chains, 0 misses
  keep-out wires: 0 misses; ir sum: 0 misses; power groups: 0 misses

With the release bars the record check ran at every level and found every figure equal to record run 028's, so the layouts of run 028 were rebuilt exactly: setup at SS and hold at FF +9.2 / +11.8 ps (slice), +4.2 / +10.7 ps (expander), +72.2 / +13.2 ps (top), +45.8 / +13.2 ps (ECO top); power 36.79, 18.72 and 196.54 mW (block; ECO revision 196.58 mW) against the 230 mW goal; IR drop 0.41%, 0.37% and 0.70% on the worst rail. Run 028 gives the other figures, which this run repeated.

The hand-off checksum lists of this build are byte for byte those of record run 028's build, 31 files a revision, so two clean builds gave equal hand-off checksums for both revisions. They were kept as doc/checksums/release-1.1-base.SHA256SUMS and release-1.1-eco.SHA256SUMS (own SHA-256 c02a9561e0e8ecca... and 3f44488dc4400295...). Since release run 031 named commit fe7c570 release 1.1, they are kept as doc/checksums/4045221-base.SHA256SUMS and 4045221-eco.SHA256SUMS.

Not checked here: the drop-in comparison needs release 1.0's build and is not part of ``make signoff``; it ran on the equal hand-off of run 028, with the differences listed in signoff/pending. CI was not run on this commit alone; it passed on commits dfcfe05 and 068318f beside the record runs (run 028).
