Transition bursts: power and static drop
========================================

Run burst_power_first, on release 2.0's layout of the chip and release
2.2's layout of the derivative (the release runs' routed netlists, DEF and
GDS), with the transition pattern sets of seed 2301 at four threads.

A burst switches the loaded state at 120 MHz, so its launch-to-capture
period was expected to draw several times the power virus. The plan scaled
scan shift's 36 mW at 50 ns to about 216 mW at 8.333 ns, and 15 to 22 mV
of drop at 1.25 times. We measured the worst bursts of each kind on both
chips, held them to the virus's limit of 2% of 1.2 V (24 mV) per rail at
1.25 times, and found far less. The worst case is 8.72 mV (0.73%) on the
chip and 9.73 mV (0.81%) on the derivative, both on VSS under the aligned
burst, with the launch-edge macro accesses that the power step leaves out
(see Macros in the window).

Workload
--------

Ranking
~~~~~~~

``scripts/burst_activity.py`` ranks every burst of a set by the activity of
its launch-to-capture period. This is a fast evaluation, not a
simulation. The routed netlist is compiled into zero-delay three-valued
code, one bit per pattern, and each burst kind is evaluated for all its
patterns at once. A set of 6,400 patterns takes about 90 seconds. The
evaluation follows the burst as built (test_mode and scan_en low, each
tree on its own pad, clock gates following their latched enables, resets
from the synchronizers) from the loaded state through every edge. Macro outputs are unknown, as in the
generator.

For each burst it counts, from edge 0 to edge 1:

* the data pins that change (each net that settles to another value, with
  its driver and every load pin),
* the clock pins that pulse, twice each,
* the flops whose state changes at edge 0, and the flops clocked,
* the access energy of every macro clock pin that pulses at edge 0, from
  the Liberty condition on its enables before or after the edge, whichever
  is larger (see Macros in the window). An unknown enable counts as its
  largest possible condition.

The ranking key is the period's energy, 13 fJ for each toggled pin plus
the macro accesses. The sign-off runs drew 12.7 to 14.2 fJ per counted pin
in the cells, on both chips, for all three kinds and both the early and
the final sets. Divided by the period, the energy gives an estimate of the
core power, pads left out.

As a check, the script compares its final state with the unload of every
pattern. Of the bits that the set and the evaluation both know, 65,178,368
agree on the chip and 66,939,625 on the derivative, and none differs.

Stimulus and testbench
~~~~~~~~~~~~~~~~~~~~~~

``scripts/burst_stimulus.py`` writes the tester cycles of the worst burst
of a kind, one hex word a cycle, for the testbench test ``scan_burst``. The
sequence is the tester's. The chains load through the scan pins in 50 ns
cycles (core_clk pulse at 0 ns, inputs at 5 ns, strobe at 45 ns). Then
come a dead cycle in which scan_en falls and the pattern's inputs are
applied, a dead cycle in which test_mode falls, and the burst in 8.333 ns
cycles. A core_clk pulse is high for the first half of a burst cycle, and
a sys_clk pulse is 12.5 ns long, so the sys burst puts its second edge
three cycles after the first. After the burst, test_mode and scan_en rise
in dead cycles, and the chains unload while a zero load shifts in.

The testbench compares every known unload bit of the pattern with the
scan outputs and fails on any difference, and on an input that changes in
a burst cycle. It marks the power window from 1 ns before edge 0 to 1 ns
before edge 1, which is one 8.333 ns period for the core and aligned
bursts and 25 ns for the sys burst. The bench log of the chip's core run
ends with::

  FIGURE window_start_ns 131399.000
  FIGURE window_end_ns 131407.334
  scan_burst: 15783 tester cycles, 2 runs of burst cycles, 10523 core_clk and 3507 sys_clk pulses in them, 10349 strobes compared
  BENCH PASS

Every pin had an activity from the simulation (155,185 on the chip). Every
strobe of each run matched, so the zero-delay simulation of the routed
netlist agrees with the generator's unload.

