Run 009: sign-off timing of the routed top
==========================================

The top of run 008 went through sign-off timing (``--only timing``) with
the partitions timed by their routed Liberty views. Slack passed in every
mode and corner, 48 of 48 items: setup +19.5 ps at SS and hold +8.3 ps at
FF in the functional mode, setup +15.5 ps at SS and hold +8.3 ps at FF in
shift. The shift mode now times clean after the crossing bound of run 008.
The clocks check (port registers against the mean arrival, skew, clock
slew), the exceptions, the constrained check and the SDC check passed too.

Electrical failed on slew, in both modes at SS::

    fail slew/func/SS: 9 pins over; worst _28411_/A1 0.4469 ns (at most 0.32)

The nine pins hang on the output of one INVx1 behind test_mode, which
drives the reset crossings' test muxes along the spine. Both modes hold
test_mode by case analysis, so the flow's repairs never see that net.
Freeing scan_en and test_mode for one more electrical repair after setup
repair, at placement, found nothing to mend in two tries (the second with
the router's own option for nets of ports under case analysis), and the
layout came out unchanged, so that step was not kept. It stands in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - Top, sign-off timing
     - result
   * - setup, func, SS (ps)
     - +19.5
   * - hold, func, FF (ps)
     - +8.3
   * - setup, shift, SS (ps)
     - +15.5
   * - hold, shift, FF (ps)
     - +8.3
   * - slew (pins over 320 ps at SS)
     - 9, worst 446.9 ps

Not run: flat timing across the hierarchy, the rest of the top's sign-off,
DRC and LVS of the merged GDS.
