First make signoff from a clean checkout
========================================

``make signoff`` ran in a fresh clone of the repository with an empty build
folder: synthesis, floorplan, placement and scan, clock trees, routing,
finish with seal ring and fill, the whole sign-off run, and the project's
own checks. It rebuilt the layout of run signoff_second exactly (the same
figures to the last digit) and ended::

  PASS  structure    7 of 7 items passed, 18 s
  OPEN  electrical   13 of 19 items passed, 99 s
  PASS  drc          3 of 3 items passed, 2515 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN aucuba (not signed off): 28 passed; open: electrical;
  not applicable: lock, frozen, rebuilt, levels, faults
  clock tree: passed (insertion at most 3.5 ns, skew at most 0.6 ns)
  TM2.bR: passed
  SCAN SHIFT PASS: 4 chains, 10471 flip-flops, 5236 random bits through each
  four-state bench: 12 passed, 0 failed

The lock check was not applicable in the clone, which has no locked limits
beside it; it passed in the working checkout (run signoff_second). The one
open item is the readout pads' load past their Liberty tables, listed in
``signoff/pending``. With the lockup latches listed under ``[[allow]]``,
structure now passes, so every other check of the sign-off command passes.
