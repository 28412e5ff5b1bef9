Release 1.1
===========

``make signoff THREADS=8`` ran in a fresh clone of commit 3a14770 with an
empty build folder, beside the locked limits. It built the chip from RTL
to GDS, ran the sign-off of both levels, ``aucuba_io`` beside ``aucuba``,
and then the project's own checks. It took 56 minutes, and the DRC deck
alone ran 49 of them. Then ``make views`` and ``make power-virus`` ran in
the same clone, and finally the sign-off command with the release bars on
each level.

The chip's design, constraints and flow are those of release 1.0, and the
layout is the same: every figure below equals that of run release_1_0,
and the timing table that ``scripts/timing_table.py`` made of this run
differs from release 1.0's in the run's name alone.

Verdicts
--------

The chip ended::

  PASS  bench        16 of 16 items passed, 20 s
  PASS  coverage     3 of 3 items passed, 106 s
  PASS  equiv        6 of 6 items passed, 130 s
  OPEN  electrical   13 of 19 items passed, 132 s
  PASS  corners      12 of 12 items passed, 134 s
  PASS  slack        42 of 42 items passed, 136 s
  PASS  sdc          21 of 21 items passed, 195 s
  PASS  ir           2 of 2 items passed, 519 s
  PASS  rtl          6 of 6 items passed, 559 s
  PASS  mutants      2 of 2 items passed, 564 s
  PASS  lvs          27 of 27 items passed, 1248 s
  PASS  drc          3 of 3 items passed, 2920 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN aucuba (not signed off): 29 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults

(13 of the 34 lines; every other check passed or was not applicable.) The
six open items of electrical are the readout pads' load at the three
corners in both modes, the first row of ``signoff/pending``. The readout
pad level ended::

  OPEN  reference    0 of 1 items passed, 0 s
  OPEN  logic        0 of 1 items passed, 0 s
  OPEN  liberty      0 of 1 items passed, 0 s
  OPEN  arcs         0 of 1 items passed, 0 s
  PASS  lock         2 of 2 items passed, 0 s
  N/A   spec         stretch row c2p_rise_10pf, not measured: 3 of 3 runs
        gave no value: at slow_1p08V_125C, ngspice had not finished after
        5 minutes (patience = 3 triples every time-out) ...
  SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic,
  liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

Its four open checks have nothing to judge, because no corner has a
characterized Liberty (record *Readout pad views*). The one-point bench
ran again at all three corners and ended at none. The project's own checks
then printed::

  clock tree: passed (insertion at most 3.5 ns, skew at most 0.6 ns)
  TM2.bR: passed
  SCAN SHIFT PASS: 4 chains, 10473 flip-flops, 5238 random bits through each
  sram models: 3 passed, 0 failed
  four-state bench: 12 passed, 0 failed

and ``make signoff`` exited 0.

Release bars
------------

``signoff run --release`` ran once on each level in the same clone (the
chip took 23 minutes with 8 threads). Under the release bars nothing may
be open, so the pending rows no longer hold. The chip ended::

  FAIL  electrical   13 of 19 items passed, 106 s
        fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
             g_out_pad[0].u_pad/pad 1.035e+04 fF (at most 1e+04) ...
  PASS  drc          3 of 3 items passed, 1336 s
        note: the kit's extra rules were not run: this is a release of
              over 10,000 cells
  SIGNOFF FAIL aucuba (not signed off): 29 passed; failed: electrical;
  not applicable: frozen, rebuilt, levels, faults

on the same six items of electrical and nothing else, and the readout pad
level ended::

  ERROR logic        0 of 1 items passed, 0 s
  ERROR liberty      0 of 1 items passed, 0 s
  ERROR reference    0 of 1 items passed, 0 s
  ERROR arcs         0 of 1 items passed, 0 s
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF FAIL aucuba_io (not signed off): 1 passed; failed: logic,
  liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

on its four checks with no Liberty to judge. Neither level passes the
release bars, for the reasons in ``signoff/pending``.

What the DRC check leaves uncounted
-----------------------------------

The drc check runs the kit's deck on the whole GDS, but it reads the kit's
own cells (the SRAM macros, the pads, the bond pad, fillers and corners)
as black boxes. Its note for this run::

  note: not counted: 848 markers inside black boxes, where a bond pad
  meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
  Pad.fR_TM1, Pad.fR_TM2)

Pad.fR is a recommended rule of the kit's deck (section 6.9, run only with
its recommended rules): every metal that leaves a pad opening should run
on for at least 7.00 um outside it. The markers lie where the bond pad
cell sits on its I/O cell, inside the kit's cells and in metal that the
project does not draw, on Metal2 to TopMetal2. The project has not checked
them further. Every marker outside the kit's cells is counted, and there
are none.

The chip's worst setup path
---------------------------

The worst setup slack of the chip, +0.115 ns at the slow corner in
operation, is not a register path. It is the 5 ns bound from the sys_rst_n
pad to the first stage of its synchronizer, and six delay cells take
3.26 ns of it (from 1.29 ns after the pad to 4.55 ns). core_rst_n's path
has +0.309 ns in the same way. The worst register path has +0.749 ns
(event bank read into its output register).

