Release 1.0
===========

``make signoff THREADS=8`` ran in a fresh clone of commit 3cab700 with an
empty build folder, beside the locked limits: synthesis, floorplan,
placement and scan, clock trees, routing, finish with seal ring and fill,
the whole sign-off run and the project's own checks. It took 52 minutes.
The DRC deck, the longest check, ran 44 minutes beside the others. Then ``make views``, ``make power-virus`` and ``make
layout-image`` ran in the same clone, and finally the sign-off command
with the release bars.

Verdict
-------

The sign-off command ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 20 s
  PASS  coverage     3 of 3 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 122 s
  OPEN  electrical   13 of 19 items passed, 126 s
  PASS  slack        42 of 42 items passed, 129 s
  PASS  clocks       10 of 10 items passed, 193 s
  PASS  gatesim      24 of 24 items passed, 273 s
  PASS  power        4 of 4 items passed, 280 s
  PASS  ir           2 of 2 items passed, 499 s
  PASS  rtl          6 of 6 items passed, 532 s
  PASS  mutants      2 of 2 items passed, 547 s
  PASS  lvs          27 of 27 items passed, 1108 s
  PASS  drc          3 of 3 items passed, 2658 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN aucuba (not signed off): 29 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults

(16 of the 34 lines; the other passing checks are size, structure,
antenna, placement, crossings, grid, parasitics, corners, exceptions, sdc,
constrained, macros, routing and goals.) The six failing items of
electrical are the readout pads' load at the three corners in both modes,
the one row of ``signoff/pending`` (record *Readout pad load*). The
project's own checks then printed::

  clock tree: passed (insertion at most 3.5 ns, skew at most 0.6 ns)
  TM2.bR: passed
  SCAN SHIFT PASS: 4 chains, 10473 flip-flops, 5238 random bits through each
  sram models: 3 passed, 0 failed
  four-state bench: 12 passed, 0 failed

and ``make signoff`` exited 0.

Release bars
------------

``signoff run signoff/aucuba.toml --release -j 8`` ran once in the same
clone (23 minutes). Under the release bars nothing may be open, so the
pending row no longer holds the readout pad load, and the run ends::

  FAIL  electrical   13 of 19 items passed, 96 s
        fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
             g_out_pad[0].u_pad/pad 1.035e+04 fF (at most 1e+04) ...
  PASS  drc          3 of 3 items passed, 1360 s
        note: the kit's extra rules were not run: this is a release of
              over 10,000 cells
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL aucuba (not signed off): 29 passed; failed: electrical;
  not applicable: frozen, rebuilt, levels, faults

It names the same six items of electrical, the readout pads' load at the
three corners in both modes, and nothing else. Every other check passes
with the same figures as the run above. The chip therefore does not pass
the release bars, for the one reason in ``signoff/pending``.

Timing
------

Made by ``scripts/timing_table.py`` from the run's folder and the project's
clock tree reports (both of run release_1_0, commit 3cab700). Setup is
judged at the slow corner and hold at the fast one. The typical corner
passes with more margin (setup +1.654 ns, hold +0.174 ns).

