Floorplan and outline of the derivative
=======================================

The derivative's outline follows the plan's rule for the chip, a square
core at 52% utilization with spares, and a die 360 um larger on each side
(plan, Deep-buffer derivative, Outline). With 732,010 um2 of macros and
release 2.0's 970,655 um2 of cells the core comes to 1,809 um, set to 479
rows: a core of 1,810.6 um and a die of 2,536 um square, against the
chip's 1,671 um and 2,396 um. ``flow/deep.mk`` holds these settings on top
of the chip's ``flow/config.mk``. The picture is ``runs/layout_deep.png``
(``make deep-layout-image``), beside the chip's ``runs/layout.png``.

First layout (run deep_first)
-----------------------------

The first floorplan placed and routed as planned. Synthesis gave 30,991
cells and 10,496 registers, 35 more cells than the chip.

=================================  ============  ============
figure                             derivative    chip (2.0)
=================================  ============  ============
die                                2,536 um      2,396 um
core                               1,810.6 um    1,670.8 um
placed utilization, with spares    50.44%        50.66%
routed utilization, with spares    51.92%        52.3%
spare groups, cells                53, 668       50, 632
spares in the placed cells         1.66%         1.55%
worst reach to a spare group       293.2 um      278 um
global route overflow (final)      11 tracks     4 tracks
detailed route violations          0             0
core_clk insertion, slow (max)     2.53 ns       2.41 ns
core_clk skew, slow, macros in     0.442 ns      not read
=================================  ============  ============

The floorplan check passed on the placed and the routed layout
(``make deep-check-floorplan``, ``make deep-check-routed``): 72 pads on
their sides, macros in their rows and column with clear keep-outs, 10,496
flops all on four chains of 2,623 to 2,625, utilization 51.92% against
52.0% +- 0.5 on the routed layout, and signals on Metal5 and below.

The four banks stand in one column on the east edge, 4 x 336.46 um with
three 80 um channels and 40 um for the lane 3 pad nets, which leaves
105 um between the pipelines' pairs. The tables keep their corners and the
FIR arrays sit near the ADC pads, as on the chip. The pads keep their order
at a pitch of 100 um, 18 to a 1,896 um row.

Spare cells
-----------

The chip's six by six grid would leave a corner of the 1,811 um core
302 um from its group, over the 300 um reach (R74). The first placement
was made with seven by six groups, and the floorplan check, which still
expected six by six, failed on 76 findings: the groups of column 6 were in
no planned group, and cells near the banks seemed 444 um from a spare.
The check now reads the grid from the flow settings (SPARE_GRID), and
passes with every logic cell within 293.2 um (a grid point moved off a
bank) and every control cell within 162 um.

Power grid and global route
---------------------------

The grid keeps its scheme, fed from the same four VDD and four VSS pads.
Its drop at 1.25 times the virus power is in the derivative's sign-off
record (Release 2.2). Global routing at placement left 5 tracks of
overflow, and the route stage's global route 11 tracks on 11 edges, which
the detailed router cleared with no violation.

The derivative's clean build repeats this layout exactly: its DEF
components hash to the same value, e8c0dd3e... (the hash of the ECO stage's start check).
