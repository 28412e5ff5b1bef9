Release 1.2
===========

``make signoff THREADS=8`` ran in a fresh clone of commit 3493fff with an
empty build folder, beside the locked limits. It built the chip from RTL
to GDS, with the spare cells in the placement stage and the area recovery
at the end of the global route, ran the sign-off of both levels,
``aucuba_io`` beside ``aucuba``, and then the project's own checks. It
took 53 minutes, 46 of them in the DRC deck. Then ``make views``,
``make power-virus`` and ``make reset-hold`` ran in the same clone, and
finally the sign-off command with the release bars on each level.

The release DEF's COMPONENTS section, built with ``THREADS=8``, has the
SHA-256 ``37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79``.
A metal-only ECO must start from a DEF with this hash (record *Metal-only
ECO, first trial*). The DEF equals the one of run spare_cells byte for
byte, and the GDS equals it in every record but the dates.

Verdicts
--------

The chip ended::

  PASS  placement    3 of 3 items passed, 53 s
  OPEN  electrical   13 of 19 items passed, 112 s
  PASS  slack        42 of 42 items passed, 115 s
  PASS  power        4 of 4 items passed, 318 s
  PASS  ir           2 of 2 items passed, 493 s
  PASS  rtl          6 of 6 items passed, 528 s
  PASS  lvs          27 of 27 items passed, 1192 s
  PASS  drc          3 of 3 items passed, 2756 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN aucuba (not signed off): 29 passed; open: electrical;
  not applicable: frozen, rebuilt, levels, faults

(9 of the 34 lines; every other check passed or was not applicable.) The
six open items of electrical are the readout pads' load at the three
corners in both modes, the first row of ``signoff/pending``. The drc check
counted no marker outside the kit's cells and noted the same 848 Pad.fR
markers inside them as release 1.1 (record *Release 1.1*, Verdicts). The
readout pad level ended as in release 1.1::

  PASS  lock         2 of 2 items passed, 0 s
  OPEN  logic, arcs, reference, liberty: 0 of 1 items passed each
  N/A   spec         stretch row c2p_rise_10pf, not measured: 3 of 3 runs
        gave no value: at slow_1p08V_125C, ngspice had not finished after
        5 minutes ...
  SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic,
  liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

The project's own checks then printed::

  clock tree: passed (insertion at most 3.5 ns, skew at most 0.6 ns)
  TM2.bR: passed
  SCAN SHIFT PASS: 4 chains, 10473 flip-flops, 5238 random bits through each
  sram models: 3 passed, 0 failed
  ok   utilization 52.28% with spares (52.01% without), target 52.0% +- 0.5
  floorplan check: passed
  four-state bench: 12 passed, 0 failed

and ``make signoff`` exited 0.

Release bars
------------

``signoff run --release`` ran once on each level in the same clone (the
chip took 19 minutes with 8 threads). Under the release bars nothing may
be open, so the pending rows no longer hold. The chip ended::

  FAIL  electrical   13 of 19 items passed, 81 s
  PASS  lvs          27 of 27 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 1145 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL aucuba (not signed off): 29 passed; failed: electrical;
  not applicable: frozen, rebuilt, levels, faults

and the readout pad level::

  SIGNOFF FAIL aucuba_io (not signed off): 1 passed; failed: logic,
  liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

