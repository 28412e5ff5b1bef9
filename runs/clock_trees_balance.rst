Clock trees matched on the global route
=======================================

The chip has two clock trees, each from its own root mux. core_clk
reaches 10,044 clock pins (SRAMs included) through 1,930 buffers, and
sys_clk reaches 443 pins (four of them the scan lockup latches) through
about 120. The sys_clk tree is much smaller, so the tree hook puts
sg13g2_buf_4 cells at its root until its mean arrival matches
core_clk's, because the 3:1 crossing is timed across the two trees.

Once extracted, sys_clk still came out late at the slow corner: by
0.23 ns on the routed 52% outline, 0.16 ns on the layout that sign-off
last read, and 0.09 ns when we ran the same flow again on the current
RTL. That last layout is the "before" of this run.

Cause
-----

We followed both trees pin by pin on the routed "before" layout at the
slow corner. The first column is the flow's own placement estimate, as
the matching loop saw it (without the 5% derate). The second column uses
the parasitics that sign-off extracted. Times are in ns from the pad pin.

=====================================  ========  =========  ==========
segment                                estimate  extracted  difference
=====================================  ========  =========  ==========
core_clk pad to root mux output        0.913     0.797      +0.116
core_clk tree below the mux            1.563     1.509      +0.054
core_clk mean                          2.476     2.306      +0.170
sys_clk pad to root mux output         0.556     0.493      +0.063
sys_clk matching chain (10 buffers)    1.258     1.268      -0.010
sys_clk tree below the chain           0.630     0.637      -0.007
sys_clk mean                           2.444     2.398      +0.046
sys_clk less core_clk                  -0.032    +0.092
=====================================  ========  =========  ==========

Buffer sizes and levels are not the cause, since the chain and the
sys_clk tree below it read the same either way. The difference is in
the wire. The placement estimate prices long wires higher than
extraction does, and most of the long wire is on the core_clk side. Its
trunks cross the whole core. The core_clk pad also drives the test
input of the sys_clk root mux, which placement puts among the sys_clk
registers in the middle of the die, 800 um away, with no buffer on the
way. When we gave that wire a buffer of its own in a trial, half of the
pad-to-mux difference went away. The sys_clk side is mostly the
matching chain, whose buffers stand next to each other at the mux, so
the estimate gets it right. The loop levelled the two means on the
estimate, which left sys_clk 0.09 ns late once extracted.

The loop also counted the sys_clk registers into the core_clk mean,
because they see core_clk through that test input. That moved the
mean by a few ps only.

Fix
---

After the trees are built, the matching loop (flow/cts_repair.tcl) now
runs a global route and reads the gap between the two means on its
parasitics. It then adds buffers until the chain's share, taken from
the placement estimate, covers the gap to within half a buffer. The
core_clk mean now leaves out the sys_clk registers. The tree stage does
not get the routing layers from the flow, so flow/config.mk passes them
as CTS_MATCH_LAYERS. The global route takes under a second there, and
the route stage routes afresh. The tree builder's options (CTS_ARGS)
are unchanged. The loop's report before and after the change::

  [INFO FLW-0953] Mean clock arrival after 10 buffers: core_clk 2.594 ns, sys_clk 2.545 ns.

  [INFO FLW-0952] Mean clock arrival on the global route: core_clk 2.385 ns, sys_clk 1.238 ns.
  [INFO FLW-0953] 9 buffers at the sys_clk root: 1.116 ns of the 1.148 ns gap.

On the new layout the global route read the extracted offset to 5 ps at
the slow corner and 22 ps at the fast one. The placement estimate was
off by 130 and 100 ps.

Results
-------

These figures come from the project's clock tree script on the routed
layout, with sign-off's extracted parasitics and no derate. They are
in ns from the pad pin, with insertion taken as the latest clock pin.

=====  ======  ========  ===========  ===========  ===========
mode   corner  tree      mean         insertion    skew
=====  ======  ========  ===========  ===========  ===========
func   slow    core_clk  2.306 2.297  2.376 2.365  0.148 0.144
func   slow    sys_clk   2.398 2.277  2.450 2.329  0.150 0.152
func   fast    core_clk  0.965 0.957  0.991 0.978  0.066 0.066
func   fast    sys_clk   1.006 0.955  1.025 0.974  0.059 0.060
shift  slow    core_clk  2.341 2.332  2.411 2.399  0.148 0.144
shift  slow    sys_clk   2.410 2.291  2.462 2.343  0.150 0.152
shift  fast    core_clk  0.980 0.972  1.005 0.993  0.066 0.066
shift  fast    sys_clk   0.999 0.950  1.018 0.969  0.059 0.060
=====  ======  ========  ===========  ===========  ===========

Each pair is before and after. The sys_clk tree lost one matching buffer
and 0.12 ns of insertion at the slow corner. core_clk stayed within
12 ps, and both trees stay far under the 3.5 ns cap and the 0.6 ns
skew limit. The offset between the means (sys_clk less core_clk) is now
under 0.05 ns in both modes at both corners:

=====  ======  ======  ======
mode   corner  before  after
=====  ======  ======  ======
func   slow    +0.092  -0.020
func   fast    +0.041  -0.001
shift  slow    +0.069  -0.041
shift  fast    +0.019  -0.022
=====  ======  ======  ======

In shift both trees run from the core_clk pad, so the sys_clk tree
starts on the test input of its mux there. The loop matches the
operating mode.

