Power virus for the banked delay lines
======================================

In release 2.0 each common-mode delay line is four banks of eight entries,
written in turn. Entries four strips apart in the same lane and 32-strip
group therefore sit next to each other in one bank, and a bank shift moves
the value of strip s into the place of strip s - 4. The virus of release 1.3
gives every strip the code 0x55 (+85) or 0xAA (-86) by the parity of strip,
lane and frame, so strips four apart carry equal values and a bank shift
changes 0.11 of the 12 value bits on average. Under that virus the signed-off
power would fall for a reason that the design does not earn. The virus is
now made for the banked lines, and the old one is kept as case virus_parity,
so that both can be simulated on one layout.

The ADC codes cannot carry the difference. When every bit of an 8-bit code
changes from one sample to the next, code(s + 2) equals code(s), so codes
four strips apart are equal. The new virus keeps the codes, the FIR
coefficients, PED_STEP 16, the threshold of -2048 and the 48 frames exactly
as before, so the ADC pads, ADC capture and FIR see the same data. The
difference is put into the per-strip pedestals, since the lines hold
v = sat12(y - (p >>> 4)) minus the common mode, which is 0 here.

Pedestal pattern
----------------

Before the power window the case writes all 512 pedestals, one table write
each. In every lane, strips 0 to 3 of each eight get the values of
``VIRUS_VALUES`` in ``model/make_cases.py`` on the window's first frame, and
strips 4 to 7 get their bitwise complements (-1 - v), so on even frames a
bank shift changes every value bit. The values are kept within -1,024 to
1,023 (the largest is 974), so every strip is a hit and is left out of the
common mode, as before.

The pedestal keeps tracking through the window, one count a frame towards
the sample. Each strip keeps the sign of v through all 48 frames, so its v
moves one count a frame towards zero, and the two strips of a complement
pair move in opposite directions. Their sum stays at -1, and every even
frame of the window keeps the exact complement. On odd frames the sample of
both strips moves by the lane's step between the two codes (259, 112, 270
and 99 counts on lanes 0 to 3), and the complement is lost, so 7.2 to 9.0
bits change there. A search of every pair of values over the model found
none that beats a complement pair over the window, whose best is 10.1, 10.8,
10.1 and 9.7 bits of 12 on lanes 0 to 3 (the table gives 10.10, 10.80,
10.03 and 9.64). Among the values that reach it, the table was chosen so
that the samples passed between the two lanes of a pipeline and the cluster
charge sums change at least as many bits as under the old virus. The
search scripts are not kept in the project. The table is a constant of the
case, and ``scripts/virus_properties.py`` checks the properties that it
must give.

With the threshold at -2048 the excess v - t is v + 2048, which lies between
1,024 and 3,071, so its bit 12 never changes, and at most 12 of its 13 bits
can change.

Training the pedestals with a few frames at a large step was not used.
Those frames would add accepted triggers to the run's count, and the
pedestals needed here (up to 840 counts) lie far beyond the samples of
about 200 counts that the virus's FIR can produce. The 512 writes take the
case from 8,489 to 28,457 sys_clk cycles. The RTL run takes 0.45 s, and at
the speed of release 1.3's gate-level runs each of those will take about
1.5 s more.

Properties
----------

``scripts/virus_properties.py`` builds a case with the model and reports
the window's frames one by one and as a whole. It exits with 1 if an ADC
bit keeps its value between two samples of a lane in a frame (where two
frames join, the code repeats, as in release 1.3), if two neighbouring
strips have equal v, or if two strips four apart in a group have equal v in
any frame. The last rows are model estimates of bit changes in other units,
in the order in which a pipeline carries its lanes.

.. list-table:: Over the 48 window frames, FIR_TAPS 4, seed 1
   :header-rows: 1
   :widths: 52 24 24

   * - property
     - virus
     - virus_parity
   * - ADC bit changes per sample, each lane
     - 8.000 of 8
     - 8.000 of 8
   * - pairs (s, s + 1) with different v
     - 1.0000
     - 1.0000
   * - pairs (s, s + 4) in a group with different v
     - 1.0000, every frame
     - 0.0268
   * - bits changed from v(s) to v(s + 4), of 12
     - 10.14 (12.00 on even frames, 7.17 to 8.95 on odd)
     - 0.11
   * - bits changed in the excess, of 13
     - 10.14
     - 0.11
   * - pipeline samples, bits of 12 per step
     - 6.73
     - 6.15
   * - pedestal reads, bits of 16 per step
     - 6.18
     - 2.76
   * - cluster charge sum, bits of 17 per strip
     - 10.55
     - 8.26
   * - readout bytes, bits of 8 per byte
     - 2.32
     - 2.32
   * - verdict
     - PASS, exit 0
     - FAIL strips four apart with equal v, exit 1

Neighbouring strips now change 9.4 bits of 12 on average, against 10.4
under the old virus. This matters only for release 1.3's 32-entry lines.
With strips four apart as complements, no bit can change on all four steps
from s to s + 4, so the average over neighbours is held to 9 bits on even
frames.

Bench
-----

The testbench ran on the RTL of commit c734e9b, which has the banked lines,
together with the clock gates then being added to the register file, BIST
controller, trigger control, ADC capture and event builder (a sign-off run
with ``--only lock,design,bench``). All 12
bench runs passed, and the virus run ends with::

  FIGURE strip_msps 160.0
  FIGURE out_cycles_per_word 4.000
  FIGURE window_start_ns 547998
  FIGURE window_end_ns 701610
  FIGURE triggers_accepted 48
  FIGURE triggers_refused 0
  virus: 48 triggers, 48 accepted, 48 event records checked, 0 parts overflowed, 0 read-backs, 0 truncations, 28457 cycles
  BENCH PASS

The window is still 153.6 us, exactly the 48 frames, and starts 499 us
later than before because of the writes. virus_parity is not in the
design's list of bench runs. The same bench program was run with
``+test=virus_parity`` and gave the figures of release 1.3's virus
(window 48,758 to 202,370 ns, 8,489 cycles, BENCH PASS).

A toggle count of an RTL simulation (outside the sign-off) compared the two
cases over the window, taken as the whole run less a run stopped at the
window's start. The bank flops change 0.760 of a bit per flop and
bank clock edge under the new virus against 0.052 under the old one (values
0.824, excess 0.760, mask 0). Every unit outside the lines toggled at least
as much, except readout bits 0 to 3, which change 3,456 times against 3,552.
All eight bits together change 14,719 times against 14,671, because the
first cluster of each lane has a different charge on odd frames.

.. list-table:: RTL signal toggles in the window, new virus over old
   :header-rows: 1
   :widths: 60 40

   * - unit
     - ratio
   * - link FIR, ADC capture, event builder, threshold table
     - 1.000 to 1.002
   * - common-mode stage outside the lines
     - 1.016
   * - threshold stage
     - 1.076
   * - cluster encoders
     - 1.15 and 1.24
   * - pedestal stage, pedestal table
     - 1.29, 1.56
   * - event banks
     - 1.31
   * - common-mode engine
     - 1.35
   * - event ring
     - 1.37
   * - BIST controller, register file (pedestal read data)
     - 1.65, 3.32
   * - delay lines
     - 11.5

Not run
-------

Power and IR under the new virus were not run, since there is no banked
layout yet. The power figure and the check that no unit outside the lines
draws less remain to be taken on the layout with both cases. Neither case
has run on a gate netlist. The bank groups of ``scripts/virus_activity.py``
were tried on release 1.3's sign-off run, where they print none, and on a
made-up activity file with bank names. They have not seen a banked netlist.