Both fail on the items of ``signoff/pending`` alone, the readout pad load
and the pad view that could not be made, as at release 1.1.

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - groups
     - 50 (36 on a 6 x 6 grid, 14 at the control units and roots)
   * - cells
     - 632, of them 32 flops and 150 ties (1.55% of 40,767 placed cells)
   * - area
     - 7,657 um2 (0.79% of the cell area)
   * - routed utilization
     - 52.28% with the spares, 52.01% without
   * - placed utilization (CI's target 50.7% +- 2)
     - 50.66%
   * - worst distance to a group, logic cells / control units
     - 277.8 um / 163.5 um (bounds 300 and 200 um)
   * - spare flops on a chain, clocked, or resized
     - none

``make views`` lists the 32 spare flops in ``scan_spares.csv`` beside the
chains (``SCAN CHAINS PASS: lengths 2617 2619 2618 2619, 10473 scan
flops, all on a chain, and 32 spare flops``).

Worst paths against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - release_1_1
     - release_1_2
   * - sys_rst_n to its synchronizer (worst setup)
     - +0.115 ns
     - +0.108 ns
   * - core_rst_n to its synchronizer
     - +0.309 ns
     - +0.129 ns
   * - worst register path, func, slow
     - +0.749 ns, event bank read into its output register
     - +0.296 ns, u_cfg.u_queue.count into u_evt.u_serializer (sys_clk)
   * - worst hold, func and shift, fast
     - +0.090 ns
     - +0.081 ns
   * - readout clock-to-out, slow
     - 7.94 ns
     - 8.34 ns

The reset paths are still the 5 ns bounds with the delay cells of the
scan shift hold repair (record *Release 1.1*, The chip's worst setup
path). ``make reset-hold`` reports +0.18 ns and +0.25 ns of hold at the
two synchronizers' first stages in shift at the fast corner. The new
worst register path runs from the read-back queue's count on core_clk
into the serializer on sys_clk, through 2.56 ns of delay cells that hold
repair put in front of the serializer register. Both clock trees are
0.15 to 0.24 ns longer than at release 1.1 with 180 more buffers on
core_clk, and the clock-to-out grew by 0.4 ns, half of it from the longer
sys_clk tree (record *Spare cells*).

Timing
------

Made by ``scripts/timing_table.py`` from the run's folder and the project's
clock tree reports (both of run release_1_2, commit 3493fff). Setup is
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
     - +0.108 ns
     - met
     - release_1_2 (build/signoff/aucuba)
   * - hold slack, func, fast_1p32V_m40C
     - at least 0
     - +0.081 ns
     - met
     - release_1_2 (build/signoff/aucuba)
   * - setup slack, shift, slow_1p08V_125C
     - at least 0
     - +22.473 ns
     - met
     - release_1_2 (build/signoff/aucuba)
   * - hold slack, shift, fast_1p32V_m40C
     - at least 0
     - +0.081 ns
     - met
     - release_1_2 (build/signoff/aucuba)
   * - ADC lanes input, 32 ports
     - 12 ns setup, 2 ns hold on sys_clk
     - 12 / 2 ns in the SDC, setup slack +7.437 ns (slow_1p08V_125C) and hold slack +2.646 ns (fast_1p32V_m40C)
     - met
     - release_1_2 (build/signoff/aucuba)
   * - cmd_in input, 1 port
     - 10 ns setup, 0 ns hold on sys_clk
     - 10 / 0 ns in the SDC, setup slack +9.586 ns (slow_1p08V_125C) and hold slack +0.956 ns (fast_1p32V_m40C)
     - met
     - release_1_2 (build/signoff/aucuba)
   * - tok_in input, 1 port
     - 13 ns setup, 0 ns hold on sys_clk
     - 13 / 0 ns in the SDC, setup slack not reported (setup check pass) and hold slack +1.006 ns (fast_1p32V_m40C)
     - met
     - release_1_2 (build/signoff/aucuba)
   * - readout bus output, 11 ports
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +2.914 ns (slow_1p08V_125C) and hold slack +2.337 ns (fast_1p32V_m40C)
     - met
     - release_1_2 (build/signoff/aucuba)
   * - busy output, 1 port
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.558 ns (slow_1p08V_125C) and hold slack +2.602 ns (fast_1p32V_m40C)
     - met
     - release_1_2 (build/signoff/aucuba)
   * - clock-to-out, sys_clk pin to out_data[0], slow_1p08V_125C
     - at most 12 ns
     - 8.335 ns (period less uncertainty, output delay and output slack)
     - met
     - release_1_2 (build/signoff/aucuba)
   * - output pad load, slow_1p08V_125C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.35 pF against 10.00 pF
     - not met (check open)
     - release_1_2 (build/signoff/aucuba)
   * - output pad load, fast_1p32V_m40C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.32 pF against 10.08 pF
     - not met (check open)
     - release_1_2 (build/signoff/aucuba)
   * - clock pin slew, typ_1p20V_25C
     - at most 150 ps
     - 53.7 ps
     - met
     - release_1_2 (build/signoff/aucuba)
   * - core_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.523 ns, 0.152 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.545 ns, 0.123 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.059 ns, 0.078 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.066 ns, 0.049 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.523 ns, 0.152 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.545 ns, 0.123 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.060 ns, 0.078 ns (10044 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.058 ns, 0.049 ns (443 sinks)
     - met
     - build/checks/clock_tree

Power virus and IR
------------------

``make power-virus`` on this run's folder gave the bench figures of
release 1.1 (160.0 strips per us, 4.000 bus cycles per word, 48 triggers
accepted and none refused) and 62.33 mW at the typical corner, against
62.39 mW. The spares draw leakage alone, and the clock trees draw 9.48 mW
against 9.52 mW.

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

``make views`` built the views from this run and read each back (``READ
VIEWS: 0 failed``). The scan view lists the spare flops apart, and the
views carry the kit's pad library as before.

Antennas
--------

The stricter copy of the kit's antenna deck, which does not count a diode
that only a higher metal joins, ran on the GDS of this layout with KLayout
(33 minutes on one core, made at run time from the kit's deck, on the
GDS built in the working tree, which differs from the release GDS only in
its dates). Its report has no marker in any of its 31 rules.

Not run
-------

The chip was not timed on a characterized pad view, since none exists.
The timing models of the views were not compared with flat timing at a
higher level. The mutant proofs were not repeated, since the RTL is that
of release 1.0. The ECO trial is not part of the release (record
*Metal-only ECO, first trial*). CI (``.ci/run``) ran on commit f53c0f9,
which differs from the release commit in documents and run records
alone, in a clone with an empty HOME: 13 passed, 0 failed, in 6.7
minutes.
