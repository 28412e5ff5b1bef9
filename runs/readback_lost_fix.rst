Read-back lost fix
==================

Release 1.3 adds the read-back lost flag, bit [10] of 0x003, and reads
VERSION as 0x0A52 (*Aucuba-SPP interface*, Changes in release 1.3). It is
a metal-only fix on the spare cells of release 1.2: the base layers,
placement, pins and outline stay as release 1.2 has them, and only
Metal1 to Metal5 wiring and vias change. This record covers the patch,
how it was found and routed, and its sign-off. The release run itself is
in record *Release 1.3*.

The patch
---------

The RTL change is ``eco/readback_lost/rtl.patch``. A synthesis of the
patched RTL (``make fix-synth``, 31,875 cells against 31,774) was
compared with the base netlist register by register. Four registers
change their next state: the new flag, and bits 0, 1 and 10 of
``u_core.u_cfg.stage_word``, the read-back stage. The netlist patch
``eco/readback_lost/netlist.eco`` maps them by hand onto 15 spare cells
of groups cmd, cfg, cfg2 and cfg3. Each input is taken from a net of the
release's routed netlist that already carries the term, such as the
address decode of 0x003, the queue-full term and the stage's
register-read load. *Aucuba-SPP design plan*, Read-back lost fix, gives
the cone cell by cell with every tapped net and its loads.

Two picks had to be undone:

- ``_05797_`` matched the decode of a queued 0x003 read in every sample
  of a random simulation of the base netlist. It also holds bit 9's BIST
  running term. The first equiv and rtl checks of the variant (``--only``) failed
  on stage_word[10] alone::

    FAIL  equiv        5 of 6 items passed, 116 s
          fail registers: 1 of 10474 registers' next states differ from the
          synthesised netlist: u_core.u_cfg.stage_word[10]

  ``_05791_``, the same decode without the BIST term, replaced it. A
  simulation with the packet fields forced to a register read confirmed
  it before the stage ran again.
- The router found no access to the output of cfg3's MUX
  (``DRT-0073 No access point for spare_cfg3_mux/X``), so bit 10 first
  went through the MUX of group cfg, 220 um away. The old term's path
  then crossed 430 um of wire, and the setup slack of stage_word[10] at
  the slow corner fell from +1.676 to +0.239 ns. Bit 10 is now made in
  cfg3 beside its flop, from cfg3's OAI (both OR inputs on one net, so it
  works as a NAND), INV and NAND. The flag's clear, next-state AOI and
  inverter moved to group cfg, because cfg3's tie nets would otherwise
  lose their last load. Its setup slack is now +1.166 ns.

The flag's flop is ``spare_cfg3_flop`` on the ungated core_clk leaf
``clknet_leaf_21__00236_`` (7 loads before, 8 after), reset by
``net13944`` after the core reset's test bypass (6 loads, then 7). It is
stitched at the end of chain 2, with the scan-out mux moved to its Q. Its
scan enable comes from ``spare_cfg3_buf``, which takes
stage_word[10]'s load off ``scan_en_tree_0_679_out`` (8 loads before and
after). Every tie net of the four groups keeps 2 to 7 loads.

The ECO stage
-------------

``make fix`` ran the stage on the release 1.2 routed DEF (component hash
``37b408ca...``)::

  eco: start build/flow/results/ihp-sg13g2/aucuba/base/6_final.def is release base (components 37b408ca5bf86183)
  eco: 119 edits, 0 cells moved, 40 nets to route: ...
  eco: 40507 nets held as special wiring
  eco: clock rule CTS_NDR_0 given to 1 touched clock nets: clknet_leaf_21__00236_
  eco: 40 nets with other wiring than the start, 0 of them outside the patch
  eco: spacing: 401 wires of 40 touched nets measured, every rule kept

The leaf nets of the base carry no non-default rule; only the 12 root and
trunk nets do. The stage gives the clock rule to the touched leaf and
routes it with the rule's spacing. Its spacing step measured the leaf's
new wires::

  eco: spacing clknet_leaf_21__00236_ Metal2: 2 wires at rule CTS_NDR_0 (width 0.200, spacing 0.560 um), 6 tapered at pins; nearest neighbour 0.755 um
  eco: spacing clknet_leaf_21__00236_ Metal3: 6 wires ... spacing 0.440 um ...; nearest neighbour 0.640 um
  eco: spacing clknet_leaf_21__00236_ Metal4: 11 wires ... spacing 0.560 um ...; nearest neighbour 0.595 um
  eco: spacing clknet_leaf_21__00236_ Metal5: 11 wires ... spacing 0.440 um ...; nearest neighbour 0.640 um

Of the 40 nets, 24 existed and were rerouted whole (among them the clock
leaf, the reset net, the scan enable net, cmd_valid and the decode nets),
and 16 are new.

.. list-table:: Stage times (4 threads)
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - start check and edits
     - 6.5 s
   * - route of the 40 nets
     - 3.4 s
   * - splice, wire comparison and spacing
     - 16.5 s
   * - netlist, seal ring and GDS merge
     - 16.9 s
   * - metal fill
     - 147 s
   * - the whole stage
     - 3 min 11 s

Hold budget and timing
----------------------

