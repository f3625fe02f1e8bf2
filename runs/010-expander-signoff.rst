Run 010: whole sign-off of the expander
=======================================

The routed expander of run 007 was given to the whole sign-off command twice. The first run failed three checks, each for a cause outside the layout. The second, after the three fixes below, passed every check.

The first run's failures::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  FAIL  crossings    2 of 3 items passed
        fail reset/rst_core_async_n: rst_core_async_n to u_input.hit_ready: stage 1 of 2 (u_input.hit_ready)
        must feed one flip-flop of its own clock and nothing else
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload,seed=1: fails from seed1, seed2, ones: %Error: rfe_slice.sv:318: Assertion failed

- ``test_mode`` is declared at every level so that the partition's ports match the top's, and nothing inside the expander reads it. It is now allowed as an unread input, with that reason.
- ``rst_core_async_n`` comes from the top's reset synchronizer, which asserts it asynchronously and releases it on a clock edge, and it only clears the ``hit_ready`` pin flop. It was described as a raw reset. It is now described as a crossing of its own kind, with that reason.
- The gate-level runs start the rest of the design, simulated as RTL, from random states and all ones. The slice's assertions are disabled by its clocked reset, which held a random value before the pin reset had passed the synchronizers, so they fired in the first cycle. The bench now switches the design's assertions on four cycles after the first reset.

The second run::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS rfe_expander: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS (ps)
     - +23.8
   * - hold slack, FF (ps)
     - +3.6
   * - power, typical workload (mW)
     - 20.8
   * - cell area (um2)
     - 2,763
   * - wire length (um)
     - 99,149

Its figures were recorded in runs/signoff.csv. The SRAM timing and power rest on typical-only views, so they are estimates. The DRC deck ran on 36 of the die's 105 windows, as the command draws them, and 13,088 markers in nine rules that stock blocks also break were not judged by it.
