First placement of the real design
==================================

This was the first run of the whole RTL through synthesis, the pad ring,
macro placement, the power grid, scan replacement, global placement, scan
stitching and detailed placement, in the plan's outline (a 1,425 um core in
a 2,150 um die). Synthesis at the slow corner gave 36,984 cells, 10,824 of
them registers. Timing is at the slow corner with placement parasitics,
ideal clocks, 5% derates and the constraints' uncertainties.

Results
-------

The placement was legal and timing met with room::

  core_clk max slack 0.355 ns at u_core.u_pipe0.u_cm.u_engine.flags[3]$_DFF_P_/D
  sys_clk  max slack 3.019 ns at u_core.u_evt.u_serializer.out_data[0]$_DFF_PP0_/D
  core_clk min slack -0.438 ns at u_core.u_pipe0.u_evta.u_ram.u_ram/A_DIN[3]

The hold misses are at SRAM data pins under ideal clocks. They are left to
hold repair after the clock tree, which the flow gives a 0.1 ns margin.

Three things came out of the run.

The cells take far more room than planned. With scan flops and repair
buffers the standard cells cover 967,750 um2 against the 580,000 um2 of
the plan, so with the 490,175 um2 of macros the core is 72% full, not 52%.
Nearly a third of the cell area is flops (10,824 scan flops of about 64
um2). The outline was therefore derived again from this placement
(place_core52.rst).

scan_en reached the scan flops through a chain of 16 buffers and inverters.
The scan flops get their enable when they are swapped in after the
floorplan, and timing-driven global placement rebuffered that net of 10,800
loads into a chain. The fix keeps the net untouched until the chains are
stitched and then builds a tree by location: groups of eight neighbouring
enables behind one sg13g2_buf_4, level by level. The next run had a tree of
4 levels and 1,562 buffers.

The equivalence proof of the placed netlist failed at first, with every
register reported different. The checker reads the kit's input pad as a
box, so scan_en held at 0 on its port did not reach the scan flops behind
the pad. The proof now runs in two steps, RTL against the synthesized
netlist and that netlist against the placed one, with the input pad read as
a buffer in the second. Both steps pass. The tools' README gives the
details.

Only the core_clk reset synchronizer was found as a synchronizer first
stage and kept ahead of its second stage in the chain. The sys_clk one was
missed because repair had put a buffer between its pad and its data pin.
The search now looks through buffers and finds both.

Before and after
----------------

================================  ==================  ======================
item                              this run            next run, same outline
================================  ==================  ======================
scan_en depth to a scan flop      16 cells            4 buffers
synchronizer pairs kept together  1                   2
equivalence with the RTL          fails at the pads   proved in two steps
================================  ==================  ======================

The RTL changed between these runs (34,208 cells in the next one), so the
timing of the two is not compared here.

Not checked
-----------

No clock tree, global or detailed routing, DRC or IR analysis was run.
