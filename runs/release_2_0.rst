Release 2.0
===========

``make signoff THREADS=8`` ran in a fresh clone of commit d591826 with an
empty build folder, beside the locked limits. It built release 2.0 from the
RTL to GDS and ran the whole sign-off of ``aucuba_io`` beside ``aucuba``,
then the project's own checks. It took 57 minutes, 48 of them in the DRC
deck. Then ``make power-virus``, ``make views`` and ``make layout-image``
ran in the same clone, the layout's power under release 1.3's virus
(``signoff/aucuba_parity.toml --only power,ir``), and the sign-off with the
release bars.

The DEF's COMPONENTS section hashes to
``66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9``, and
the DEF equals, but for its header, the one built in a working tree from
commit fa29746, on which the ECO cases, the record figures and the strict
antenna deck were run (records *Metal-only ECO on release 2.0* and
*Power recovery*).

Verdicts
--------

The chip ended::

  OPEN  electrical   13 of 19 items passed, 106 s
  PASS  slack        42 of 42 items passed, 118 s
  PASS  gatesim      24 of 24 items passed, 212 s
  PASS  power        4 of 4 items passed, 254 s
  PASS  rtl          6 of 6 items passed, 371 s
  PASS  ir           2 of 2 items passed, 397 s
  PASS  mutants      2 of 2 items passed, 475 s
  PASS  lvs          27 of 27 items passed, 1052 s
  PASS  drc          3 of 3 items passed, 2888 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       11 of 11 items passed, 106 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN aucuba (not signed off): 30 passed; open: electrical;
  not applicable: frozen, rebuilt, levels
  SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic,
  liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

