Run 030: the drop-in comparison of release 1.1, and its record run
==================================================================

Record run 028 (commit 068318f) signed off every level of both revisions, but its drop-in comparison against release 1.0 found 29 misses in each revision: the expander's gate ``hit_ready = ready_q & (reset_async_n | test_mode)`` gave the expander's and the top's timing views a combinational arc from the asynchronous core reset to ``hit_ready``, and it brought one constraint line each to rfe_expander.func.sdc, rfe_top.shift.sdc and rfe_top_crossings.sdc. Release 1.0's register had the same clear, but the timing views model no path through a register's asynchronous clear, so its views had no such arc.

Cause and change
----------------

The gate was there for the top's gate-level simulation, which reads the top's netlist with the partitions' RTL. Sign-off builds a model of every library cell from its Liberty, and a cell with a clear or preset takes it at power-up as well as on its edges. An RTL register written as ``always_ff @(posedge clk or negedge reset_async_n)`` acts only on edges, so when the top's reset synchronizer came up asserting the expander's reset, ``hit_ready`` kept its power-up 1 up to the first clock edge (run 028, seed3).

Commit 0a1b23e writes ``hit_ready``'s register as the cell that synthesis chose for it in release 1.0, DFFASRHQNx1 in LVT (rtl/common/rfe_reset_flop.sv, instantiated in rtl/expander/rfe_expander_input.sv), and removes the gate, its ``test_mode`` connection and the three constraint lines. The constraint files are release 1.0's again, byte for byte, and the expander allows its unread ``test_mode`` again. The project's Verilator benches get a model of the cell whose clear and preset act at their levels (tb/rfe_cell_models.v), and the four-state reset run maps it onto the kit's RVT model (tb/rfe_xcheck_cells.v, commit 7905b86). The four-state bench's check of the register at each reset release stood behind the removed false path and went with it.

The expander's routed netlist has the cell as ``u_input.u_hit_ready.u_cell``, with its QN through an inverter and an output buffer to the port, as release 1.0's ``u_input.hit_ready$_DFF_PN0_`` had.

Checks on the working tree
--------------------------

On the layouts of 0a1b23e built on the working tree (the slice's layout stages found their inputs unchanged and were not run again):

- The top's gate-level simulation (``--only gatesim``): 24 of 24, seed3 included.
- Sign-off's timing group: expander setup +6.1 ps at SS and hold +7.8 ps at FF, top +82.6 / +12.6 ps, ECO top +42.5 / +12.6 ps.
- The expander's routed netlist is equivalent to its RTL (``make equiv-rfe_expander`` on final.v).
- The expander's function checks: mutants 29 of 30, control 20 of 20, survivor 4 as before.
- ``make dropin`` against release 1.0's build of run 025, tolerance 20 ps::

    base: drop-in comparison, tolerance 20 ps: 0 misses
    eco: drop-in comparison, tolerance 20 ps: 0 misses
    rfe_top lef: 734 pins, size 339.012 x 211.68 um, 0 differences
    rfe_top sdc: 4 files compared
    rfe_top slow lib clk_core max_clock_tree_path cell_fall: 397.6 -> 407.4 ps
    rfe_top slow lib clk_core min_clock_tree_path cell_rise: 298.1 -> 305.3 ps
    rfe_top slow lib clk_score max_clock_tree_path cell_fall: 171.0 -> 152.7 ps
    rfe_top slow lib clk_score min_clock_tree_path cell_fall: 101.7 -> 91.3 ps
    rfe_top slow lib functional ports of clk_core: common shift +10.4 ps over 518 arcs
    rfe_top slow lib functional ports of clk_score: common shift -10.7 ps over 522 arcs
    rfe_top slow lib: 2928 tables, 0 misses

  The ECO revision's ``clk_score`` common shift is -7.2 ps. Every abstract is equal at every level and every constraint file is equal. At the top at SS, ``clk_core``'s tree paths move by -1.0 to +9.8 ps and ``clk_score``'s by -18.3 to -8.8 ps. The ``clk_score`` max tree path, at -18.3 ps, has the least room of these figures (the expander and top were laid out again, and it follows the placement of the FIFO read gates' leaves, run 028).

The record run's clean build gave hand-off checksum lists equal to those of this working-tree build (lists' own SHA-256 beginning b02128457d4e7559 for the base and 84c30dd25bbb6f41 for the ECO revision), so the comparison above holds for the record run's hand-off too.

Record run
----------

``make signoff SIGNOFF_OPTIONS=--record`` from a fresh clone of commit 7905b86 with an empty build folder took 5464 s (91 min), side by side with CI for its first half. Verdicts::

  SIGNOFF PASS rfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rfe_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS rfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS rfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power
     - Mutants (all, control)
     - IR drop, worst rail
   * - ``rfe_slice``
     - +9.2 ps
     - +11.8 ps
     - 36.79 mW
     - 93%, 90%
     - 0.41%
   * - ``rfe_expander``
     - +6.1 ps
     - +7.8 ps
     - 18.72 mW
     - 97%, 100%
     - 0.42%
   * - ``rfe_top``
     - +82.6 ps (shift +248.9 ps)
     - +12.6 ps
     - 196.60 mW, the block (goal at most 230)
     - 97%, 85%
     - 0.51%
   * - ``rfe_top_eco``
     - +42.5 ps (shift +248.9 ps)
     - +12.6 ps
     - 196.63 mW
     - the base's RTL
     - 0.51%

The ECO revision added, removed and moved 0 cells and resized 82 (port buffers over 250 ps moved to SLVT); its [frozen] check passed its 8 items. The project's own checks in the same run: flat timing with no miss in either mode or corner (worst setup +11.8 ps at SS, hold +11.9 ps at FF; ``clk_core`` spread 66.3 ps over 34,863 registers and ``clk_score`` 15.3 ps at SS, against 120); the ECO budgets on the base layout +54.8 ps at the hit inputs, +60.9 ps at ``hit_ready`` and +191.9 ps at the features, and +114.7 ps at the features in the ECO revision; IR drop added across levels 0.91% on VDD and 0.92% on VSS for both revisions (limit 3%); SLVT 9.8%, 1.2% and 1.4%; scan shift through every chain (slice 32, expander 16, top 168 with the longest 361 flops); the keep-out, SRAM clock, bank checks and power groups passed. The record run's figures are runs/signoff.csv at the commit that records this run.

The expander's hold at FF fell from +10.7 to +7.8 ps in sign-off (the flow's hold margin is 10 ps, and sign-off reads hold up to 6 ps worse than the flow, run 021); its setup rose from +4.2 to +6.1 ps.

CI
--

``.ci/run`` in a fresh clone of 7905b86, with an empty HOME and a bare environment and ``TEST_JOBS=3`` beside the record run, passed 32 of 32 steps in 1805 s.
