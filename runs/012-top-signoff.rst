Run 012: first whole sign-off of the top
========================================

The routed top of run 008, with both routed partitions as hardened blocks, was given to the whole sign-off command once. Slack, clocks, gate-level runs, coverage, mutants, routing, LVS and DRC passed. Four checks failed and one stood open.

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  electrical   11 of 13 items passed
  FAIL  crossings    1 of 3 items passed
        fail unlisted/func: 938 crossings with no [[crossing]] entry: u_spine.u_fifo.u_read.descriptor_read_gray[3] ...
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.367 % (at most 1), 9.57 mV at _44768_ (279.828, 120.69)
        fail drop/VSS: 1.2247 % (at most 1), 8.57 mV at sram_clkbuf_u_spine_u_fifo_gen_ram_3__u_ram_u_macro_rclk (279.774, 120.96)
  FAIL  levels       1 of 2 items passed
        fail rfe_slice: .../so-full-rfe_slice/report.json says FAIL
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL rfe_top (not signed off): 25 passed; failed: crossings, ir, levels, record; open: electrical

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - State
   * - crossings
     - The top's configuration named only the reset pins. The FIFO's Gray descriptor pointers, the resets crossing into the other clock and the descriptor words were not listed, and the reset pins' asynchronous clear of the pin flops does not fit the reset scheme.
     - Listed with their schemes and reasons. ``--only crossings`` now passes, with the reset pins taken on their reason.
   * - IR drop
     - 1.37% on VDD and 1.22% on VSS against the top's share of 1.0%, at the FIFO SRAMs' clock buffers at the spine's east end, fed over 34 and 36 M7 pin shapes.
     - Open, in signoff/pending.
   * - levels
     - The slice's whole run (run 011) failed on its floorplan fault's set-up.
     - The fault is fixed; the slice's whole run must be repeated.
   * - record
     - The run was made without ``--record``, so runs/signoff.csv has no row for the top.
     - Open until a clean whole run is recorded.
   * - electrical
     - The nine slew pins on the test-mode net of run 009.
     - Open, in signoff/pending.

The power of the whole block on the workload run is 298 mW at the typical corner, an estimate since the SRAMs' power is only what the specification states. The DRC deck ran on the windows that the command draws, not on the whole die.
