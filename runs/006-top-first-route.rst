Run 006: first clock tree and route of the top
=============================================

With the routed partitions' views in, the top reached its clock tree and a
first route. clk_core's tree from the south pin was built to the partitions'
clock pins with their views' insertion delays (slice 160 to 215 ps,
expander 105 to 179 ps at the slow corner) and the spine's registers, and
clk_score's tree (1,090 sinks) came out at 136 to 140 ps with 4.2 ps of skew.
By the timer, clk_core's registers, the partitions' clock pins among them,
lie 123 ps apart with derates, so the skew across the hierarchy is not yet
shown to be within 120 ps. Each FIFO SRAM got one clock buffer for wclk on
clk_core and one for rclk on clk_score.

.. list-table::
   :header-rows: 1

   * - Top
     - after tree
     - after repair
     - global route, repaired
     - detailed route
   * - setup WNS (ps)
     - -55.0
     - +6.2
     - +2.1
     - not read
   * - hold WNS (ps)
     - -55.8
     - +2.2
     - +9.2
     - not read
   * - cells
     - 32,375
     - 32,817
     - 41,107
     - 41,107
   * - router violations
     -
     -
     -
     - 8,449

Two faults stop it. The electrical repair on the global routes put 6,955
buffers on 6,488 nets, and the detailed route left 8,449 violations, mostly
signal wires on M5 and M6 against the partitions' abstracts and the top's M6
straps, in the rows next to the spine (y 75 to 150 um)::

    Lef58EolKeepOut M6 2,492   Short M6 (abstract) 1,447   Short M5 (abstract) 860
    Short M6 (VDD, VSS) 725    Metal Spacing M6 (VDD, VSS) 722

The extraction then refused the layout (762 faults), so the stage ended before
its database was written. The likely causes are the pin access into the
partitions' M5 pins through the abstracts' blocked M5 and M6, and the top's
core straps on M5 and M6 over the partitions; neither was examined further
in this run. The shift-mode setup at the top also read -3,171 ps with
scan_en left free, which was not traced.

Not run: the top's fillers, GDS merge, views and sign-off.
