Metal-only ECO, first trial
===========================

A fix after tape-out must leave the base layers as they are and be wired
in metal between the spare cells and the logic. The ECO stage (``make
eco``) starts from the release's routed DEF, since the sign-off command
reads DEF and not the router's database. It reads a patch of edits,
routes only the nets that the patch touches, and writes a flow variant
with its own DEF, netlist and GDS. The release's own files are never
written.

The patch names the release and the SHA-256 of its DEF's COMPONENTS
section (names, masters, places and orientations). For release 1.2, built
with ``THREADS=8`` at commit 3493fff, that is
``37b408ca5bf86183e1d077daeb58f7403b1fb79faeb2a7a17de32531dd81ef79``.
The stage refuses any other start. ``make eco-refuse`` gives it a copy of
the release DEF with one inverter moved a site, and the stage stops in
its first step with exit status 1::

  eco: refused: build/eco/refuse_start.def is not release base: its components hash to
  2a4ae055..., and tests/cases/eco/inv_pair.eco was written for 37b408ca...

The trial patch
---------------

``tests/cases/eco/inv_pair.eco`` takes the two inverters of spare group
``trig`` off their tie net and puts them into net ``_03532_``, between
``_24750_/Y`` (an AOI22) and ``_24751_/A``, which feeds the D input of
``u_core.u_trig.fifo_store[6][10]`` on sys_clk. The two inversions cancel,
so the function is kept. The pair stands one row above the two cells.
The net was chosen with ``make eco-slack``, which times every short net
beside a spare group in both modes with the sign-off SPEF. It has almost
20 ns of setup slack, and two more gates can only add hold slack. The
original sink is an inverter too, so the driver's load stays the same.

.. list-table:: Slack at fifo_store[6][10]/D (ns), each layout with its own sign-off SPEF
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release_1_2
     - eco_trial
   * - setup, func, slow
     - 19.746
     - 19.628
   * - setup, shift, slow
     - 45.246
     - 45.129
   * - hold, func, fast
     - 0.278
     - 0.321
   * - hold, shift, fast
     - 0.278
     - 0.321

Routing
-------

The stage writes a scratch DEF in which every other net, 40,530 of them,
is a special net with its wires as special wiring. The router then routes
the four patched nets, globally and in detail, and their wiring is
spliced into the release DEF with the patch's connections. The router is
held to metal bridges for antennas and does no timing repair, so it can
add no diode or buffer::

  eco: 12 edits, 0 cells moved, 4 nets to route: _03532_ spare_trig_lo0 eco_trig_inv_mid eco_trig_inv_out
  eco: 40530 nets held as special wiring
  eco: 0 lines differ outside the NETS section
  eco: 4 nets with other wiring than the start, 0 of them outside the patch

The scratch view grows a few via patches of the held nets by one 5 nm
grid step, since the DEF reader needs one even side for a special
rectangle, and the result keeps the release's own wires of those nets.
On the layout of run spare_cells_d this left two spacing violations
between held Metal2 wires far from the patch in the scratch view. The
stage now stops only on a violation that touches a patched net and
reports the others (FLW-0972). On the release layout there were none.
The sign-off routing check on the variant is clean.

.. list-table:: What the router touched
   :header-rows: 1
   :widths: 26 30 22 22

   * - net
     - change
     - wires
     - vias
   * - ``_03532_``
     - rerouted, 7 shapes to 16
     - Metal2 to Metal5
     - Via1 to Via4
   * - ``eco_trig_inv_mid``
     - new, 7 shapes
     - Metal2, Metal3
     - Via1, Via2
   * - ``eco_trig_inv_out``
     - new, 15 shapes
     - Metal2 to Metal5
     - Via1 to Via4
   * - ``spare_trig_lo0``
     - rerouted, 5 of 32 shapes kept, 35 after
     - Metal2 to Metal5
     - Via1 to Via4

The other 40,530 nets, the clock trunks among them, keep every shape.

Sign-off of the variant
-----------------------