The power step measures each clock's period over the whole run. With the
load's 50 ns shifts in the majority, it read core_clk at 50 ns and refused
a window of one burst period ("the workload's window, 131399 to 131407 ns,
holds no whole cycle"), and a window over both burst edges as well. The
stimulus therefore
ends, after the last unload and outside the window, with both resets low,
test_mode low and both clocks free at 8.333 and 25 ns for twice as many
cycles as the shifts. The step then measures core_clk at 8.334 ns and
sys_clk at 25.002 ns. That tail draws nothing inside the window.

The sign-off configurations ``signoff/aucuba_burst.toml`` and
``signoff/aucuba_deep_burst.toml`` take the level's implementation settings
and limits as the shift ones do, with mode ``func``. ``make burst-power``
then runs the virus's analysis on each run folder (by unit, hot spots, the
three corners and 1.25 times) and holds the drop at 1.25 times to 2% per
rail with ``scripts/drop_limit.py``.

Macros in the window
--------------------

The power step weighs a macro access by the duty of the macro's enables
over the window. After edge 0 the enables are those of the access at edge
1, which lies outside the window, so the step charges the next access and
leaves out the one that edge 0 makes. Our first ranking counted toggles
alone. It picked core pattern 153 of the early set (1,536 patterns of
random fill), whose sign-off gave 3.5 mW of macros, while aligned pattern
644 gave 28.3 mW. The evaluation shows why. At edge 0, pattern 153 accesses macros for 289 pJ and pattern
644 for 13 pJ. With the enables after edge 0 it is the other way round,
6 pJ and 248 pJ.

We changed two things:

* The ranking charges each macro clock pin the larger of the two accesses,
  so the worst burst is worst under either weighting.
* ``scripts/burst_macro_ir.py`` repeats the drop at 1.25 times with each
  macro charged the larger of the run's power and its launch-edge access
  energy over the period, from the run's own IR deck.

Both drops are held to the limit. Liberty charges a single-port macro's
functional and BIST clock pins separately, and we follow it, which can
count two accesses where BIST_EN selects one.

Results
-------

Chip, transition set of c7fa7b1d6bb6ee7b... (6,321 patterns: 5,390 core,
293 sys, 638 aligned). The ranking's worst bursts are core pattern 2499,
sys pattern 5646 and aligned pattern 5749. Power in mW at the typical
corner:

==========================  ==========  =========  ============  ==============
unit                        core 2499   sys 5646   aligned 5749  virus (2.0)
==========================  ==========  =========  ============  ==============
SRAMs, power step           16.935      0.001      10.400        9.051
SRAMs, launch edge [#]_     48.731      0.001      60.323        \-
clock trees                 8.350       0.319      7.978         7.587
common-mode lines           15.059      0.008      12.226        11.191
FIR arrays                  8.845       0.001      8.408         8.544
other cells                 11.419      1.193      12.656        7.551
pads                        0.023       25.379     54.734        7.353
total, power step           60.629      26.901     106.403       51.277
cells and macros, launch    92.403      1.522      101.592       \-
estimate of the ranking     104.6       1.41       100.74        \-
==========================  ==========  =========  ============  ==============

.. [#] Each macro at the larger of the power step's figure and its
   launch-edge access energy over the period. The ranking's estimate takes
   the larger access on each clock pin instead, so it can exceed this row.

The worst static drop in mV, with the limit of 24 mV at 1.25 times:

==========================  =========  =========  ================  ================
case                        VDD typ    VSS typ    VDD 1.25 times    VSS 1.25 times
==========================  =========  =========  ================  ================
virus (release 2.0)         3.602      3.966      4.503             4.957
core 2499                   4.390      4.860      5.490             6.080
core 2499, launch-edge      \-         \-         7.310             8.100
sys 5646                    0.439      0.374      0.549             0.468
aligned 5749                3.890      4.390      4.860             5.490
aligned 5749, launch-edge   \-         \-         8.410             8.720
==========================  =========  =========  ================  ================

The worst case is VSS under the aligned burst with its launch-edge macro
accesses, 8.72 mV (0.73%), a third of the limit.

Derivative, transition set of 33d68741c58aa439... (6,487 patterns: 5,562
core, 302 sys, 623 aligned). The worst bursts are core pattern 1260, sys
pattern 5841 and aligned pattern 6343:

==========================  ==========  =========  ============  ==============
unit                        core 1260   sys 5841   aligned 6343  virus (2.2)
==========================  ==========  =========  ============  ==============
SRAMs, power step           23.887      0.002      14.414        9.353
SRAMs, launch edge          55.797      0.002      54.269        \-
clock trees                 7.331       0.353      9.059         7.506
common-mode lines           9.595       0.007      16.510        11.101
FIR arrays                  8.761       0.001      8.576         8.452
other cells                 12.280      1.182      11.876        7.688
pads                        0.027       22.191     57.103        7.355
total, power step           61.882      23.736     117.539       51.455
cells and macros, launch    93.765      1.545      100.291       \-
estimate of the ranking     109.97      1.49       109.36        \-
==========================  ==========  =========  ============  ==============

==========================  =========  =========  ================  ================
case                        VDD typ    VSS typ    VDD 1.25 times    VSS 1.25 times
==========================  =========  =========  ================  ================
virus (release 2.2)         3.59       4.24       4.48              5.30
core 1260                   4.370      5.320      5.470             6.650
core 1260, launch-edge      \-         \-         7.730             9.180
sys 5841                    0.346      0.392      0.433             0.490
aligned 6343                4.330      5.340      5.410             6.680
aligned 6343, launch-edge   \-         \-         7.800             9.730
==========================  =========  =========  ================  ================

The worst case is VSS under the aligned burst with its launch-edge macro
accesses, 9.73 mV (0.81%). The derivative's 1,024-word banks take 48 to
62 pJ an access in Liberty, against 36 to 48 pJ for the chip's 512-word
banks.

The sys burst clocks only the sys_clk domain (235 flops), so its cells
draw under 2 mW on both chips. Its pads draw 22 to 25 mW, because the
readout pads change into their 10 pF board loads in that window. The
aligned bursts' pads draw 55 to 57 mW for the same reason. The pads' current comes from the pad
supply, which the IR analysis leaves out, as for scan shift.

Why far less than the plan's estimate
-------------------------------------

The estimate assumed that every flop is clocked and half of them change.
In a burst the clock gates follow their enables, as in operation. Of the
chip's 10,522 flops, the worst core and aligned bursts clock 3,160 and
3,027 at edge 0, and 1,103 and 1,052 change. No burst of the set changes
more than 1,425. The common-mode lines clock 416 of their 6,656 bank
flops, where scan_en opens them all in shift. On the derivative the worst
core burst clocks none of them and the aligned one 624. The cells of the
launch period draw 38 to 46 mW on the two chips, against the virus's 35 mW
without pads and SRAMs. What the estimate did not foresee is the macros.
At the launch edge of the worst bursts nearly every macro is enabled at
once, which adds up to 60 mW and moves the worst nodes from the FIR arrays
to the event banks.

Hot spots
~~~~~~~~~

With the power step's figures, the hot spots lie where the virus puts
them, on the two FIR arrays and the pedestal and threshold stages, with
one beside the command receiver, and none is within 100 um of a macro.
With the launch-edge macro accesses the worst nodes move next to pipe1's
event banks:

====  ======================================  ======================================
rail  aligned 5749, power step (typ)          aligned 5749, launch edge (1.25 times)
====  ======================================  ======================================
VDD   3.89 mV at (1022, 1077), pipe1 FIR      8.41 mV at (1811, 609), pipe1 banks
VDD   3.86 mV at (1135, 1198), pipe1 FIR      8.26 mV at (1971, 609), pipe1 banks
VDD   3.86 mV at (672, 1236), pipe0 FIR       7.48 mV at (1651, 608), pipe1 banks
VSS   4.40 mV at (894, 1263), command         8.72 mV at (1921, 612), pipe1 banks
VSS   4.38 mV at (743, 1262), pipe0 ped       8.62 mV at (1770, 613), pipe1 banks
VSS   4.32 mV at (639, 1376), pipe0 thr       8.58 mV at (854, 1346), pipe0 FIR
====  ======================================  ======================================

Under the chip's core burst with its launch-edge accesses, the worst VDD
node lies beside pipe0's event banks at (1816, 1826), 7.31 mV, and the
worst VSS nodes on the FIR arrays, 8.10 mV. The launch-edge map is flat,
with the mean VSS drop at 0.82 of the worst.

On the derivative, the power step's hot spots lie on the FIR arrays and
the pedestal stages, with two VDD spots of 4.34 and 4.14 mV near pipe0's
and pipe1's event banks under the core burst. With the launch-edge
accesses the worst nodes are those next to pipe0's banks, 9.73 and 9.43 mV
on VSS at (2058, 1822) and (1902, 1822) under the aligned burst, and
9.18 mV at (1944, 1406) under the core burst.

Fill
----

The drop is within the limit with the fill as generated, on both chips and
for every burst kind, so no fill that toggles less is needed. The worst
burst uses 41% of the limit.

Commands
--------

::

  make burst-power BUILD=... BURST_SET=.../aucuba/transition/patterns.json
    python3 scripts/burst_activity.py --patterns $(BURST_SET) --netlist .../6_final.v --out .../burst_power/activity.tsv
    python3 scripts/burst_stimulus.py --patterns ... --access .../faults/access.json --activity ... --burst KIND --out .../KIND.hex
    signoff run signoff/aucuba_burst.toml -j 2 -D build=... --only parasitics,power,ir -D stimulus=.../KIND.hex --out .../runs/KIND
    make power-virus POWER_RUN=.../runs/KIND POWER_DIR=.../burst_power/KIND
    python3 scripts/burst_macro_ir.py .../runs/KIND --patterns ... --netlist ... --activity ... --burst KIND --out .../KIND/launch_macros
    python3 scripts/drop_limit.py .../KIND/corners/ir.tsv --name "burst drop KIND"      (and .../launch_macros/ir.tsv)
  make deep-burst-power BUILD=... BURST_SET=.../aucuba_deep/transition/patterns.json
  make burst-power-refuse         (four bad inputs, each refused for its own reason:
                                   an empty stimulus, BENCH FAIL with "stimulus ... is missing or empty";
                                   an inverted expected scan-out level, BENCH FAIL on that strobe;
                                   a set with one unload bit inverted, "BURST ACTIVITY FAIL: 1 known unload bits differ";
                                   tests/cases/burst_power/ir_over.tsv, "BURST DROP FAIL: typ_x1.25: VDD 2.100% over 2.0%")

BUILD points at a build folder that holds the layout, the fault list's
``access.json`` and the set, here copies of the release runs' files.

Not run, and limits
-------------------

* Dynamic drop within the cycle is not analyzed. The drop is static, from
  the power averaged over the launch-to-capture period. The launch edge
  draws its charge in the first nanoseconds of that period, so the drop
  at that instant is higher than these figures.
* Activity comes from a zero-delay simulation, so glitches are left out.
* One burst of each kind was applied, the worst by the ranking. The
  ranking's estimate agrees with the power step within 2 mW for the cells,
  but its order below the first few is not checked by sign-off runs.
* The ranking does not see the macro outputs, which are unknown, nor the
  logic that they feed. Only the accesses of the macros count.
* The period after the capture edge is outside the window. In some bursts
  it is almost as active as the launch period (the ranking lists it as
  later toggles), at most 27,931 toggled pins on the chip against 31,295
  in the most active launch period.
* The sets are the generator's as they stood for this run (SHA-256
  c7fa7b1d... and 33d68741..., test coverage 79.133% and 79.240%). If a
  later set replaces them, the ranking and the runs must be repeated.
* The hot-spot lists of the launch-edge case give the power near each spot
  from the power step's figures, not the corrected macro power.
