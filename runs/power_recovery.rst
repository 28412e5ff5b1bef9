Power recovery
==============

Release 2.0 must bring the power virus from release 1.3's 62.34 mW to at
most 52.0 mW at the typical corner, as the sign-off's ``power_mw`` under
the new virus, with every other target held (*Aucuba-SPP design plan*,
Power recovery). Three measures were tried, each judged on trials of both
releases taken by one script, and all three were kept: banked delay lines,
clock gates on idle register groups, and gates on the two small FIFOs. The
first layout with all three gave 51.33 mW in the sign-off's power check,
and the released one 51.28 mW (run release_2_0).

How the trials were taken
-------------------------

``make trial`` runs the sign-off command's power check on a placed
(``3_place``) or clock-tree (``4_cts``) layout. Its workload run on that
netlist gives the activity of every pin. Its power step then stops, since
extraction finds no routed net, and ``scripts/trial_power.tcl`` takes the
power with the typical Liberty, the functional SDC and placement's wire
estimate (propagated clocks after the tree), by instance.
``scripts/power_by_unit.py`` groups it by unit as for the sign-off. Release
1.3's trials ran the same two scripts on the placed and clock-tree layouts
of its release run (commit 89edee0, its base layers being release 1.2's),
with its own virus and with the new one. The trials of release 2.0 ran at
commits c734e9b (banks alone), 2397ec7 (with the gates) and ahead of
76f403e (with the FIFO gates). The clock-tree trial of release 1.3 reads
63.87 mW against its signed-off 62.34 mW, so the trials read about 1.5 mW
high.

Power in the trials
-------------------

All figures in mW. "Old" is release 1.3's virus (case ``virus_parity``),
"new" the virus of release 2.0 (case ``virus``). The lines are both strip
pipelines' ``cm`` units (delay lines, engine and exit), the rest is every
unit but the lines, the clock trees, the SRAMs and the pads.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 9 9 13 8 8 9

   * - trial
     - stage
     - virus
     - total
     - lines
     - clock trees (cells)
     - SRAMs
     - pads
     - rest
   * - trial_1_3_place
     - placed
     - old
     - 45.98
     - 18.50
     - 1.72 (22)
     - 3.42
     - 7.38
     - 14.96
   * - trial_1_3_place_new
     - placed
     - new
     - 45.99
     - 18.01
     - 1.72 (22)
     - 3.51
     - 7.40
     - 15.35
   * - trial_1_3_cts
     - trees
     - old
     - 63.87
     - 19.00
     - 10.33 (2,043)
     - 8.95
     - 7.40
     - 18.19
   * - trial_1_3_cts_new
     - trees
     - new
     - 63.88
     - 18.51
     - 10.33 (2,043)
     - 9.04
     - 7.43
     - 18.57
   * - trial_banks_place
     - placed
     - old
     - 35.23
     - 8.26
     - 1.32 (46)
     - 3.31
     - 7.37
     - 14.97
   * - trial_banks_cts
     - trees
     - old
     - 51.50
     - 8.86
     - 8.07 (1,808)
     - 8.95
     - 7.40
     - 18.22
   * - trial_banks_cts_new
     - trees
     - new
     - 54.64
     - 11.49
     - 8.07 (1,808)
     - 9.04
     - 7.42
     - 18.61
   * - trial_gates_cts_new
     - trees
     - new
     - 53.74
     - 11.51
     - 8.50 (1,980)
     - 9.04
     - 7.42
     - 17.27
   * - trial_fifo_place_new
     - placed
     - new
     - 38.56
     - 11.09
     - 1.36 (99)
     - 4.20
     - 7.40
     - 14.52
   * - trial_fifo_place
     - placed
     - old
     - 35.40
     - 8.44
     - 1.36 (99)
     - 4.11
     - 7.38
     - 14.11
   * - trial_fifo_cts_new
     - trees
     - new
     - 52.72
     - 11.52
     - 8.37 (2,004)
     - 9.04
     - 7.43
     - 16.35
   * - trial_fifo_cts
     - trees
     - old
     - 49.54
     - 8.88
     - 8.37 (2,004)
     - 8.95
     - 7.40
     - 15.94

At placement there is no tree and the SRAMs' clocks are ideal, so the
trees and SRAMs read low there. Each measure was judged by its change in
the trial through the trees, under the new virus.

The banks took the lines from 18.51 to 11.49 mW and the trees from 10.33
to 8.07 mW, 9.2 mW in all. The line flops now take an edge at 5 MHz, and
the trees below the gates run at a quarter of their rate. Under the old
virus the lines fall to 8.86 mW, since its data hardly moves in a bank,
which is the under-statement that the new virus removes. With the banks
alone the trial read 54.64 mW, about 53.1 mW once the trials' 1.5 mW is
taken off, which misses the target, as the review had estimated (*Design
review*, R41).

The gates on idle register groups took the register file, trigger
control, BIST and event builder from 3.16 to 1.79 mW but added 172 tree
cells (0.43 mW), so the trial fell by 0.90 mW to 53.74 mW. Their
multiplexers also paid for the banks' area (below).

The two small FIFOs still took their clock at 120 MHz with no data moving
(0.645 mW of the register file's 0.861 mW). A gate on each entry brought
the trial to 52.72 mW.

The bank count stays at four. Eight banks would halve the lines' clock
again, about 1.5 mW by the review's estimate, for about 8,000 um2 more
selects that the utilization bound does not leave.

Area and timing at placement
----------------------------

Cell area is the synthesis report's; placed area is the flow's design area
after detailed placement, macros included. The routed projection adds
release 1.3's growth from placed to routed (45,550 um2) to the placed area
over the 1,671 um core. Setup is the worst slack at the slow corner with
ideal clocks (``make place-timing``).

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 20 18

   * - layout
     - synthesis area (um2)
     - placed area (um2)
     - routed utilization
     - setup, slow, placed
   * - release 1.3
     - 2,238,028
     - 1,414,234
     - 52.28% (routed)
     - +0.212 ns
   * - banks alone
     - 2,246,513
     - 1,422,406
     - 52.57% (projected)
     - +0.747 ns
   * - banks, gates and FIFO gates
     - 2,233,139
     - 1,410,883
     - 52.16% (projected), 52.24% (routed)
     - +0.597 ns

The banks alone would have passed the bound of 52.5% by about 0.07 points
(*Design review*, R34 and R42). The gates took the synthesis area down by
about 13,400 um2 and the placed area by 11,500 um2, so release 2.0 places
3,351 um2 smaller than release 1.3.

Clock trees
-----------

The trial trees count 2,043 cells for release 1.3 and 1,808 to 2,004 for
the variants of release 2.0. Their count moves with placement alone
(record *Growth of the core_clk tree at release 1.2*), so no area was counted from them. The
released layout's core_clk tree has 1,657 buffers against release 1.3's
1,902, and its insertion at the slow corner is 2.237 to 2.385 ns against
2.370 to 2.523 ns (run release_2_0, the project's clock tree check), with
the line gates' subtrees now a quarter of their size. The first routed
layout of release 2.0, before the FIFO entries were made registers of
their own, had 1,770.

What was not run
----------------

No trial was routed, and the trials' SRAM and tree figures are estimates
from placement. The banks alone were not placed under the new virus. The
gates were not tried one unit at a time in power; their area was judged
unit by unit in synthesis (record *Clock gates on idle register groups*).
