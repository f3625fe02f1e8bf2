Run 008: the top's route into the partitions' pins
===================================================

The top's first detailed route (run 006) left 8,449 violations. Sorted by
place, all but about 400 lay within two microns of the four slices' edges
that face the spine, where the top's wires meet the slices' M5 pins, and
314 of the rest at one FIFO SRAM's pin edge::

    Lef58EolKeepOut M6 2,492   Short M6 (abstract) 1,447   Short M5 (abstract) 860
    Short M6 (VDD, VSS) 725    Metal Spacing M6 (VDD, VSS) 722   Cut Spacing V6 588

The partitions' abstracts closed M1 to M6 over the whole outline and 23 nm
past it, pins included. A wire could reach a pin only through the
obstruction on M5, or by a via from M6, whose landing pad sat on the slice's
own M6 strap, 40 nm inside its edge. The global router's guide for test_mode
into slice 2, the one we read, took the second way (M6 and M7 in the pin's
gcell, no M5 going out). The views stage now cuts slots into the abstract's obstruction in
front of each group of pins, 72 nm wider than the pins on each side, the
spacing that M4 and M5 ask beside a wide shape (48 nm left 134 spacing
faults on each slice row). The abstract keeps the partition's real shapes
within a micron of its edge, so the top's router sees the straps beside the
pins. The top's core straps now keep 1 um off the partitions, which leaves
one M5 strap pair in each 6 um channel. Over the partitions the top still
routes on M7 alone.

The 6,955 buffers of the repair on global routes came from the router's own
cures for nets into and over hardened blocks (6,356 nets that "need sharper
edges"), which no limit of ours asks for. With them off the repair added 2.
The last 314 faults in the spine lay on the east pin edge of one turned
FIFO SRAM, with an M5 track 2 nm inside it. A turned SRAM now starts on a
multiple of 0.432 um, which puts that edge 0.152 um past one, as on the
slice banks that routed clean.

.. list-table::
   :header-rows: 1

   * - Top
     - run 006
     - cures off, pin slots
     - joined slots, strap band, SRAM phase
     - real edge shapes, 72 nm slots
     - south pins off the straps
   * - buffers from repair on global routes
     - 6,955
     - 2
     - 2
     - 2
     - 2
   * - router violations
     - 8,449
     - 1,478
     - 1,047
     - 10
     - 0
   * - setup WNS after repair on global routes (ps)
     - +2.1
     - -43.9
     - -19.1
     - -8.7
     - -3.5
   * - hold WNS after that repair (ps)
     - +9.2
     - +7.7
     - +7.4
     - +8.2
     - +8.6
   * - cells
     - 41,107
     - 32,826
     - 32,333
     - 33,809
     - 32,522

Global routing had no overflow in any of these runs. The setup misses after
that repair are scan_in ports at the south edge into the north slices'
scan inputs in the functional mode, whose wires cross the south slice on
M7, where no buffer can stand. The ten violations of the fourth run were M4
jogs between scan pins at the south die edge that lay under the top's M5
straps. The south pins now keep off those stretches, as the slices' pins
do, and the route is clean.

On the extracted wires of that route the top reads setup +16.6 ps and hold
+8.2 ps over both corners (slow hold +27.3 ps, fast setup +203.3 ps). With
fillers in, the router's check finds no violation and no antenna fault, and
the GDS merge takes in both partitions' GDS (1,303 cells, 32,531 standard
cells at the top).

Shift mode. The top's shift setup read -3,171 ps in run 006, in the session
that frees scan_en and test_mode for hold repair. The worst paths ran from
test_mode and scan_en into the first stages of the two reset crossings,
which the crossing constraint bounded to one clk_core period for every path
into them. The bound now runs from the other clock's reset register only,
and the same session reads +33.2 ps.

Not run: DRC and LVS of the merged GDS, and a whole sign-off of the top.
The abstract's slots and edge shapes rest on the partitions' layouts being
clean around their pins, which only a DRC of the merged GDS will show.
