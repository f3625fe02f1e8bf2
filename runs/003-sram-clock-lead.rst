Run 003: partition clock trees and the SRAM clock pins
=====================================================

The first clock tree of the slice put 4,229 hold buffers into a 29,928-cell
netlist. Tracing the hold chains showed that 3,161 of them sat in chains of up
to eight buffers in front of the bank SRAMs' write data and address pins, for
example::

    8 _28894_(INVx1_ASAP7_75t_R) g_bank[0].u_bank.u_ram.u_ram/wdata_in[33]
    7 g_bank[2].u_bank.w_data[14]$_DFF_P_ -> _28715_/A

The SRAM inputs need 50 ps of hold, and with the SRAM clock pins on the leaf
of their registers the whole 50 ps had to be made up in buffers. We now take
the SRAM clock pins off the net before the tree is built and, once it is
built, drive them from a buffer of their own (BUFx8, beside the pins) hung on
the tree two levels above the leaf of the nearest register of the same clock
gate, so that the SRAM edge comes about one buffer level early. The upper net
is used only if its driver lies within 30 um of the pins. An intermediate
try hung the pins straight on the level above the leaf (1,136 hold buffers),
but the 50 fF of the two clock pins at the end of 10 to 27 um of wire gave
100 to 128 ps of slew at the SRAM clock pins, which the dedicated buffer
brought to 72 ps at the slow corner. In the expander the first try took the
SRAM instance origin instead of its clock pin, 84 um away on the tall table
SRAM, and hung it on a buffer 55 um off, which made hold worse (1,542
buffers); measuring from the pin fixed that.

.. list-table::
   :header-rows: 1

   * - Slice, after CTS and repair
     - SRAM pins on leaf net
     - one level up, no buffer
     - own buffer, two levels up
   * - hold buffers
     - 4,229
     - 1,136
     - 1,832
   * - setup WNS right after the tree (ps)
     - -31.7
     - +7.6
     - +3.6
   * - cells after repair
     - 34,353
     - 30,924
     - 31,720
   * - SRAM clock pin slew, slow (ps)
     - not read
     - 128
     - 72

Scan shift hold is repaired in a second pass with the shift constraints and
scan_en and test_mode left free, because with scan_en held at 1 the timer
passes no edge through the bank clock gates. It added 33 buffers in the slice
(shift hold -15.9 ps to +5.8 ps) and none in the expander (+2.5 ps).

Not checked here: the SRAM clock pin slew at the typical corner, which the
sign-off clocks check limits to 60 ps.
