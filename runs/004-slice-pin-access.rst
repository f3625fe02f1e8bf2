Run 004: slice detailed routing, 648 violations to none
=====================================================

The slice's first detailed route ended with 648 violations that no longer
fell. They lay in two groups: along the west pin edges of two of the four
west-facing bank SRAMs (x = 59.1 and 93.7 um, y = 0 to 34 um), mostly M4
spacing and shorts between the pins' access wires and the SRAM's own M4
obstruction and supply shapes, and along the north edge, where 19 pins on M5
shorted with the core's M5 straps::

    Metal Spacing  net:_06110_ inst:g_bank\[3\].u_bank.u_ram.u_ram  (59.1600, 0.3360) on M4
    Short          net:scan_in[0] net:VSS  (16.4640, 76.5960) on M5

The banks that routed clean had their west edge 0.162 um past a multiple of
0.432 um, the common period of the sites and the M3 and M5 tracks. The others
had an M3 or M5 track just inside the 24 nm pins, and the router dropped vias
there, against the macro's own M4. The bank placement now moves every
west-facing macro to that phase, and the slice's pins on M5 keep off the
stretches under the M5 straps (place_pins -exclude from the grid's own
strap settings). A first fix that moved only off the M3 track cleared bank 3
but not bank 5, which then had an M5 track 6 nm inside its edge (309
violations left).

.. list-table::
   :header-rows: 1

   * - Slice
     - Before
     - M3 phase only, pins off straps
     - M3 and M5 phase
   * - router violations
     - 648
     - 309
     - 0
   * - global route overflow
     - 0
     - 0
     - 0

The expander routed clean from the first run (0 violations after 5
iterations). The change moved banks 3 and 5 by 0.270 and 0.162 um, well inside
their 2 um halos.
