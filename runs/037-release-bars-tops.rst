Run 037: release bars on the release 1.3 candidate's tops
=========================================================

Record run 036 wrote the four top configurations' figures, which commit 4555fea committed. A release run, one ``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of 4555fea, was started at 18:45 on 2026-12-25 and stopped at 19:01 during its first sign-off (``rfe_slice``), because it takes about three hours and could not end inside this working session. It gave no verdict, and the candidate's release run is still to be made.

In its place, on record run 036's build (commit 2a60ef5, whose design, constraints and flow are 4555fea's), with the clone moved forward to commit 5b2682e so that sign-off's record check compares with run 036's figures, the whole sign-off with the release bars ran on the two configurations whose layouts changed, each with its own output folder:

::

  SIGNOFF PASS rfe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS rfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both ran from 19:02 to 20:06. Each record check passed with every figure equal to run 036's (16 of 16 items at ``rfe_top``, 17 of 17 at ``rfe_top_eco``), and ``rfe_top_eco``'s [frozen] table held again (8 of 8 items). Under the release bars nothing was open at either.

The slice, the expander and the padding expander were not run with the release bars on this build. Their layouts and hand-off files are byte for byte release 1.2's, which release run 035 signed off with the release bars, and their figures in run 036 were equal to release 1.2's record. The padding tops were not run either; with the release bars their open frozen item fails, as in release run 035.

The fill check
--------------

After run 036, commit 4e51747 widened the status commit case to 61 rounds (reset delays 120 to 180 ``clk_core`` cycles) and bound a fill check into the record order queue in ``make bank-checks``. On the working tree of that commit ``make bank-checks`` passed all 14 runs, and the fill check saw the queue full three times in the case's run. The plain ``protocol`` run given ``+order_queue_full=1`` failed it with "order queue check: the queue was full in 0 cycles, fewer than the 1 that the run asks for". The case's run on the RTL with 20 entries stops at the queue's own check, as before.
