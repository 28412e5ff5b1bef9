First whole sign-off run
========================

The first routed layout (run route_core52 before metal fill, FIR_TAPS 4)
went through the whole sign-off command in both modes at the three
corners. Eighteen checks passed, among them slack (42 of 42 items), clocks,
routing, lvs, macros, grid, antenna, coverage and mutants. The verdict was
SIGNOFF FAIL, on these items::

  ERROR rtl        yosys exited with 1: final.v:117886: ERROR: Cannot add cell
                   `\clkbuf_sys_match_0' because a signal with the same name was
                   already created
  ERROR structure, equiv, crossings, power, ir, gatesim (final)  the same
  FAIL  parasitics 1511 of 40783 loaded nets have no or partial parasitics:
                   clkbuf_sys_match_0, clkbuf_sys_match_1, ... and 1506 more
  FAIL  electrical capacitance/func/slow_1p08V_125C: 10 pins over; worst
                   g_out_pad[0].u_pad/pad 1.035e+04 fF (at most 1e+04)
  FAIL  drc        rule/M2Fil.h: 9 of 'Min. Metal2 and Metal2:filler coverage
                   ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
                   (also AFil.g, GFil.g, M1Fil.h, M3Fil.h to M5Fil.h)
  ERROR record     runs/signoff.csv has no row for aucuba

Causes and fixes
----------------

Names. The flow's own cells (the buffers that match the sys_clk tree to
core_clk, the scan-enable tree and the lockup latches' tie cells) gave each
new net the name of its new cell. The netlist reader of the sign-off
command refuses that, and the parasitics of those 1,511 nets were lost the
same way. Every new net now gets its own name (``_out`` after the cell's
name, and ``scan_lockup_hi_K`` for the ties). This stops six checks from
running, so the power, IR and gate-level simulation figures come only from
the next run.

Density. The GDS had no metal or active fill yet; the next layout adds it.

Readout pad load. The specification loads each output with 10 pF, and the
tri-state 30 mA pad adds 0.35 pF of its own, which lies 3.5% beyond the
range of the pad's Liberty tables (10 pF at slow and typical, 10.08 pF at
fast). The kit has no stronger tri-state pad, and the 10 pF is the
specification's, so the item stands open in ``signoff/pending`` with its
figure.

Figures
-------

==============================  =================
figure                          value
==============================  =================
setup slack, func, slow         +0.105 ns
hold slack, func, fast          +0.099 ns
setup slack, shift, slow        +22.69 ns
mean clock arrival, slow        core_clk 2.34 ns, sys_clk 2.46 ns
clock skew (sign-off figure)    0.744 ns
placed cells                    40,568
utilization                     52.1%
router violations               0
wire length                     2.42 m
==============================  =================

The skew figure is the sign-off command's, over all registers of both
trees; the check of each tree against the 0.6 ns target is the project's
own ``make clock-tree``, run on the next layout.