The hold that each new endpoint needs was worked out before the patch
from release 1.2's sign-off SPEF at the fast corner (*Aucuba-SPP design
plan*, Read-back lost fix). A sys_clk term must reach a core_clk flop no
earlier than about 1.31 ns. The table decode arrives at 1.25 ns, so it is
taken behind its hold delay cell (1.41 ns); every other term arrives at
1.46 ns or later. A spare inverter pair gives about 0.055 ns and a spare
buf_4 about 0.08 ns at that corner, and none was needed.

.. list-table:: New endpoints, each layout with its own sign-off SPEF (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - endpoint
     - release 1.2
     - budget
     - fix
   * - flag D, hold, func, fast
     - (tied)
     - +0.19
     - +0.359
   * - flag scan input, hold, shift, fast
     - (tied)
     -
     - +0.299
   * - stage_word[10] D, hold, func, fast
     - +0.419
     - +0.37
     - +0.418
   * - stage_word[0] D, hold, func, fast
     - +0.269
     - +0.32
     - +0.392
   * - stage_word[1] D, hold, func, fast
     - +0.263
     - +0.30
     - +0.357
   * - flag D, setup, func, slow
     - (tied)
     -
     - +3.256
   * - stage_word[10] D, setup, func, slow
     - +1.676
     -
     - +1.166
   * - stage_word[0] D, setup, func, slow
     - +1.116
     -
     - +0.227
   * - stage_word[1] D, setup, func, slow
     - +1.032
     -
     - +0.230

The endpoint figures come from OpenROAD's timer on each layout with the
SPEF of its own sign-off run. The new gates cost 0.5 to 0.9 ns of setup
on the old terms of the three stage_word bits, whose paths start at the
packet fields and run through the read-back select. The chip's worst
paths are elsewhere and unchanged: setup +0.108 ns and hold +0.081 ns.

Clock trees
-----------

The project's clock tree check on the fix's layout, with the fix's
sign-off SPEF, ends "clock tree: passed". core_clk has 10,045 sinks
against 10,044 and the same 1,902 buffers. Insertion and skew moved by
less than a picosecond on core_clk and by up to 3 ps on sys_clk, whose
tree keeps every wire; the change there comes from the coupling of the
rerouted nets beside it in the extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - fix
   * - core_clk, func, slow
     - 2.370 to 2.523 ns, skew 0.152
     - 2.371 to 2.523 ns, skew 0.152
   * - sys_clk, func, slow
     - 2.422 to 2.545 ns, skew 0.123
     - 2.422 to 2.548 ns, skew 0.126
   * - core_clk, func, fast
     - 0.981 to 1.059 ns, skew 0.078
     - 0.981 to 1.059 ns, skew 0.078
   * - the flag's clock pin, slow and fast (max)
     - 
     - 2.520 and 1.063 ns
   * - the leaf's other sinks, slow and fast (max)
     - 2.517 and 1.057 ns
     - 2.518 and 1.061 ns

The reroute of the leaf with the new sink and the rule's spacing moved
its other seven sinks by 1 to 4 ps.

Sign-off
--------

``signoff/aucuba_fix.toml`` ran in full in the working tree on this layout
(``-j 4``, 70 minutes beside the release run) and again in run release_1_3
(``-j 8``), with the same result::

  PASS  bench        16 of 16 items passed, 113 s
  PASS  frozen       9 of 9 items passed, 178 s
  OPEN  electrical   13 of 19 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 211 s
  PASS  slack        42 of 42 items passed, 211 s
  PASS  gatesim      24 of 24 items passed, 465 s
  PASS  rtl          6 of 6 items passed, 1238 s
  PASS  mutants      2 of 2 items passed, 2706 s
  PASS  drc          3 of 3 items passed, 3713 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       10 of 10 items passed, 151 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF OPEN aucuba_fix (not signed off): 31 passed; open: electrical;
  not applicable: rebuilt, levels

.. list-table:: Frozen figures
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - goal
     - fix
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
     - 0
   * - nets_rerouted
     -
     - 40

Equivalence and the RTL check proved every register of the fix's netlist
against the resynthesized patched RTL and the patched RTL itself, with
the flag's flop matched to ``u_core.u_cfg.read_lost`` under its spare
name. The bench and gate-level simulation ran the patched testbench's
twelve runs on the patched RTL and on the fix's netlist, BIST included.
The figures recorded in ``runs/signoff.csv`` for ``aucuba_fix`` (by
``--record`` on the same layout before the release run) are those of the
base but for the wire length (+2.6 mm, 2,408,068 um) and the power (62.34
against 62.33 mW).

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - ECO stage (``make fix``, 4 threads)
     - 3 min 11 s, 2 min 31 s of it metal fill
   * - synthesis of the patched RTL
     - 6 s
   * - whole sign-off of the fix, ``-j 8`` in run release_1_3
     - about 55 min (drc 51 min)
   * - the project's checks on the fix (``make fix-checks``)
     - about 6 min, most of it in the scan shift simulation

Not checked
-----------

The sign-off routing check holds nets with a non-default rule to the LEF's
spacing only, so the rule's spacing on the clock leaf rests on the ECO
stage's own measurement. The held trunk nets in the scratch view have no
spacing rule of their own either, and the same measurement stands in for
it. The patched testbench does not test a read at the exact edge at which
a record stops counting as waiting (*Design review*, R29), nor a read of
an unused address with four waiting (R28).
