Scan shift: power by unit and static drop
=========================================

Run shift_power_first, on release 2.0's layout with the first pattern set
(3,175 patterns, seed 2101), with the shift workload of commit ffe9cae.

Scan shift clocks every flop at 20 MHz. Each clock gate is held open by
scan_en, and about half the flops change on each edge, because the fill is
random. We measure shift the same way as the power virus. The testbench
test ``scan_shift`` applies the tester cycles of the STIL program to the
final netlist in the sign-off command's simulation. The sign-off command
then computes power in shift mode at the typical corner and the static
drop of both rails. ``make power-virus`` takes that run folder through the
virus's analysis: by unit, hot spots, the three corners and 1.25 times the
typical power. The limit is the virus's: 2% of 1.2 V (24 mV) per rail at
1.25 times.

Workload
--------

``scripts/shift_stimulus.py`` expands the STIL file with the project's
STIL reader (``atpg/stil_read.py stream``) and writes one hex word per 50 ns
tester cycle (``build/shift_stimulus/patterns.hex``). The word holds the
pad levels, the core_clk pulse, the expected scan-out bits and the window
marks. The testbench pulses core_clk at 0 ns (falling at 25 ns), drives
the inputs at 5 ns and strobes out_data[3:0] at 45 ns, the same waveform
table as the STIL file. The script refuses any other table.

We apply patterns 0 to 9 after the test setup. The first load unloads
nothing real, so its compares are masked. The window runs from the second
load to the final unload, which is 9 whole patterns, 23,634 cycles or
1,181.7 us. Each pattern holds 2,623 shifts, the dead cycle with its
strobes, the capture pulse and the dead cycle back to scan_en = 1. The
bench log ends with::

  FIGURE window_start_ns 131400
  FIGURE window_end_ns 1313100
  scan_shift: 28886 tester cycles, 28863 pulses, 10 capture groups, 103668 strobes compared
  BENCH PASS

All 103,668 scan-out strobes match on the final netlist, so the activity
belongs to the patterns as they shift and capture. The simulation annotated
all 155,185 pins. The core_clk period was 50.000 ns, and sys_clk stood
still. All 6,656 common-mode bank flops clock at 19.98 MHz, and their Q
pins change on 0.497 of the edges, against 5 MHz banks under the virus.

The STIL file had 3,175 patterns (SHA-256 0b6d5d2d62a76a10..., patterns
seed 2101 in its header). Every pattern is filled at random
(0.49 to 0.51 of adjacent load bits differ, across all four routes). So we
expect the other stretches to give the same figure. Patterns 2948 to 2957
(macro route, three capture pulses each) give 35.71 mW against 35.99 mW,
with 102,726 strobes matched. Random loads from the script's own generator
(seed 1), applied with the same protocol, gave 35.85 mW.

Results
-------

All figures are in mW at the typical corner. The capture columns cover the
capture pulses of one pattern alone, in a window from 1 ns before the first
capture edge to 1 ns before the next edge.

==============  ======  ======  ======  ======  ======  =========  =========
unit            virus   shift   zero    p1 cap  p5 cap  p2949 cap  p2953 cap
==============  ======  ======  ======  ======  ======  =========  =========
SRAMs           9.051   2.669   0.124   0.526   0.294   0.694      0.758
clock trees     7.587   4.151   4.144   1.342   1.435   1.130      1.093
pads            7.353   9.508   0.035   6.346   12.688  4.230      5.822
pipe0 cm        5.656   6.616   3.235   0.829   1.086   0.655      0.786
pipe1 cm        5.535   6.580   3.265   1.130   1.479   0.963      0.844
pipe0/1 fir     8.544   1.729   0.730   1.463   1.399   0.732      0.532
ped, thr, clus  4.421   1.230   0.471   0.941   1.015   0.850      0.909
event rings     1.020   1.045   0.426   0.350   0.396   0.297      0.311
evt_builder     0.332   0.464   0.194   0.258   0.259   0.148      0.195
core cfg        0.251   0.756   0.314   0.053   0.064   0.090      0.128
core mbist      0.206   0.376   0.072   0.048   0.048   0.049      0.059
core trig       0.096   0.496   0.231   0.082   0.078   0.078      0.049
other units     1.225   0.367   0.157   0.243   0.206   0.219      0.197
total           51.277  35.987  13.398  13.611  20.447  10.135     11.683
without pads    43.924  26.479  13.363  7.265   7.759   5.905      5.861
==============  ======  ======  ======  ======  ======  =========  =========

The worst static drop, in mV. The capture rows at 1.25 times are their own
drop times 1.25, because a static drop is linear in the cell currents.

==========================  =========  =========  ================  ================
case                        VDD typ    VSS typ    VDD 1.25 times    VSS 1.25 times
==========================  =========  =========  ================  ================
virus (release 2.0)         3.602      3.966      4.503             4.957
shift, patterns as made     1.632      1.933      2.040             2.417
shift, zero fill            0.872      1.035      1.090             1.290
shift, patterns 2948-2957   1.624      1.924      (2.03)            (2.41)
capture p1                  0.624      0.661      (0.78)            (0.83)
capture p5                  0.643      0.691      (0.80)            (0.86)
capture p2949, 3 pulses     0.543      0.551      (0.68)            (0.69)
capture p2953, 3 pulses     0.486      0.519      (0.61)            (0.65)
==========================  =========  =========  ================  ================

