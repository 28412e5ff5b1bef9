Release 1.3
===========

``make signoff THREADS=8`` ran in a fresh clone of commit 89edee0 with an
empty build folder, beside the locked limits. It built release 1.2's
chip from the frozen RTL to GDS, applied the read-back lost fix to its
routed DEF with the ECO stage (record *Read-back lost fix*), synthesized
the fix's patched RTL, and ran the whole sign-off of the three
configurations, ``aucuba_io`` beside ``aucuba``, then ``aucuba_fix``,
with the project's own checks on the base and on the fix. It took 2 hours
and 0 minutes, 56 and 51 minutes of it in the two DRC runs. Then
``make views``, ``make power-virus`` and ``make layout-image`` ran in the
same clone, and the sign-off command with the release bars on the fix.

The base DEF's COMPONENTS section hashes to
``37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79``, the
hash of release 1.2, and the ECO stage accepted it::

  eco: start build/flow/results/ihp-sg13g2/aucuba/base/6_final.def is release base (components 37b408ca5bf86183)

The fix's DEF has the same component hash, since it changes no cell, and
equals the one built in the working tree byte for byte but for its
header.

Verdicts
--------

The fix, release 1.3, ended::

  PASS  frozen       9 of 9 items passed, 175 s
  OPEN  electrical   13 of 19 items passed, 106 s
  PASS  slack        42 of 42 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  gatesim      24 of 24 items passed, 248 s
  PASS  mutants      2 of 2 items passed, 495 s
  PASS  rtl          6 of 6 items passed, 496 s
  PASS  lvs          27 of 27 items passed, 1241 s
  PASS  drc          3 of 3 items passed, 3051 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       10 of 10 items passed, 88 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN aucuba_fix (not signed off): 31 passed; open: electrical;
  not applicable: rebuilt, levels