.. list-table:: Release timing
   :header-rows: 1
   :widths: 24 22 30 8 16

   * - item
     - target
     - measured
     - result
     - run
   * - setup slack, func, slow_1p08V_125C
     - at least 0
     - +0.115 ns
     - met
     - release_1_0 (build/signoff/aucuba)
   * - hold slack, func, fast_1p32V_m40C
     - at least 0
     - +0.090 ns
     - met
     - release_1_0 (build/signoff/aucuba)
   * - setup slack, shift, slow_1p08V_125C
     - at least 0
     - +22.760 ns
     - met
     - release_1_0 (build/signoff/aucuba)
   * - hold slack, shift, fast_1p32V_m40C
     - at least 0
     - +0.090 ns
     - met
     - release_1_0 (build/signoff/aucuba)
   * - ADC lanes input, 32 ports
     - 12 ns setup, 2 ns hold on sys_clk
     - 12 / 2 ns in the SDC, setup slack +7.442 ns (slow_1p08V_125C) and hold slack +2.569 ns (fast_1p32V_m40C)
     - met
     - release_1_0 (build/signoff/aucuba)
   * - cmd_in input, 1 port
     - 10 ns setup, 0 ns hold on sys_clk
     - 10 / 0 ns in the SDC, setup slack +9.463 ns (slow_1p08V_125C) and hold slack +1.022 ns (fast_1p32V_m40C)
     - met
     - release_1_0 (build/signoff/aucuba)
   * - tok_in input, 1 port
     - 13 ns setup, 0 ns hold on sys_clk
     - 13 / 0 ns in the SDC, setup slack not reported (setup check pass) and hold slack +1.065 ns (fast_1p32V_m40C)
     - met
     - release_1_0 (build/signoff/aucuba)
   * - readout bus output, 11 ports
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.312 ns (slow_1p08V_125C) and hold slack +2.210 ns (fast_1p32V_m40C)
     - met
     - release_1_0 (build/signoff/aucuba)
   * - busy output, 1 port
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.663 ns (slow_1p08V_125C) and hold slack +2.539 ns (fast_1p32V_m40C)
     - met
     - release_1_0 (build/signoff/aucuba)
   * - clock-to-out, sys_clk pin to out_sof, slow_1p08V_125C
     - at most 12 ns
     - 7.937 ns (period less uncertainty, output delay and output slack)
     - met
     - release_1_0 (build/signoff/aucuba)
   * - output pad load, slow_1p08V_125C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.35 pF against 10.00 pF
     - not met (check open)
     - release_1_0 (build/signoff/aucuba)
   * - output pad load, fast_1p32V_m40C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.32 pF against 10.08 pF
     - not met (check open)
     - release_1_0 (build/signoff/aucuba)
   * - clock pin slew, typ_1p20V_25C
     - at most 150 ps
     - 53.4 ps
     - met
     - release_1_0 (build/signoff/aucuba)
   * - core_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.305 ns, 0.172 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.412 ns, 0.139 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 0.969 ns, 0.081 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.008 ns, 0.054 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.306 ns, 0.172 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.412 ns, 0.139 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 0.970 ns, 0.081 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 0.999 ns, 0.054 ns (443 sinks)
     - met
     - build/checks/clock_tree



The insertion figure is the latest clock pin from the clock pad, and the
skew the spread of one tree's pins. tok_in's setup slack is not among the
reported paths, since no tok_in path is the worst of its endpoint; the
slack check passes for it.

The two measured results
------------------------

The power virus (bench test=virus, codes 0x55 and 0xAA on every lane,
every strip over threshold, 48 back-to-back triggers, tok_in high) gave
160.0 strips per us and 4.000 bus cycles per word, with 48 triggers
accepted and none refused. All 156,339 pins of the power run had an
activity from the simulation. The power is 62.39 mW at the typical corner,
55.1 mW of it on the core rails.

========================  ==========  ==========  ===========
case                      VDD         VSS         limit
========================  ==========  ==========  ===========
virus power (signed off)  4.00 mV     4.65 mV     19.2 mV
1.25 times virus power    5.00 mV     5.81 mV     24 mV
slow corner's power       3.73 mV     4.34 mV
fast corner's power       4.46 mV     5.19 mV
========================  ==========  ==========  ===========

The hot spots, the maps and the power by unit are in the record *Power
virus*.

Antennas
--------

Beside the sign-off's antenna check, a stricter copy of the kit's antenna
deck, which does not count a diode that only a higher metal joins, was run
on the release GDS with KLayout (37 minutes on one core, made at run time
from the kit's deck). Its report has no marker in any of its 31 rules.

Not run
-------

The timing models of the views were not compared with
flat timing at a higher level. The mutant proofs (``make mutant-proofs``,
about 45 minutes) were not repeated on this commit. CI (``.ci/run``) ran
on commit 3cab700 in a clone with an empty HOME: 11 passed, 0 failed.
