Outline at 52% utilization
==========================

The plan sized the core for 580,000 um2 of placed cells, which gave 1,430
um. The first placements measured about 962,000 um2 with scan flops and
repair buffers (place_first.rst), so in the plan's outline the core was
72% full. The specification asks for a square core at 52% utilization, so
we derived the outline again from the placed area and ran the same netlist
in both outlines. Synthesis at the slow corner gave 34,208 cells, 10,905 of
them registers.

Derivation
----------

(962,084 + 490,175) / 0.52 = 2,792,800 um2, a side of 1,671 um. In rows
of 3.78 um that is 442 rows (1,670.8 um), with 3,481 sites of 0.48 um
across. The die adds 2 x 360 um and is 2,396 um square (the flow rounds up
to an even micron with a few microns of room for the grid). Each side then
has 1,756 um between the corner cells for its 18 pads, which stay together
in the middle at 80 um pitch, with fillers on both ends.

Results
-------

Timing is at the slow corner with placement parasitics, ideal clocks, 5%
derates and the constraints' uncertainties. Overflow is from a global
route of the placement, before the clock tree.

======================  ===================  ===================
item                    plan outline         52% outline
======================  ===================  ===================
core                    1,425 um (377 rows)  1,671 um (442 rows)
die                     2,150 um             2,396 um
utilization             71.9%                52.4%
core_clk setup WNS      +0.681 ns            +0.142 ns
sys_clk setup WNS       +3.007 ns            +3.112 ns
TNS                     0                    0
hold WNS (ideal clock)  -0.369 ns            -0.361 ns
routing demand          15.6%                12.4%
global route overflow   0                    0
wire length             3.11 m               3.27 m
======================  ===================  ===================

The larger core costs core_clk about 0.55 ns, since the pipelines' logic
spreads further from their tables and from each other. Placement is
sensitive: moving the bank column by 0.96 um changed the plan outline's
core_clk slack from +0.80 to +0.67 ns, so figures within 0.2 ns of each
other do not rank two floorplans. The worst paths in the 52% outline are
inside the common-mode engine of cm_sub, which the RTL team may want to
shorten::

  u_core.u_pipe1.u_cm.u_engine.plane[1]$_DFF_P_/D     7.49    7.35    0.14 (MET)
  u_core.u_pipe1.u_cm.u_engine.plane[2]$_DFF_P_/D     7.55    7.20    0.36 (MET)
  u_core.u_pipe0.u_cm.u_engine.plane[16]$_DFF_P_/D    7.68    6.74    0.94 (MET)
  u_core.u_pipe0.u_cm.u_engine.sum[17]$_DFFE_PP_/D    7.75    6.66    1.09 (MET)

The first two start at u_engine.cycle[1] and pass about 26 cells, ending
in a weak nand4, nor4 and nand3 with slews of 0.5 to 0.9 ns on a long wire
to the flop. Next come the 512x32 read paths into the registers at
each bank (u_evt{a,b}.u_ram.dout, +0.78 ns and up), which are as planned.
Hold misses are all at SRAM data pins and wait for the clock tree and hold
repair.

In both outlines there are four scan chains of 2,725 to 2,727 flops, each
with one lockup latch where it passes from the sys_clk tree to the core_clk
tree, and both reset synchronizers' first stages are followed by their
second stages. scan_en reaches every scan enable and clock gate through a
tree of 4 levels and 1,562 buffers. The placed netlist was proved equal to
the RTL with scan_en and test_mode at 0, and the placed DEF passes the
early sign-off checks (lock, sdc, constrained, exceptions).

Every macro lies inside the core on the 5 nm grid, R0 in the north half and
MX in the south. The bank channels are 80 um, and the tables of pipeline 1
stand 40 um above the core's lower edge. Each macro has a Metal5 VSS/VDD
pair 9.7 to 29.3 um from its pin edge (12.1 to 34.9 um on the two-port),
inside the band of VDD! stubs. Both supply nets are connected from the pads
through the ring to every rail and macro pin, and the project's own
floorplan and flow checks pass on the placed DEF. Those checks found the
first version of this run leaving the scan_en tree buffers, lockup latches
and their ties off the supply nets, and the stitching now connects them.

Decision
--------

The flow now uses the 52% outline (CORE_ROWS = 442). The plan's floorplan
section still gives 1,430 um and 2,150 um and needs the figures above. The
outline follows the RTL's cell area: each 10,000 um2 of cells moves the
side by about 6 um, and CORE_ROWS sets it.

Not checked
-----------

No clock tree, detailed routing, DRC, LVS or IR analysis was run. The
density limits planned for the FIR and common-mode regions are not yet in
the flow. The placement clumps the logic into four blobs at the 0.62
target density, leaving empty core between them, which the IR work should
look at.