``signoff/aucuba_eco.toml`` includes the chip's configuration and adds
``[frozen]`` with the release's routed DEF as start. It keeps
base_layers, placement, pins, pin_order, outline and logic, and freezes
the top metals and their vias. It ran with ``-D variant=eco_trial
--only frozen,equiv,rtl,routing,antenna,drc,lvs,slack,clocks,electrical
-j 4`` beside the release's own sign-off::

  PASS  antenna      1 of 1 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 104 s
  OPEN  electrical   13 of 19 items passed, 114 s
  PASS  slack        42 of 42 items passed, 120 s
  PASS  clocks       10 of 10 items passed, 189 s
  PASS  frozen       10 of 10 items passed, 214 s
  PASS  routing      6 of 6 items passed, 290 s
  PASS  lvs          27 of 27 items passed, 1206 s
  PASS  rtl          6 of 6 items passed, 1995 s
  PASS  drc          3 of 3 items passed, 3324 s
  SIGNOFF PARTIAL aucuba_eco-eco_trial (not signed off): 9 passed; open: electrical

The open electrical items are the readout pad load, under the row
``aucuba_eco:electrical:capacitance/*`` of ``signoff/pending``.

.. list-table:: Frozen figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - eco_trial
     - eco_move
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 1
   * - nets_rerouted
     - 4
     - 3

The variant ``eco_move`` (``tests/cases/eco/move_cell.eco``) moves
``_25469_`` two sites to the right and the two-site fill cell beside it
into its old place, so the row stays legal. Its frozen check fails as it
should::

  FAIL  frozen       8 of 10 items passed, 63 s
        fail base_layers: 4 changes: FILLER_256_2123 (sg13g2_fill_2 gone from 1381.44 1330.56 R0), ...
        fail placement: 1 changes: _25469_ (was 1379.04 1330.56 MY, is 1380.0 1330.56 MY)
  SIGNOFF FAIL aucuba_eco-eco_move (not signed off): 0 passed; failed: frozen

Timing and the clock trees
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release_1_2
     - eco_trial
   * - worst setup, all modes and corners
     - +0.108 ns
     - +0.108 ns
   * - worst hold, fast corner
     - +0.081 ns
     - +0.081 ns
   * - sign-off clock latency and skew
     - 2.499 ns, 0.662 ns
     - 2.499 ns, 0.662 ns
   * - core_clk insertion, func, slow (clock tree check)
     - 2.370 to 2.523 ns, skew 0.152
     - 2.370 to 2.523 ns, skew 0.152
   * - sys_clk insertion, func, slow
     - 2.422 to 2.545 ns, skew 0.123
     - 2.422 to 2.545 ns, skew 0.123
   * - core_clk insertion, func, fast
     - 0.981 to 1.059 ns, skew 0.078
     - 0.981 to 1.059 ns, skew 0.078

The clock tree rows come from the project's clock tree check, on the
release in its ``make signoff`` and on the variant by ``make
eco-clock-tree`` with the variant's own sign-off SPEF. Both end "clock
tree: passed".

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - start check and edits
     - 8.8 s
   * - route of the four nets (4 threads)
     - 4.4 s
   * - splice
     - 3.6 s
   * - wiring comparison of every net
     - 8.4 s
   * - netlist
     - 0.5 s
   * - seal ring and GDS merge
     - 18.4 s
   * - metal fill
     - 177 s
   * - the whole ``make eco-trial``, beside ``eco-move``
     - 3 min 41 s
   * - sign-off, 10 checks, ``-j 4``
     - 56 min (rtl 33 min and drc 55 min, beside the release run)
   * - clock tree check
     - 18 s

Not checked
-----------

The held clock nets lose their non-default rule in the scratch view, so
a new wire keeps only the LEF's spacing from a clock wire. The sign-off
routing check holds clock nets to the LEF's spacing too. The trial
variant is not a release and is not part of ``make signoff``. Power, IR,
gate-level simulation and the rest of the whole sign-off were not run on
it.