In shift, the worst case is VSS at 1.25 times, 2.42 mV (0.20% of 1.2 V).
That is a tenth of the limit and half the virus's 4.96 mV. The slow and fast
corners give 1.80 and 2.16 mV on VSS from 22.2 and 32.6 mW of cell power.
With the pads, the corners draw 29.84, 35.99 and 44.27 mW.

Hot spots
~~~~~~~~~

We compared the shift map with the virus's map node by node, both on the
same layout. No node of either rail drops as far as under the virus. The
closest node reaches 0.82 of the virus's drop (VDD), and the mean is 0.62
(0.60 on VSS). At 1.25 times the highest ratios are 0.82 (VDD) and 0.75
(VSS). The map is flat in shift, with the mean drop at 0.83 of the worst.
The five worst spots of each rail are spread over the common-mode lines,
the register file, the trigger logic and one FIR array. None is within
100 um of a macro.

Why some units draw more than under the virus
---------------------------------------------

The total is lower, because the FIR arrays, SRAMs and clock trees no longer
run at 120 MHz. Some units draw more:

* The common-mode lines (6.6 mW per pipeline against 5.6 mW) draw more
  because scan_en opens every bank gate. All 6,656 line flops then clock at
  20 MHz instead of 5 MHz per bank. Those flops alone draw 11.14 mW in
  shift against 5.09 mW under the virus. Zero fill still leaves 5.76 mW,
  because it removes only the data part.
* The register file, trigger control, BIST controller and event builder
  are idle or gated under the virus, but shift clocks them.
* The pads draw 9.5 mW against 7.4 mW, because test_mode keeps all ten
  readout pads driven. The scan outputs and the logic behind out_data[7:4]
  change at up to 10 MHz into the 10 pF board load. The IR analysis leaves
  the pads' own current out.

Capture
-------

A capture pulse switches the functional logic once, but the clock gates
follow their enables, so most banks stay closed. Without the pads, the
four captures draw 5.9 to 7.8 mW, against 26.5 mW in shift. Their worst
drop is 0.69 mV or less. Capture draws less than shift, so shift sets the
figure. In the capture of pattern 5, the pads draw 12.7 mW, because all
ten readout pads change at once. That current comes from the pad supply,
which the IR analysis leaves out.

Fill and clock
--------------

The limit is met with the fill as generated, so no fill that toggles less
is needed. Zero fill is the floor for any such fill, and it would cut the
drop from 2.42 to 1.29 mV. A 10 MHz shift clock would be the second
fallback, and it is not needed either.

Commands
--------

::

  python3 atpg/stil_read.py stream build/patterns/aucuba.stil --part 0:9 ...  (run by the script)
  make shift-power                (recipes in the make draft)
    python3 scripts/shift_stimulus.py --stil build/patterns/aucuba.stil --part 0:9 --out build/shift_stimulus/patterns.hex
    python3 scripts/shift_stimulus.py --stil ... --part 0:9 --fill zero --out build/shift_stimulus/zero.hex
    python3 scripts/shift_stimulus.py --stil ... --part 2948:2957 --out build/shift_stimulus/macro.hex
    signoff run signoff/aucuba_shift.toml -j 3 --only parasitics,power,ir --out build/signoff_shift
    make power-virus POWER_RUN=build/signoff_shift POWER_DIR=build/shift_power
    signoff run ... -D stimulus=build/shift_stimulus/zero.hex --out build/shift_power/runs/zero   (and power-virus)
    signoff run ... --only power,ir -D stimulus=...macro.hex [-D window=capture -D capture=N] ...
    python3 scripts/power_compare.py virus=... shift=... zero=... > build/shift_power/compare.txt
  make shift-power-refuse         (tests/cases/shift_power/empty.hex: SIGNOFF FAIL with
                                   "stimulus ... is missing or empty", as it must)

The parasitics check is run with power and ir, because
``scripts/corner_power_ir.sh`` reads the slow and fast SPEF of the run
folder. Without it, that step stops.

Not run, and limits
-------------------

* We applied 10 patterns of each stretch, not the whole set of 3,175.
* The STIL file is the one from the pattern run of seed 2101. If the
  pattern set changes, the run must be repeated. Since the fill is random
  throughout, we do not expect the figure to move.
* The drop is static. Activity comes from a zero-delay simulation, so
  glitches are left out.
* The per-cycle peak of a single shift edge was not analysed beyond the
  capture windows. Those are single cycles, and they draw less.
* A low-toggle fill of the real care bits (repeat fill) was not built.
  patterns.json gives no care masks, so zero fill stands in as its floor.
* The hand-estimate column of ``power_by_unit.py`` is the virus's. It marks
  most units "LOW" in shift, and we did not read it here.