(12 of the 34 lines; every other check passed or was not applicable.)
The six open items of electrical are the readout pads' load at the three
corners in both modes, under the row ``aucuba_fix:electrical:capacitance/*``
of ``signoff/pending``. The frozen check found no change in base_layers,
placement, pins, pin_order, outline or the four top metal and via layers,
and the goals hold cells_added, cells_removed, cells_resized and
cells_moved at 0 (nets_rerouted 40). The faults check planted the ten
faults of the new logic and each failed the bench. The base ended as
release 1.2 did::

  SIGNOFF OPEN aucuba (not signed off): 29 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic,
  liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

The project's own checks on the base printed the lines of release 1.2
(clock tree passed, TM2.bR passed, scan shift through 10,473 flops, SRAM
models 3 passed, utilization 52.28%, floorplan check passed, four-state
bench 12 passed), and on the fix::

  floorplan check: passed
  TM2.bR: passed
  SCAN CHAINS PASS: lengths 2617 2619 2619 2619, 10474 scan flops, all on a chain,
    and 31 spare flops, 1 of the chain flops spares put to use
  SCAN SHIFT PASS: 4 chains, 10474 flip-flops, 5238 random bits through each
  clock tree: passed (insertion at most 3.5 ns, skew at most 0.6 ns)
  four-state bench: 12 passed, 0 failed
  eco: the tie rule refused tests/cases/eco/empty_tie.eco

and ``make signoff`` exited 0.

Release bars
------------

``signoff run signoff/aucuba_fix.toml --release -j 8`` ran once in the
same clone (20 minutes of it in the DRC deck). Under the release bars
nothing may be open, so the pending row no longer holds. The fix ended::

  FAIL  electrical   13 of 19 items passed, 108 s
  PASS  frozen       9 of 9 items passed, 158 s
  PASS  lvs          27 of 27 items passed, 1078 s
  PASS  drc          3 of 3 items passed, 1176 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       10 of 10 items passed, 97 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL aucuba_fix (not signed off): 31 passed; failed: electrical;
  not applicable: rebuilt, levels

It fails on the readout pad load alone, the item of ``signoff/pending``,
as the chip did at releases 1.1 and 1.2.

Worst paths against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - release_1_2
     - release_1_3
   * - worst setup, func, slow (sys_rst_n to its synchronizer)
     - +0.108 ns
     - +0.108 ns
   * - worst hold, func and shift, fast
     - +0.081 ns
     - +0.081 ns
   * - readout clock-to-out, slow
     - 8.335 ns
     - 8.335 ns
   * - stage_word[0] D, setup, func, slow
     - +1.116 ns
     - +0.227 ns
   * - stage_word[1] D, setup, func, slow
     - +1.032 ns
     - +0.230 ns
   * - stage_word[10] D, setup, func, slow
     - +1.676 ns
     - +1.166 ns
   * - the flag's D, hold, func, fast
     - (tied)
     - +0.359 ns

The last four rows are the timer's figures at those endpoints with each
release's sign-off SPEF (record *Read-back lost fix*).

Timing
------

Made by ``scripts/timing_table.py`` from the fix's sign-off folder and the
project's clock tree reports on the fix's layout (both of run
release_1_3, commit 89edee0). Setup is judged at the slow corner and hold
at the fast one.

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
     - +0.108 ns
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - hold slack, func, fast_1p32V_m40C
     - at least 0
     - +0.081 ns
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - setup slack, shift, slow_1p08V_125C
     - at least 0
     - +22.471 ns
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - hold slack, shift, fast_1p32V_m40C
     - at least 0
     - +0.081 ns
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - ADC lanes input, 32 ports
     - 12 ns setup, 2 ns hold on sys_clk
     - 12 / 2 ns in the SDC, setup slack +7.437 ns (slow_1p08V_125C) and hold slack +2.646 ns (fast_1p32V_m40C)
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - cmd_in input, 1 port
     - 10 ns setup, 0 ns hold on sys_clk
     - 10 / 0 ns in the SDC, setup slack +9.590 ns (slow_1p08V_125C) and hold slack +0.955 ns (fast_1p32V_m40C)
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - tok_in input, 1 port
     - 13 ns setup, 0 ns hold on sys_clk
     - 13 / 0 ns in the SDC, setup slack not reported (setup check pass) and hold slack +1.006 ns (fast_1p32V_m40C)
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - readout bus output, 11 ports
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +2.914 ns (slow_1p08V_125C) and hold slack +2.337 ns (fast_1p32V_m40C)
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - busy output, 1 port
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.554 ns (slow_1p08V_125C) and hold slack +2.603 ns (fast_1p32V_m40C)
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - clock-to-out, sys_clk pin to out_data[0], slow_1p08V_125C
     - at most 12 ns
     - 8.335 ns (period less uncertainty, output delay and output slack)
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - output pad load, slow_1p08V_125C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.35 pF against 10.00 pF
     - not met (check open)
     - release_1_3 (build/signoff/aucuba_fix)
   * - output pad load, fast_1p32V_m40C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.32 pF against 10.08 pF
     - not met (check open)
     - release_1_3 (build/signoff/aucuba_fix)
   * - clock pin slew, typ_1p20V_25C
     - at most 150 ps
     - 53.7 ps
     - met
     - release_1_3 (build/signoff/aucuba_fix)
   * - core_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.523 ns, 0.152 ns (10045 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - sys_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.548 ns, 0.126 ns (443 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - core_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.059 ns, 0.078 ns (10045 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - sys_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.067 ns, 0.048 ns (443 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - core_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.523 ns, 0.152 ns (10045 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - sys_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.548 ns, 0.126 ns (443 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - core_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.060 ns, 0.078 ns (10045 sinks)
     - met
     - build/eco/readback_lost/clock_tree
   * - sys_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.059 ns, 0.048 ns (443 sinks)
     - met
     - build/eco/readback_lost/clock_tree

Power virus and IR
------------------

``make power-virus`` on the fix's sign-off folder gave the bench figures
of release 1.2 (160.0 strips per us, 4.000 bus cycles per word, 48
triggers accepted and none refused) and 62.34 mW at the typical corner,
against 62.33 mW. The register file unit draws 1.28 mW, and the drops are
those of release 1.2.

========================  ==========  ==========  ===========
case                      VDD         VSS         limit
========================  ==========  ==========  ===========
virus power (signed off)  4.13 mV     4.74 mV     19.2 mV
1.25 times virus power    5.16 mV     5.93 mV     24 mV
slow corner's power       3.82 mV     4.40 mV
fast corner's power       4.61 mV     5.30 mV
========================  ==========  ==========  ===========

Views
-----

``make views`` built the views from the fix's layout and its sign-off run
and read each back (``READ VIEWS: 0 failed``). The scan view shows chain
2 ending on ``spare_cfg3_flop`` and lists the other 31 spare flops apart.

Antennas
--------

The stricter copy of the kit's antenna deck, which does not count a diode
that only a higher metal joins, ran on the fix's GDS with KLayout (36
minutes, made at run time from the kit's deck, on the GDS built in the
working tree from the same DEF). Its report has no marker in any of its
31 rules.

Not run
-------

The chip was not timed on a characterized pad view, since none exists.
The timing models of the views were not compared with flat timing at a
higher level. The mutant proofs were not repeated on the patched RTL, so
the fifth survivor (the serializer's byte_count without reset) rests on
the proof made for release 1.2's RTL, in which that module is the same.
The release bars were run on the fix alone, since the base and the pad
level are those of release 1.2. CI (``.ci/run``) ran on commit e69c53a,
which differs from the release commit in documents and run records alone,
in a clone with an empty HOME: 14 passed, 0 failed (the fix's bench among
them), in 7.6 minutes.