The cells are hold repair for scan shift. In shift the first stage takes
its scan input, not D, but the kit's scan flop (sg13g2_sdfrbpq_1) gives
its hold arc on D no condition on SCE, so the timer checks hold at D in
shift too, with the reset pad's input delay of 0 ns against scan_clk.
Operation has a false path for hold there, and the repair's view of the
modes keeps the reset pads at 0 ns in shift (flow/repair_shift.sdc).
``make reset-hold`` (added after the release commit, and run in the same
clone) reports that check on this run's layout and SPEF at the fast
corner::

     0.04    0.04 ^ u_pad_sys_rst_n/p2c (sg13g2_IOPadIn)
     0.12    0.16 ^ hold17731/X (sg13g2_dlygate4sd2_1)
     ...
     0.12    1.22 ^ hold17710/X (sg13g2_dlygate4sd2_1)
     0.00    1.22 ^ u_sys_rst_sync.stage1_n$_DFF_P_/D (sg13g2_sdfrbpq_1)
     ...
     0.00    1.04 ^ u_sys_rst_sync.stage1_n$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    -0.10    0.99   library hold time
             0.23   slack (MET)

The sign-off slack check reports the same hold, +0.227 ns for sys_rst_n
and +0.254 ns for core_rst_n (shift, fast corner). Without the 1.18 ns of
the six cells the sys_rst_n check would miss by about 0.95 ns. The cells
therefore serve a check that sign-off makes, and they stay, as does the
5 ns bound.

Timing
------

Made by ``scripts/timing_table.py`` from the run's folder and the project's
clock tree reports (both of run release_1_1, commit 3a14770). Setup is
judged at the slow corner and hold at the fast one.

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
     - release_1_1 (build/signoff/aucuba)
   * - hold slack, func, fast_1p32V_m40C
     - at least 0
     - +0.090 ns
     - met
     - release_1_1 (build/signoff/aucuba)
   * - setup slack, shift, slow_1p08V_125C
     - at least 0
     - +22.760 ns
     - met
     - release_1_1 (build/signoff/aucuba)
   * - hold slack, shift, fast_1p32V_m40C
     - at least 0
     - +0.090 ns
     - met
     - release_1_1 (build/signoff/aucuba)
   * - ADC lanes input, 32 ports
     - 12 ns setup, 2 ns hold on sys_clk
     - 12 / 2 ns in the SDC, setup slack +7.442 ns (slow_1p08V_125C) and hold slack +2.569 ns (fast_1p32V_m40C)
     - met
     - release_1_1 (build/signoff/aucuba)
   * - cmd_in input, 1 port
     - 10 ns setup, 0 ns hold on sys_clk
     - 10 / 0 ns in the SDC, setup slack +9.463 ns (slow_1p08V_125C) and hold slack +1.022 ns (fast_1p32V_m40C)
     - met
     - release_1_1 (build/signoff/aucuba)
   * - tok_in input, 1 port
     - 13 ns setup, 0 ns hold on sys_clk
     - 13 / 0 ns in the SDC, setup slack not reported (setup check pass) and hold slack +1.065 ns (fast_1p32V_m40C)
     - met
     - release_1_1 (build/signoff/aucuba)
   * - readout bus output, 11 ports
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.312 ns (slow_1p08V_125C) and hold slack +2.210 ns (fast_1p32V_m40C)
     - met
     - release_1_1 (build/signoff/aucuba)
   * - busy output, 1 port
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.663 ns (slow_1p08V_125C) and hold slack +2.539 ns (fast_1p32V_m40C)
     - met
     - release_1_1 (build/signoff/aucuba)
   * - clock-to-out, sys_clk pin to out_sof, slow_1p08V_125C
     - at most 12 ns
     - 7.937 ns (period less uncertainty, output delay and output slack)
     - met
     - release_1_1 (build/signoff/aucuba)
   * - output pad load, slow_1p08V_125C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.35 pF against 10.00 pF
     - not met (check open)
     - release_1_1 (build/signoff/aucuba)
   * - output pad load, fast_1p32V_m40C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.32 pF against 10.08 pF
     - not met (check open)
     - release_1_1 (build/signoff/aucuba)
   * - clock pin slew, typ_1p20V_25C
     - at most 150 ps
     - 53.4 ps
     - met
     - release_1_1 (build/signoff/aucuba)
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

Power virus and IR
------------------

``make power-virus`` on this run's folder gave the figures of release 1.0
(the bench: 160.0 strips per us, 4.000 bus cycles per word, 48 triggers
accepted and none refused; 62.39 mW at the typical corner).

========================  ==========  ==========  ===========
case                      VDD         VSS         limit
========================  ==========  ==========  ===========
virus power (signed off)  4.00 mV     4.65 mV     19.2 mV
1.25 times virus power    5.00 mV     5.81 mV     24 mV
slow corner's power       3.73 mV     4.34 mV
fast corner's power       4.46 mV     5.19 mV
========================  ==========  ==========  ===========

Views
-----

``make views`` built the views of release 1.0 from this run and read each
back (``READ VIEWS: 0 failed``). The clock to out_data[0] of the timing
models is 4.474, 2.588 and 1.725 ns at the slow, typical and fast
corners. No view of the readout pad beyond 10 pF exists, so none goes out,
and the views carry the kit's pad library as before.

Not run
-------

The chip was not timed on a characterized pad view (``--only
electrical,corners,sdc,slack`` with the new libraries), since none exists.
The pad comparison check has no view to judge, so ``make signoff`` does
not run it. It runs in ``make checks-refuse`` on the kit's own view and on
two bad copies. The timing models of the views were not compared with
flat timing at a higher level. The mutant proofs and the stricter antenna
deck were not repeated, since the layout and the RTL are those of release
1.0. CI (``.ci/run``) ran on commit 3a14770 in a clone with an empty HOME:
13 passed, 0 failed, in 7.6 minutes.