We ran sign-off's slack and clocks checks on both layouts. Both passed.
We also timed the crossing paths alone at both corners, with the
constraints' 5% derate:

============================  ======  =====
figure                        before  after
============================  ======  =====
worst setup                   0.117   0.112
worst hold                    0.089   0.089
port skew                     0.116   0.122
setup, core_clk to sys_clk    1.402   1.738
setup, sys_clk to core_clk    0.807   0.919
hold, core_clk to sys_clk     0.124   0.101
hold, sys_clk to core_clk     0.162   0.156
============================  ======  =====

The worst setup path is still the 5 ns bound from sys_rst_n to its
first synchronizer stage, and the worst hold is still inside core_clk.
Crossing setup is taken at the slow corner and crossing hold at the
fast one.

The 0.78 ns clock skew in sign-off's report
-------------------------------------------

Sign-off's clock_skew_ns is the widest spread of clock pin arrivals for
any one clock, over every mode and corner. It takes each latch at its
opening edge. On the layout of the last sign-off, the 0.78 ns comes
from shift mode at the slow corner, where scan_clk drives both trees::

  earliest  u_core.u_phase.toggle_last$_DFF_PN0_/CLK   2.272 ns  core_clk tree, rising edge
  latest    scan_lockup_1/GATE_N                       3.054 ns  sys_clk tree, falling edge

The lockup latches are sg13g2_dllrq_1, which open while GATE_N is low,
so the timer takes them on the falling edge. At the slow corner the
falling edge leaves the input pad about 0.8 ns after the rising one,
and it still reaches the latches 0.53 ns behind the mean rising edge of
their own tree. The rest of the 0.78 ns is the sys_clk tree being
0.18 ns late on core_clk, and the earliest pin lying 0.07 ns ahead of
its tree's mean. Without the four latches, the spread in that mode is
0.32 ns (the latest pin is then u_core.u_trig.fifo_store[1][10]), and
each tree's own skew is 0.13 and 0.16 ns. Taken the same way, the
figure is 0.683 ns before this change and 0.639 ns after it, each time
ending at a lockup latch. It is thus no tree skew. It is mostly the rise-to-fall gap of the clock pad, seen at four
latches that only pass scan data from the sys_clk tree to the
core_clk tree.

The clock tree table
--------------------

The table that make clock-tree prints already had a row for shift at
the fast corner, as its logs from the last sign-off show. Only the
tables copied into earlier run records had left it out. The rows now go
by mode, each at both corners. A second table gives the offset between
the trees and the spread of each clock, with latches at their opening
edge, as sign-off counts it. On the "before" layout it gave 0.685 ns for
scan_clk at the slow corner, against sign-off's 0.683 ns, with the same
two pins.

A trial that was not kept
-------------------------

In one trial the sys_clk root mux was placed beside its pad before the
trees were built, like the core_clk mux, and the test input got its own
sg13g2_buf_8. With matching on the global route, the offset came out at
-0.019 ns (slow) and -0.013 ns (fast). Both trees were 0.27 ns shorter
than with the fix alone, and the worst setup and hold gained 21 and
8 ps. The tree builder
moves a placed root back among its registers, so the mux had to be held
FIRM through the tree stage. The core_clk tree also came out with 76
fewer buffers, and we did not find out why. For these reasons we left
the trial out of the flow.

On the release layout
---------------------

The release layout (run release_1_0, commit 3cab700) has the full-adder
popcount in the common-mode engine, so its placement differs from the one
above. There the matching loop read a gap of 1.188 ns on the global route
and put in 10 buffers, which gave 1.247 ns, and so left sys_clk 0.059 ns
late by its own estimate. One sg13g2_buf_4 moves the mean by about
0.12 ns at the slow corner, so the loop can land up to half of that
either side. Extraction put sys_clk another 0.06 ns later. The project's
clock tree script on the sign-off run's SPEF gives:

======  ======  =========  ========  ===========  =========  =========
mode    corner  core_clk   sys_clk   difference   insertion  skew
                mean       mean                   (max)      (max)
======  ======  =========  ========  ===========  =========  =========
func    slow    2.224      2.344     +0.120       2.412      0.172
func    fast    0.931      0.987     +0.056       1.008      0.081
shift   slow    2.225      2.344     +0.119       2.412      0.172
shift   fast    0.932      0.978     +0.046       0.999      0.081
======  ======  =========  ========  ===========  =========  =========

So the matching brought the two trees to within 0.02 ns on the layout
above, but to within 0.12 ns on the release layout, which is a little
worse than the 0.09 ns of the "before" layout. The step of one buffer
and the estimate's error on the route both count. A finer last step (a
smaller buffer or a delay cell for the remainder) would bring the mean
within about 0.03 ns, but it was not tried. The crossing between the
trees is timed with the arrivals as built, and sign-off's slack and
clocks checks pass in both modes at every corner. The sign-off figure
clock_skew_ns is 0.781 ns. The project's script finds its widest spread,
0.791 ns, in shift mode at the slow corner, from
u_core.u_pipe1.u_evta.u_ram.u_ram/A_CLK (2.134 ns) to the falling edge at
scan_lockup_3/GATE_N (2.924 ns), for the reasons given above.

Not checked
-----------

The trial layouts above went to the routed database (5_route.def) and no
further. The release layout went through the whole sign-off.