(12 of the 34 lines of the chip; every other check passed or was not
applicable.) The six open items of electrical are the readout pads' load
at the three corners in both modes, under the row
``aucuba:electrical:capacitance/*`` of ``signoff/pending``. The goals hold
the power (51.277 mW against 52.0), the throughput and the die area. The
faults check planted the ten faults of the read-back lost flag and the
bank taken from the strip index, and each failed the bench.

The project's own checks printed::

  clock tree: passed (insertion at most 3.5 ns, skew at most 0.6 ns)
  TM2.bR: passed
  chain lengths 2621 2623 2623 2623, 10490 in all, 10490 flip-flops in the netlist and 32 spares besides
  SCAN SHIFT PASS: 4 chains, 10490 flip-flops, 5246 random bits through each
  sram models: 3 passed, 0 failed
  ok   utilization 52.33% with spares (52.05% without), target 52.0% +- 0.5
  floorplan check: passed
  four-state bench: 12 passed, 0 failed

and ``make signoff`` exited 0.

Release bars
------------

``signoff run signoff/aucuba.toml --release -j 8`` ran once in the same
clone (22 minutes, 20 of them in the DRC deck). Under the release bars
nothing may be open, so the pending row no longer holds. The chip ended::

  FAIL  electrical   13 of 19 items passed, 111 s
  PASS  lvs          27 of 27 items passed, 1088 s
  PASS  drc          3 of 3 items passed, 1201 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       11 of 11 items passed, 94 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL aucuba (not signed off): 30 passed; failed: electrical;
  not applicable: frozen, rebuilt, levels

It fails on the readout pad load alone, the item of ``signoff/pending``,
as the chip did at releases 1.1 to 1.3.

Worst paths against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release_1_3
     - release_2_0
   * - worst setup, all modes and corners
     - +0.108 ns, sys_rst_n to its synchronizer
     - +0.099 ns, the same path
   * - worst hold, fast corner
     - +0.081 ns
     - +0.099 ns, u_mbist.address[0] to the gated bist_addr[0]
   * - readout clock-to-out, slow
     - 8.34 ns
     - 8.41 ns
   * - core_clk tree, slow, func
     - 1,902 buffers, 2.370 to 2.523 ns
     - 1,657 buffers, 2.237 to 2.385 ns
   * - sys_clk tree, slow, func
     - 115 buffers, 2.422 to 2.545 ns
     - 117 buffers, 2.219 to 2.379 ns
   * - clock gates
     - 19
     - 96
   * - cell area, routed utilization
     - 969,285 um2, 52.28%
     - 970,655 um2, 52.33%

The worst setup path is still the sys_rst_n bound, whose delay cells serve
the hold check that sign-off makes at that flop's D pin in scan shift
(record *Release 1.1*). The clock-to-out's worst path runs from the
serializer's out_valid register through an OR gate to the pads' output
enable. The sys_clk tree reaches the register 0.26 ns earlier than in
release 1.3, but repair left the OR gate driving six loads (0.25 pF)
where release 1.3's drove one buffer, so the register and the gates take
0.37 ns more (1.47 against 1.10 ns, both from a timing run on each
release's DEF and SPEF at the slow corner). The path keeps 2.8 ns of
slack, which is why repair leaves it.

Timing
------

Made by ``scripts/timing_table.py`` from the sign-off folder and the
project's clock tree reports (both of run release_2_0, commit d591826).
Setup is judged at the slow corner and hold at the fast one.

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
     - +0.099 ns
     - met
     - build/signoff/aucuba
   * - hold slack, func, fast_1p32V_m40C
     - at least 0
     - +0.099 ns
     - met
     - build/signoff/aucuba
   * - setup slack, shift, slow_1p08V_125C
     - at least 0
     - +22.606 ns
     - met
     - build/signoff/aucuba
   * - hold slack, shift, fast_1p32V_m40C
     - at least 0
     - +0.099 ns
     - met
     - build/signoff/aucuba
   * - ADC lanes input, 32 ports
     - 12 ns setup, 2 ns hold on sys_clk
     - 12 / 2 ns in the SDC, setup slack +6.926 ns (slow_1p08V_125C) and hold slack +2.674 ns (fast_1p32V_m40C)
     - met
     - build/signoff/aucuba
   * - cmd_in input, 1 port
     - 10 ns setup, 0 ns hold on sys_clk
     - 10 / 0 ns in the SDC, setup slack +9.531 ns (slow_1p08V_125C) and hold slack +0.999 ns (fast_1p32V_m40C)
     - met
     - build/signoff/aucuba
   * - tok_in input, 1 port
     - 13 ns setup, 0 ns hold on sys_clk
     - 13 / 0 ns in the SDC, setup slack not reported (setup check pass) and hold slack not reported (hold check pass)
     - met
     - build/signoff/aucuba
   * - readout bus output, 11 ports
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +2.835 ns (slow_1p08V_125C) and hold slack +2.226 ns (fast_1p32V_m40C)
     - met
     - build/signoff/aucuba
   * - busy output, 1 port
     - 13 ns into 10 pF
     - 13 ns into 10 pF in the SDC, setup slack +3.480 ns (slow_1p08V_125C) and hold slack +2.537 ns (fast_1p32V_m40C)
     - met
     - build/signoff/aucuba
   * - clock-to-out, sys_clk pin to out_data[0], slow_1p08V_125C
     - at most 12 ns
     - 8.414 ns (period less uncertainty, output delay and output slack)
     - met
     - build/signoff/aucuba
   * - output pad load, slow_1p08V_125C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.35 pF against 10.00 pF
     - not met (check open)
     - build/signoff/aucuba
   * - output pad load, fast_1p32V_m40C
     - within the pads' delay tables
     - 10 pins over, worst g_out_pad[0].u_pad/pad 10.32 pF against 10.08 pF
     - not met (check open)
     - build/signoff/aucuba
   * - clock pin slew, typ_1p20V_25C
     - at most 150 ps
     - 53.7 ps
     - met
     - build/signoff/aucuba
   * - core_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.385 ns, 0.148 ns (10061 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, func, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.379 ns, 0.159 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.007 ns, 0.076 ns (10061 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, func, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.006 ns, 0.078 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.351 ns, 0.148 ns (10061 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, shift, slow
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 2.397 ns, 0.159 ns (443 sinks)
     - met
     - build/checks/clock_tree
   * - core_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 0.994 ns, 0.076 ns (10061 sinks)
     - met
     - build/checks/clock_tree
   * - sys_clk tree, shift, fast
     - insertion at most 3.5 ns, skew at most 0.6 ns
     - 1.006 ns, 0.078 ns (443 sinks)
     - met
     - build/checks/clock_tree

Power virus and IR
------------------

``make power-virus`` on the sign-off folder gave the bench figures (160.0
strips per us, 4.000 bus cycles per word, 48 triggers accepted and none
refused) and 51.28 mW at the typical corner. Every pin had an activity
(155,185 of 155,185). The banks' Q pins toggle 0.72 to 0.81 times per
rising edge of their own gated clock (0.765 over all 6,656), and each bank
clock runs at 5 MHz::

  CM banks (flop Q)         6656  6144  3.82e+06  5e+06  0.0318  0.765
  CM bank values (flop Q)   3072  3072  4.14e+06  5e+06  0.0345  0.829
  CM bank excess (flop Q)   3328  3072  3.82e+06  5e+06  0.0318  0.765
  CM banks (gated clock)    6656  6656  9.99e+06  1e+07  0.0833  -
  32 banks, 32 clocked, per edge from 0.721 to 0.813

Power by unit in mW, put side by side by ``scripts/power_compare.py`` from
the unit tables of ``make power-virus``. 1.3_old is release 1.3 under its
own virus (run release_1_3, the fix's layout). 1.3_new is release 1.3's
base layers under the new virus, a power and ir run of the sign-off
command on the base layout of run release_1_3, in a checkout of commit
89edee0 with the new case in place of the old. 2.0_old and 2.0_new are
release 2.0's layout under the old virus (``signoff/aucuba_parity.toml
--only power,ir``) and under the new one (run release_2_0)::

                    1.3_old  1.3_new  2.0_old  2.0_new
  unit                                                
  clock trees         9.483    9.477    7.587    7.587
  pipe0 cm            9.396    9.031    4.272    5.656
  pipe1 cm            9.304    9.159    4.350    5.535
  SRAMs               8.953    9.044    8.957    9.051
  pads                7.327    7.350    7.330    7.353
  pipe1 fir           4.288    4.296    4.298    4.309
  pipe0 fir           4.195    4.201    4.229    4.235
  core cfg            1.282    1.318    0.198    0.251
  core adc            0.967    0.966    0.968    0.969
  evt_builder         0.927    0.927    0.332    0.332
  pipe0 clus          0.746    0.795    0.744    0.787
  pipe1 clus          0.734    0.781    0.744    0.792
  pipe1 ped           0.658    0.743    0.681    0.773
  pipe0 thr           0.638    0.672    0.640    0.676
  pipe1 thr           0.631    0.645    0.651    0.660
  pipe0 ped           0.618    0.717    0.628    0.733
  pipe0 event ring    0.508    0.508    0.509    0.510
  pipe1 event ring    0.508    0.508    0.510    0.510
  core trig           0.459    0.459    0.096    0.096
  core mbist          0.448    0.448    0.205    0.206
  core phase          0.097    0.097    0.094    0.094
  core cmd            0.086    0.086    0.085    0.085
  chip top            0.024    0.018    0.017    0.017
  pipe0 other         0.021    0.021    0.021    0.021
  pipe1 other         0.021    0.021    0.021    0.021
  core top            0.013    0.013    0.012    0.012
  scan                0.009    0.009    0.007    0.007
  rest (no rule)      0.000    0.000    0.000    0.000
  fill and antenna    0.000    0.000    0.000    0.000
  total              62.341   62.309   48.186   51.277

  PASS no unit outside the delay lines draws less under 2.0_new than under 2.0_old

Under the new virus every unit outside the delay lines draws at least as
much as under the old one, and the lines draw 2.57 mW more, which the old
virus would have hidden. Release 1.3 draws about the same under both
viruses (62.31 against 62.34 mW), so the fall from 62.34 to 51.28 mW is
the design's: 7.5 mW less in the lines, 1.9 mW in the trees and 2.2 mW
in the register file, trigger control, event builder and BIST, against
0.6 mW more in the SRAMs and the stages that the new virus keeps busier. The parity run
wrote SPEF for the typical corner alone, so its power was not taken at
the other corners.

.. list-table:: Power and drop at the corners
   :header-rows: 1
   :widths: 34 22 22 22

   * - case
     - power
     - VDD, VSS drop
     - release 1.3
   * - typical (signed off)
     - 51.28 mW
     - 3.60 mV, 3.97 mV
     - 62.34 mW, 4.13 mV, 4.74 mV
   * - 1.25 times the typical
     - 64.10 mW (core rails 54.9 mW)
     - 4.50 mV (0.38%), 4.96 mV (0.41%)
     - 5.16 mV, 5.93 mV
   * - slow corner
     - 42.83 mW
     - 3.37 mV, 3.70 mV
     - 52.10 mW, 3.82 mV, 4.40 mV
   * - fast corner
     - 63.18 mW
     - 4.02 mV, 4.43 mV
     - 76.68 mW, 4.61 mV, 5.30 mV
   * - typical, Liberty copy with the unconditional tables limited
     - 43.88 mW
     -
     - 51.74 mW

The drops count the core rails only, without the pads' 7.35 mW. Limits:
19.2 mV at virus power and 24 mV at 1.25 times (1.6% and 2% of 1.2 V).

The hot spots of both rails lie in the FIR arrays, as in release 1.3.
The delay lines, which held none of the five worst in release 1.3 either,
now draw less.

.. list-table:: Worst drop spots
   :header-rows: 1
   :widths: 12 44 44

   * - rail
     - release_2_0
     - release_1_3
   * - VDD
     - 3.60 mV at (1094, 1198) um, pipe1 FIR; then 3.59 mV at (1001, 1078),
       pipe1 FIR
     - 4.13 mV at (693, 1092) um, pipe1 FIR; then 4.01 mV at (844, 1108),
       pipe1 FIR
   * - VSS
     - 3.97 mV at (1055, 1142) um, pipe1 FIR; then 3.81 mV at (634, 1331),
       pipe0 FIR
     - 4.74 mV at (704, 1088) um, pipe1 FIR; then 4.63 mV at (915, 1126),
       pipe1 FIR

Views
-----

``make views`` built the views from the layout and its sign-off run and
read each back (``READ VIEWS: 0 failed``). The scan view lists the four
chains and the 32 unused spare flops apart.

Antennas
--------

The stricter copy of the kit's antenna deck, which does not count a diode
that only a higher metal joins, ran on the GDS built in the working tree
from the same DEF (31 minutes, made at run time from the kit's deck). Its
report has no marker in any of its 31 rules.

Not run
-------

The chip was not timed on a characterized pad view, since none exists.
The timing models of the views were not compared with flat timing at a
higher level. DRC, LVS and antenna checks were not run on the ECO
variants of release 2.0. The chip-level proofs of three mutant survivors
ran out of time (*Aucuba-SPP verification plan*, Mutants out of reach).
CI (``.ci/run``) ran on commit 8c59817, which differs from the release
commit in documents, run records and the mutant proof scripts alone, in a
clone with an empty HOME: 15 passed, 0 failed (the case comparison and the
virus properties among them), in 7.0 minutes.
