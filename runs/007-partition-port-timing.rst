Run 007: port buffers and port register clocks in the partitions
================================================================

Sign-off timing of the routed slice failed on two items in run 005: 11
ports (inc_valid[0] to [7] and three more) reached logic with no buffer, and
rst_core_n missed setup into its pin flop by 3.8 ps. Both partitions now put
a BUFx2 on every port that switches (buffer_ports, inputs under case analysis
left out) right after the scan chains are stitched. That passed the
electrical check at once (13 of 13 items).

The reset miss comes from the clock. The port budgets count from the mean
arrival at the registers, and most of the slice's 5,859 registers sit behind
the bank clock gates. The ungated leaves, which hold the port registers,
came 20 to 50 ps before the mean, and the sign-off path showed the pin
flop's capture edge 39 ps before the reference register's launch::

    0.2289 ^ g_bank[6].u_bank.d_weight[2][10]$_DFF_P_/CLK    (reference, late)
    0.9303 ^ rst_pin_n$_DFF_P_/CLK                           (capture, 0.1896 after the edge)
   -0.0022   slack (VIOLATED)

After the tree is built, the clock tree stage now measures the mean arrival
of the flops and puts one more buffer in front of every leaf that is more
than 15 ps early (57 leaves in the slice, none in the expander). The first
try used an LVT buffer. It made setup pass by less than it cost at hold,
because an LVT buffer's delay grows only 1.5 times from the fast to the slow
corner while the RVT clock gate's grows 2.4 times, so the pin flop came late
at the fast corner. An RVT buffer tracks the gates better. What was left
was a window of a few picoseconds on the one reset path, which sign-off
reads with no reconvergence credit between the reference pin and the flop.
Hold repair now uses LVT buffers only, whose padding costs the least setup
at the slow corner.

.. list-table::
   :header-rows: 1

   * - Slice, sign-off timing
     - run 005
     - port buffers, LVT leaf buffer
     - RVT leaf buffer
     - LVT hold buffers
   * - electrical
     - fail (11 ports)
     - pass
     - pass
     - pass
   * - rst_core_n setup, SS (ps)
     - -3.8
     - -2.2
     - +7.5
     - +5.0
   * - rst_core_n hold, FF (ps)
     - met
     - -3.5
     - -4.5
     - -3.3
   * - other endpoints
     - met
     - met
     - met
     - met

The last column holds for the layout that the flow now builds: setup WNS
+4.4 ps and hold +2.2 ps at the flow's own extracted reading, 33,117 cells,
9.1% SLVT. Sign-off still fails slack on that one endpoint, at FF hold by
3.3 ps in func and shift. Its setup slack at SS is 5.0 ps, so the window is
under 2 ps wide. The flow reads this path several picoseconds better than
sign-off, which takes its reference register at each corner alone. It
stands in signoff/pending with that figure.

The expander has no early leaf and keeps its tree. Its layout after the
same changes reads setup +23.7 ps and hold +3.5 ps in the flow (17,274
cells). Its sign-off timing run is recorded in runs.csv.

Not run: whole sign-off of either partition, DRC and LVS of their GDS.
