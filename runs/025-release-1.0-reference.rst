Run 025: release 1.0 rebuilt as the reference for release 1.1
=============================================================

Release 1.1 must be a drop-in replacement for release 1.0, and its power goal is set against release 1.0's breakdown, so release 1.0 was built again from its own commit. A separate clone of commit 1cae452 with an empty build folder ran ``make signoff`` with the thread counts of that commit.

The layouts of both revisions and their hand-off packages were built in about 15 minutes. The whole sign-off then ran at ``rfe_slice`` and stopped there, because the lock check compares the project with today's locked limits, which have gained the power goal since release 1.0. Every other check at the slice passed, with the figures of run 024::

  FAIL  lock         2 of 3 items passed, 0 s
          fail files: 1 of 18 locked files are missing or changed: signoff/rfe_top.limits.toml
  SIGNOFF FAIL rfe_slice (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels

  setup +5.1 ps at SS, hold +9.7 ps at FF, power_mw 56.420

The expander's and the top's power were then run on their own (``--only power``): 20.809 mW and 277.12 mW. A power-only run of the expander is not a whole run, so the top counted the expander at the 0 mW that its Liberty view states, and the top's own cells are 277.12 - 4 x 56.42 = 51.44 mW. The block figure is 51.44 + 20.81 + 225.68 = 297.93 mW, release 1.0's 297.9 mW.

Power by group
--------------

``flow/checks/power_groups.py`` on each level's per-instance list, in mW. The top's column is its own cells.

.. list-table::
   :header-rows: 1

   * - Group
     - ``rfe_slice`` (``u_slice0``'s run)
     - ``rfe_expander``
     - ``rfe_top``
     - block
   * - SRAM clock pins
     - 35.61
     - 7.27
     - 26.40
     - 176.1
   * - SRAM power that the specification states
     - 8.00
     - 2.80
     - 3.20
     - 38.0
   * - SRAM leakage
     - 1.03
     - 0.26
     - 0.52
     - 4.9
   * - flip-flops
     - 7.45
     - 7.16
     - 14.42
     - 51.4
   * - clock tree buffers
     - 3.29
     - 2.67
     - 6.21
     - 22.0
   * - combinational cells and clock gates
     - 1.03
     - 0.65
     - 0.71
     - 5.5
   * - total
     - 56.42
     - 20.81
     - 51.44
     - 297.9

In the slice the eight banks draw 49.46 mW, about 4.4 mW each in SRAM clock pins, 1.0 mW of stated SRAM power and 0.6 mW of flops. The rest of the slice is 6.96 mW, of which 3.29 mW is the clock tree and 1.68 mW the eight lane inputs.

Hand-off checksums
------------------

Both revisions' packages hold 31 files. The checksum lists were copied to doc/checksums/ as release 1.0's lists. Their own SHA-256 digests are::

  6220832b1eebc0134e990c8d502f2ce1aeb66c77e06d72b794606aa3e5d6a6e9  base/SHA256SUMS
  1912adf59b73366f629e92aa0c9cd216f0c3301a9b6ecb0262910d90fbb025e0  eco/SHA256SUMS

A clean ``make signoff`` of commit 2f93a2e, whose layouts equal release 1.0's, was reported with digests beginning 6220832b1eebc013 and 1912adf59b733660. The base digest agrees. The ECO digest agrees in its first 15 hex digits and differs in the 16th (f here, 0 in the report). A digest that differs in content differs throughout, so the two are the same list and the report's last digit is taken to be a slip, but that was not confirmed against the other build's file.

Not run: the whole sign-off at the expander, the top and the ECO revision, and the project's own checks, which run 024 covers for the same commit.
