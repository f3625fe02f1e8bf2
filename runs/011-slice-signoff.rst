Run 011: whole sign-off of the slice
====================================

The routed slice of run 007 was given to the whole sign-off command. Every check of the layout, the netlist and the function passed, two stood open on the items that signoff/pending lists, and one failed on a fault of the project's own test set-up.

::

  PASS  routing      5 of 5 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  OPEN  slack        34 of 36 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  FAIL  faults       1 of 2 items passed
        fail bank_pins_to_die_edge: the command exited with 0 and did not print "faces the die's edge"
  SIGNOFF FAIL rfe_slice (not signed off): 25 passed; failed: faults; open: mutants, slack

The slack items are the 3.3 ps hold miss on ``rst_core_n`` at the fast corner in both modes. The mutant item is the slice's 25 of 30 against a bar of 26.

The fault failed because the command copies a project this large without its larger built files. Asked to check the planted DEF, make found the slice's databases missing and rebuilt the slice from its floorplan, which overwrote the planted DEF, so the check saw a good layout. The fault now runs the floorplan check on the DEF as it stands (``make slice-check-now``), and ``--only faults`` catches both of the slice's faults. With that fix the slice's verdict would be SIGNOFF OPEN. The whole run was not repeated.

The figures of this run are in runs/signoff.csv. Timing and power that involve the SRAMs rest on typical-only views and are estimates.
