Second whole sign-off run
=========================

The layout was built again from placement with the new net names (run
route_core52 with the naming fix, FIR_TAPS 4) and went through the whole
sign-off command in both modes at the three corners, with ``--record``.
Twenty-seven checks passed, DRC (main and extra rules, density), LVS,
equivalence, crossings, gate-level simulation, power and IR among them.
The verdict was SIGNOFF FAIL on one check, with electrical open::

  FAIL  structure    5 of 6 items passed
        fail latch: 4 latches not listed under [[allow]] what = "latch":
        scan_lockup_0, scan_lockup_1, scan_lockup_2, scan_lockup_3
  OPEN  electrical   13 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
        g_out_pad[0].u_pad/pad 1.035e+04 fF (at most 1e+04)
  PASS  drc          3 of 3 items passed, 2260 s
  PASS  lvs          27 of 27 items passed, 918 s
  PASS  ir           2 of 2 items passed, 415 s
  PASS  slack        42 of 42 items passed

The four lockup latches are the scan stitch's, one on each chain where it
passes from the sys_clk tree to the core_clk tree. They are now listed under
``[[allow]]`` with that reason, and ``--only structure`` then passed (7 of
7). The readout pads' load stays open, as in run signoff_first.

Timing
------

=====  ================  ============  ===========
mode   corner            setup (ns)    hold (ns)
=====  ================  ============  ===========
func   slow_1p08V_125C   +0.105        +0.327
func   typ_1p20V_25C     +1.648        +0.184
func   fast_1p32V_m40C   +2.546        +0.099
shift  slow_1p08V_125C   +22.65        +0.327
shift  typ_1p20V_25C     +23.31        +0.184
shift  fast_1p32V_m40C   +23.69        +0.099
=====  ================  ============  ===========

The worst setup path is the 5 ns bound from sys_rst_n to its synchronizer's
first stage, which also carries the hold delay that shift mode needs on the
same pad; core_clk's own register paths have +0.68 ns (run route_core52).

Clock trees
-----------

The project's ``make clock-tree`` on the extracted layout (sign-off's SPEF,
no derate, from the pad pin):

=====  ======  ========  ======  =======  ======  ======  ======
mode   corner  tree      sinks   min      mean    max     skew
=====  ======  ========  ======  =======  ======  ======  ======
func   slow    core_clk  10,042  2.272    2.340   2.401   0.130
func   slow    sys_clk   443     2.409    2.499   2.566   0.157
func   fast    core_clk  10,042  0.938    0.978   1.006   0.068
func   fast    sys_clk   443     1.013    1.052   1.079   0.066
shift  slow    core_clk  10,042  2.273    2.341   2.402   0.130
shift  slow    sys_clk   443     2.434    2.524   2.591   0.157
=====  ======  ========  ======  =======  ======  ======  ======

Insertion stays under 2.6 ns against the 3.5 ns cap and skew under 0.16 ns
in each tree against 0.6 ns. The sign-off command's own clock_skew_ns of
0.78 ns spans both trees together. The TopMetal2 spacing check (TM2.bR)
passed on the GDS, and the scan shift simulation pushed 5,236 random bits
through each of the four chains (2,617 and 2,618 flops, all 10,471).

Power and IR drop
-----------------

Power is from the power-virus run (test=virus) on the final netlist:
62.6 mW in all, of which 47.7 mW internal, 14.9 mW switching, 9.3 mW in
the clock trees, 9.0 mW in the SRAMs and 7.3 mW in the pads. Static drop at
that power, fed only from the four VDD and four VSS pads:

====  =========  ======  =======================  ============================
rail  worst      share   place (um)               what lies there
====  =========  ======  =======================  ============================
VDD   3.78 mV    0.32%   (700, 1085)              u_pipe1.u_fir multiplier
                                                  array, beside u_pipe1.u_ped
VSS   4.69 mV    0.39%   (420, 1406)              u_pipe0.u_fir multiplier
                                                  array
====  =========  ======  =======================  ============================

The limit is 1.6% at the virus power (2% at 1.25 times it), so both rails
keep about four times their drop in margin. The hot spots lie where the
plan expected them, in the FIR arrays next to their tables. These are the
starting figures of the grid; no grid change has followed yet.
