Run 033: the padding change in metal on the routed expander
===========================================================

The first change in metal of the project, made with ``make padding-gds padding-views`` on the routed expander of run 032 (commits ddd090c to a87b682, on the working tree of 2026-12-24).

The patch
---------

eco/padding.patch changes one line of RTL in the decode stage: ``item_valid <= take & (expect_data | !kind[0])`` in place of ``take & !is_header``. Synthesis of the patched copy gave 13,391 cells. eco/find_cone.py then simulated the base and the patched synthesis on the same 1,024 random values of every register, input and SRAM output::

  find_cone: 4452 registers and outputs compared, 1 differ: u_decode.item_valid$_DFFE_PP_
  find_cone: the routed netlist matches its synthesis at all 4436 ends but the 16 outputs that scan rewired
  find_cone: u_decode.item_valid$_DFFE_PP_ differs; _22696_/A2 moves from _10386_ to nand2_inverted_b(_04015_, _06091_), 2 spare cells, 1 gates before the register, the pin's value changes in 129 of 1024 samples

In the routed netlist ``item_valid``'s D input is an AND2 of the reset with an AO32, whose A2 input was the OR3 ``_10386_`` of ``expect_data``, ``!kind[0]`` and ``kind[1]``. The patch drives A2 with ``expect_data | !kind[0]`` instead, built as a spare inverter on ``_06091_`` (``!kind[0]`` of the head word) into a spare NAND2 with ``_04015_`` (``expect_data``'s QN). A first search, before nets above M4 were barred, chose NOR2 and an inverter on ``_07916_``, the ``expect_data`` net that runs up to M6. Routing that net again would have changed M5 and M6, so the script now reads and moves only nets routed on M4 and below. Run on the base synthesis in place of the patched one, the script stops with ``find_cone: nothing differs``; with only M2 allowed it finds no patch.

Connection and routing
----------------------

The nearest whole spare group was group 12, a grid group at (30.3, 148.6) um, 9.8 um from the centre of the patch's pins. The decode unit's own group (16, at the centre of the decode registers, 17.5 and 112.5 um) lies about 40 um away, because the patch sits at the head word's mux beside the input skid, not among the decode registers::

  padding: spare_12_inv_0 (INVx2_ASAP7_75t_L) inv of _06091_ drives padding_0_n
  padding: spare_12_nand2_0 (NAND2x1_ASAP7_75t_L) nand2 of _04015_ padding_0_n drives padding_0
  padding: _22696_/A2 moved from _10386_ to padding_0
  padding: 6 nets to route: _04015_ _06091_ _10386_ padding_0 padding_0_n spare_12_low

A first scratch session stopped at global route with ``GRT-0029``, because nets with no wires in the DEF, such as those on the table SRAM's unread outputs, were left regular, and the global router checks the pins of every regular net against the layers it may use. Every net other than the touched ones is now special. The second session held 18,013 nets as special wiring (328,933 shapes), routed the six nets on M2 to M4 with 0 violations after three passes, and took 2 s. The six nets now use M1 to M4 and V1 to V3. The OR3 ``_10386_`` keeps its other load and is routed again without the moved pin.

Sign-off's frozen and equivalence checks on the result (``--only frozen,equiv``)::

  PASS  frozen       10 of 10 items passed, 37 s
  PASS  equiv        6 of 6 items passed, 37 s
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

The ten items are base_layers, ports, pins, pin_order, outline, clock_tree and the layers M5, M6, V4 and V5, each with 0 changes. The project's own equivalence proof of the routed netlist against the patched RTL (``make equiv-final-padding``) gave EQUIVALENT.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base expander (run 032)
     - Padding expander
   * - flow, worst setup at SS / hold at FF
     - +5.3 / +10.0 ps
     - +5.3 / +10.0 ps
   * - flow, through the patch, setup at SS / hold at FF
     - 
     - +346.5 / +68.6 ps
   * - sign-off's timing group, setup at SS / hold at FF
     - +7.2 / +6.9 ps
     - +7.2 / +6.9 ps

The slowest path through the patch runs from the skid's count register through the head word's mux (OA222) into the spare inverter (12.3 ps) and NAND2 (22.4 ps with 2.3 fF of load), the AO32 and the AND2, and arrives at 474.7 ps. No repair was needed, so no spare buffer was used. The worst paths of the level are those of the base, untouched by the patch. Both padding tops passed sign-off's timing group (base top +54.5 / +13.4 ps, ECO top +32.2 / +13.4 ps), and flat timing of both padding sets found 0 misses in both modes at both corners.

Not checked here
----------------

The whole sign-off of the padding configurations (DRC, LVS, power, IR drop and the function checks) belongs to the record run. The patched bench's function checks ran apart (c096d4e).
