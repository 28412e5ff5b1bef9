Hand-off views of release 1.0
=============================

``make views`` built the hand-off views in a clean checkout of commit
3cab700, right after ``make signoff`` there (run release_1_0), from the
final database and that sign-off run's folder, and read each of them back
with the tool that would use it. It ended with ``READ VIEWS: 0 failed``.

A sign-off run counts as the layout's own only if it read the same DEF or
GDS, which its report gives by SHA-256. An earlier build of the views, on
an intermediate layout whose sign-off folder still held the layout of run
signoff_second, took the old SPEF. The reading check caught it: the old
SPEF left 293,325 names unfound and 4,942 drivers without parasitics, and
every SPEF, timing model and IR map failed as coming from a sign-off run of
another layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - file
     - size
     - contents
   * - aucuba_chip.gds
     - 111.7 MB
     - layout with seal ring and fill (6_final.gds)
   * - aucuba_chip.lef
     - 0.92 MB
     - abstract, 2,396 um square, 60 pins
   * - aucuba_chip_{slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C}.lib
     - 37 kB each
     - timing model of each corner, each written in a session of its own
   * - aucuba_chip.v
     - 8.1 MB
     - gate netlist with the four scan chains
   * - scan_chains.csv, scan_chains_summary.csv
     - 970 kB, 1 kB
     - every chain's flops in order from scan-in, and one line per chain
   * - {slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C}.spef
     - 46.5 MB each
     - sign-off extraction of each corner
   * - func.sdc, shift.sdc
     - 3.5 kB, 1.5 kB
     - constraints of operation and of scan shift
   * - pinout.csv
     - 8 kB
     - the 72 pads, also in *Aucuba-SPP pinout*
   * - ir/VDD.voltage.csv, ir/VSS.voltage.csv, ir/VDD.png, ir/VSS.png
     - 8.6 MB each, 81 kB and 80 kB
     - static IR maps under the power-virus workload
   * - ir/VDD.current.csv, ir/VSS.current.csv, ir/virus_activity.tcl
     - 20.0 MB, 19.6 MB, 12.0 MB
     - wire currents, and the workload's activity at every port and net

Reading
-------

``scripts/read_views.sh`` read the GDS in KLayout, the LEF in OpenROAD,
the netlist with the kit's Liberty, each SPEF and each mode's SDC in
OpenSTA, and each timing model in OpenSTA as the one cell of a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - view
     - result
     - what was read
   * - GDS
     - pass
     - one top cell aucuba_chip, 2,396 um square, seal ring and 10 fill
       cells, no placed cell without shapes
   * - LEF
     - pass
     - macro aucuba_chip, 60 pins, as many as the netlist's ports and the
       four supplies
   * - netlist, SDC, slow
     - pass
     - func setup +0.115 ns, hold +0.300 ns; shift setup +22.760 ns
   * - netlist, SDC, typical
     - pass
     - func setup +1.654 ns, hold +0.174 ns; shift setup +23.367 ns
   * - netlist, SDC, fast
     - pass
     - func setup +2.550 ns, hold +0.090 ns; shift setup +23.722 ns
   * - SPEF, each corner
     - pass
     - 88 drivers without parasitics, all on nets without wires (the 44
       input ports, the 12 output pads' pad pins and the 32 unused B_DOUT
       outputs of the two pedestal tables)
   * - Liberty, each corner
     - pass
     - sys_clk to out_data[0] 4.474 ns slow, 2.588 ns typical, 1.725 ns
       fast, so each corner kept its own clock-to-output
   * - IR maps
     - pass
     - VDD 4.00 mV drop, VSS 4.65 mV rise (0.39%), about 148,090 nodes
       each

The slack figures are the reader's own, with the SPEF and the kit's
Liberty at each corner. The sign-off run gave +0.115 ns of setup (func,
slow) and +0.090 ns of hold (fast), so the reader agrees with it. On the
layout of run signoff_second the same reading gave that run's +0.105 and
+0.099 ns.

Scan chains
-----------

``scripts/scan_chains.py`` walks back from each scan-out pad through the
test mux, the scan flops' SCD pins and the lockup latches to the scan-in
pad, looking through buffers, delay cells and inverters. On the previous
layout it found the known lengths. The new netlist has two more flops, from
the common-mode engine, and the walked lengths equal those that the
stitching reported for this placement.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 14 14 20 14

   * - chain
     - scan in
     - scan out
     - flops before
     - flops now
     - lockup latch
     - inversions
   * - 0
     - adc0_data[0]
     - out_data[0]
     - 2,617
     - 2,617
     - after flop 109
     - 14
   * - 1
     - adc1_data[0]
     - out_data[1]
     - 2,618
     - 2,619
     - after flop 110
     - 16
   * - 2
     - adc2_data[0]
     - out_data[2]
     - 2,618
     - 2,618
     - after flop 110
     - 12
   * - 3
     - adc3_data[0]
     - out_data[3]
     - 2,618
     - 2,619
     - after flop 110
     - 10
   * - all
     -
     -
     - 10,471
     - 10,473
     -
     -

Every scan flop of the netlist is on a chain, and every chain has an
even number of inverters on its scan path. The stitching of this placement left chains of
2,617 to 2,619 flops, so a shift now takes 2,619 cycles, one more than
before.

Layout picture
--------------

``make layout-image`` draws runs/layout.png from the same DEF and netlist,
with the pad ring, the power grid on TopMetal1, TopMetal2 and Metal5, the
eight tables named by instance, and the FIR arrays, common-mode delay
lines, event rings and event builder in colour. Synthesis kept the unit's
path in the names of 12,361 of the 40,703 cells, mostly registers. Every
other cell takes the block of most of its neighbours on nets of up to 16
pins, which left 19 cells without a block, so the colours of the logic
between units are approximate. Signal wires are not drawn.

Not checked
-----------

The timing models were read and compared across corners, but not against
flat timing at a top. The LEF's pin shapes were not compared with the GDS,
and the pinout's coordinates come from the DEF alone. The IR maps are
static.
