Spare cells
===========

The layout of release 1.1 had no spare cells. We added them as the
placement stage's last step after scan stitching (``flow/spares.tcl``)
and ran the layout five times with ``THREADS=8`` before the design was
settled. Each layout was judged with the floorplan check and with
``signoff run --only`` in a folder of its own. The first three came from
working versions of the spare stage before commit 686ab18, run d from
that commit, and run spare_cells from commit 66e5f02. The base layout at
commit 3493fff, which release 1.2 builds, is byte for byte the layout of
run spare_cells (its DEF's component hash is 37b408ca...).

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 14 14

   * - run
     - spares
     - routed utilization
     - setup / hold (ns)
     - floorplan check
   * - release_1_1
     - none
     - 52.04%
     - +0.115 / +0.090
     - passed
   * - spare_cells_a
     - 44 groups of 18 cells (two of each inverter, NAND2 and NOR2, a
       second buffer, an AOI22), 792 cells, 9,500 um2
     - 52.49%
     - +0.086 / +0.092
     - 33 cells of the register file beyond 200 um
   * - spare_cells_b
     - 44 groups, the mix of the plan, flops in a checkerboard, 554 cells,
       6,601 um2
     - 52.42%
     - +0.128 / +0.097
     - not run (the same group places as a)
   * - spare_cells_c
     - 50 groups, six more at the control units, 632 cells, 7,657 um2
     - 52.58%
     - not run
     - utilization over 52.5%
   * - spare_cells_d
     - as c, with area recovery after the global route
     - 52.27%
     - +0.108 / +0.083
     - passed
   * - spare_cells
     - as d, with the cones into the output pads left out of the recovery
     - 52.28%
     - +0.108 / +0.081
     - passed

Run a put 0.34 points of spares on a layout that already had 0.1 points
more of repair than release 1.1, and left the routed figure 0.008 points
under the bound. The register file (u_cfg) spreads over 860 um, and its
westmost cells were 266 um from any group. Run b took the second
buffer, the second NAND2 and NOR2 and the AOI22 out of the mix and kept
a flop in half the grid groups. Run c added groups at the control units
until every cell of them lay within 170 um of a group after global
placement (four groups at the register file, two each at the trigger
control, the event builder and the BIST controller).

Run c then went over the bound. Without its spares it measured 52.30%,
so the clock trees and repair alone had grown by 0.26 points over release
1.1 (1,905 clock buffers on core_clk against 1,725, and 215 more hold
buffers). The stock flow's power recovery after the global route stops on
a report that needs one scene of several, so ``flow/recover_area.tcl``
runs the same resizer step as the stage's last hook. Its first try
removed 1,193 buffers, many of them hold buffers, which broke hold on the
reset synchronizers, and the router took the whole step back. With hold
buffers and delay cells dont_touch for the step, it removed 1,061
buffers, sized 995 gates down and added 352, for 0.6% of the cell area
(run d)::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS
       final |    1061 |     995 |      352 |      0 |     0 |    -0.6% |    0.115

The whole sign-off of run d in a clean checkout then showed the
readout bus's clock-to-out at 9.30 ns, against 7.94 ns at release 1.1.
The recovery had sized down the drivers of the readout pads' enable net
(a buf_2 drove five pads' enables with a 0.58 ns slew), since that path
had 3.3 ns of slack to spare. The slack is the bus's budget, which the
other chips on the bus count on, so run spare_cells leaves the 37 cells
in the cones into the output pads out of the recovery. Its clock-to-out
is 8.34 ns (a buf_16 drives the enables), and the recovery still removes
1,052 buffers.

The floorplan check on the routed layout of run spare_cells reads::

  ok   utilization 52.28% with spares (52.01% without), target 52.0% +- 0.5
  ok   10473 flops besides the spares, all scan flops
       spares: 50 groups, 632 cells, 7657 um2, 1.55% of the 40767 placed cells (0.79% of their area)
  ok   150 spare tie nets, at most 8 loads each
       spares used: none
  ok   40114 logic cells within 300 um of a spare group, worst 277.8 um
  ok   379 cells of u_core.u_cfg within 200 um of a spare group, worst 145.8 um
  ok   296 cells of u_core.u_trig within 200 um of a spare group, worst 163.5 um
  floorplan check: passed

and the sign-off checks of the spares on run d, whose placement and
trees are those of run spare_cells::

  PASS  placement    3 of 3 items passed, 20 s
  PASS  structure    7 of 7 items passed, 21 s
  PASS  crossings    6 of 6 items passed, 31 s
  PASS  equiv        6 of 6 items passed, 73 s
  OPEN  electrical   13 of 19 items passed, 117 s
  PASS  slack        42 of 42 items passed, 119 s
  PASS  gatesim      24 of 24 items passed, 140 s
  PASS  rtl          6 of 6 items passed, 156 s
  PASS  constrained  19 of 19 items passed, 184 s
  PASS  clocks       10 of 10 items passed, 184 s

The open electrical items are the readout pad load alone. Structure,
crossings and constrained needed no entry for the tied spares, and the
tree builder and repair ran with the free spare flops in (finding R16).
On run spare_cells, slack, clocks and placement passed again, and the
release run repeats every check (record *Release 1.2*).
``make scan-shift`` passed with the spare flops counted apart, and the
placed DEF measured 50.66% against its own target of 50.7% +- 2.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release_1_1
     - spare_cells
   * - worst setup, all modes and corners
     - +0.115 ns, sys_rst_n to its synchronizer
     - +0.108 ns, the same path
   * - core_rst_n to its synchronizer
     - +0.309 ns
     - +0.129 ns
   * - worst register path, slow corner
     - +0.749 ns, event bank read into its output register
     - +0.296 ns, u_cfg.u_queue.count to u_evt.u_serializer
   * - worst hold, fast corner
     - +0.090 ns
     - +0.081 ns
   * - core_clk tree, slow, func (clock tree check)
     - 1,722 buffers, 2.133 to 2.305 ns
     - 1,902 buffers, 2.370 to 2.523 ns
   * - sys_clk tree, slow, func
     - 2.273 to 2.412 ns
     - 2.422 to 2.545 ns
   * - sign-off clock skew / port skew
     - 0.781 / 0.181 ns
     - 0.662 / 0.090 ns
   * - readout clock-to-out, slow
     - 7.94 ns
     - 8.34 ns
   * - cell area, routed utilization
     - 962,487 um2, 52.04%
     - 969,285 um2, 52.28%

The reset paths carry the delay cells of the scan shift hold repair
(record *Release 1.1*, The chip's worst setup path), and their slack
moves with the trees' arrival. The new worst register path crosses from
core_clk into the event builder's serializer on sys_clk, and holds four
delay cells (2.56 ns) that hold repair put in front of the serializer
register. Both trees came out 0.15 to 0.24 ns longer, with the same depth
(14 levels on core_clk). We did not find what made the tree builder use
180 more buffers for the same 10,044 sinks. Run b built 1,738, near
release 1.1's 1,725. Half of the 0.4 ns added to the clock-to-out is
that longer sys_clk tree, the other half a weaker driver on the enable
path that repair left, since the path has 2.9 ns of slack. All figures
stay inside their limits, as the release run shows.

Not run on these layouts: DRC, LVS, antenna, IR, power and the rest of
the whole sign-off, which ran on the release (record *Release 1.2*).
A whole sign-off of run b was stopped in the last part of its DRC deck
(the extra rules of one file), since run b was not the layout to be
released. By then LVS and every other check had passed, and the deck's
other parts had found nothing but the 848 Pad.fR markers inside the kit's
pad cells that release 1.1 also shows.
