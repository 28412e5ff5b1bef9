Release 2.2
===========

Release 2.2 adds the deep-buffer derivative Aucuba-SPP-D as the level
``aucuba_deep`` and keeps the chip as it was. Two clean clones ran side
by side, each with ``THREADS=8``:

- run release_2_2, the chip: ``make signoff`` in a clean clone of
  9a52687 (started 23:33, ended about 02:10), which rebuilt release 2.0's
  layout from the RTL and ran the sign-off of ``aucuba_io`` and ``aucuba``,
  the production test, the own checks, the test-mode timing checks and
  the shift power;
- run release_2_2_deep, the derivative: ``make deep-signoff`` in a clean
  clone of its own, then ``signoff run signoff/aucuba_deep.toml
  --release`` and ``make deep-views`` in the same clone.

The chip's DEF components hash to
``66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9``,
release 2.0's, with the same hash function as the ECO stage's start
check. The derivative's hash to ``e8c0dd3e...``, the same as the first
derivative layout in the working tree (run deep_first).

How the derivative's run went
-----------------------------

The first ``make deep-signoff`` (clone of 96af350) built the layout and
ended the sign-off with every check passed but ``record``: runs/signoff.csv
had no rows for the new level (``error run: runs/signoff.csv has no row
for aucuba_deep``). Its production test stopped twice on assumptions of the
chip's netlist:

- the shift simulation held the load to 2,623 shifts, the chip's longest
  chain, where the derivative's is 2,625 (``SHIFT FAULTS FAIL: a chain is
  longer than the shift``);
- the generator kept bist_en's value on hold_count, its downstream
  neighbour on the chip's chains, where stitching put
  ``u_cfg.fill_index[5]`` after it on the derivative's. The patterns then
  kept the wrong flop, and the refusal case, which flips the chip's
  position, failed for another reason.

Both now come from the chain view (760a81a). The chip's pattern set from the
corrected generator is the same as release 2.1's (``generate.py check
repeat``, run time aside). The figures were recorded with ``signoff run
--record`` on the same layout and committed (e4e4907), and the second
``make deep-signoff`` ran in the same clone from 760a81a, pulled to
e4e4907 while the sign-off ran its design rule check. Its sign-off ended
OPEN on the readout pad load alone. In its production test the fault
injection stopped at the draw, because repair had split the readout
enable into two inverter pairs and the draw expected one driver behind the
ten pads (``FAULT INJECTION FAIL: the readout pads' output enables come
from 2 drivers, not one``). The draw now follows inverters (87060ae), and
``make deep-fault-injection`` ran again in the same clone from 88e67a3 and
passed (1,740 sampled detections all miscompared, 97.797% after the
bound). Its refusal then stopped on the chip's tie cell name in the
made-up claims; the derivative has a case of its own (33b8dac), and ``make
deep-fault-injection-refuse`` passed from that commit. Every other target of
the production test passed in the second ``make deep-signoff``.

Verdicts
--------

.. code-block:: text

   aucuba (release_2_2)
   OPEN  electrical   19 of 28 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN aucuba (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

   aucuba_deep (release_2_2_deep)
   OPEN  electrical   19 of 28 items passed, 226 s
   PASS  slack        63 of 63 items passed, 188 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  lvs          27 of 27 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 3798 s
   PASS  faults       2 of 2 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aucuba_deep (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

   signoff run signoff/aucuba_deep.toml --release
   SIGNOFF FAIL aucuba_deep (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

The open electrical items are the readout pads' capacitance in three modes
at three corners, 10.35 pF against the 10 pF end of the pad's tables, on
the pending list with the chip's reason. The chip's release bars were not
run again in this release; release 2.1's run ended FAIL on the same items
alone.

Own checks
----------

Both runs passed every own check of ``make signoff``:

.. code-block:: text

   chip                                              derivative
   clock tree: passed                                clock tree: passed
   TM2.bR: passed                                    TM2.bR: passed
   SCAN SHIFT PASS: 4 chains, 10490 flip-flops       SCAN SHIFT PASS: 4 chains, 10496 flip-flops
   sram models: 4 passed, 0 failed                   sram models: 4 passed, 0 failed
   floorplan check: passed                           floorplan check: passed (51.92%)
   BANK READS PASS (+0.682 to +0.802 ns)             BANK READS PASS (+0.087 to +0.269 ns)
   four-state bench: 12 passed, 0 failed             four-state bench: 12 passed, 0 failed
   SCAN ENABLE TIMING PASS (37.900 ns)               SCAN ENABLE TIMING PASS (37.940 ns)

``make deep-mode-compare`` found capture and shift equal within 0.2 ps
over the 200 worst endpoints per check, as on the chip.

Timing of the derivative
------------------------

=================================  =====================  =====================
item                               derivative             chip (release 2.0)
=================================  =====================  =====================
setup, func, slow                  +0.087 ns (bank read)  +0.099 ns
hold, fast                         +0.098 ns              +0.099 ns
setup, shift and capture, slow     +22.623 ns             +22.606 ns
ADC inputs, setup / hold           +7.315 / +2.704 ns     +6.93 / +2.67 ns
cmd_in, setup / hold               +9.827 / +0.866 ns     +9.53 / +1.00 ns
readout outputs, setup / hold      +3.254 / +2.225 ns     +2.84 / +2.23 ns
clock-to-out, slow                 7.995 ns               8.41 ns
core_clk insertion / skew, slow    2.532 / 0.442 ns       2.385 / 0.148 ns
sys_clk insertion / skew, slow     2.449 / 0.139 ns       2.397 / 0.159 ns
=================================  =====================  =====================

The core_clk skew counts the banks' clock pins, which the derivative takes
0.36 to 0.41 ns early (record *Read path of the derivative's 1,024-word
banks*).

Power and drop against release 2.0
----------------------------------

The derivative's virus power is 51.455 mW at the typical corner, a figure
of its run with no bound of its own, against the chip's 51.277 mW. By
unit (``scripts/power_by_unit.py`` on each run, ``scripts/power_compare.py``):

.. code-block:: text

                     release_2_0   deep
   SRAMs                   9.051  9.353
   clock trees             7.587  7.506
   pads                    7.353  7.355
   pipe0 cm                5.656  5.594
   pipe1 cm                5.535  5.507
   pipe1 fir               4.309  4.246
   pipe0 fir               4.235  4.206
   core adc                0.969  0.984
   pipe0 event ring        0.510  0.527
   pipe1 event ring        0.510  0.527
   evt_builder             0.332  0.341
   core cfg                0.251  0.300
   core mbist              0.206  0.195
   (other units within 0.05 mW)
   total                  51.277 51.455

The four banks draw 1.515 mW against the chip's 1.211 mW. With 1,024 words
a bank, the virus's parts stay in the first bank of each pipeline (0.650 mW,
and 0.107 mW for the second), where the chip's spread over both (0.377 and
0.228 mW). Every other unit moves by less than 0.1 mW. Static drop under the virus (``make deep-power-virus``):

==================  ======================  ======================
case                derivative VDD / VSS    chip VDD / VSS
==================  ======================  ======================
typical             3.59 / 4.24 mV          not listed here
1.25 times typical  4.48 / 5.30 mV (0.44%)  4.50 / 4.96 mV (0.41%)
fast                4.00 / 4.74 mV
slow                3.35 / 3.97 mV
==================  ======================  ======================

The same four VDD and four VSS pads feed the larger die with 2% per rail
at 1.25 times still far off (24 mV).

Production test
---------------

The chip's production test passed as in release 2.1 (test coverage
98.475%, 1,882 patterns, 812 sampled detections all miscompared, 97.014%
after the bound). The derivative's is in the record *Production test of
the derivative*.

Views
-----

``make deep-views`` wrote the derivative's views under aucuba_deep_chip
and read them back (``READ VIEWS: 0 failed``): the GDS is the flow's with
42 structures renamed, the names step found aucuba_deep_chip in every file
name, the netlist module, the LEF macro and the three Liberty cells. The
first ``make deep-views`` also wrote the derivative's pinout over the
chip's ``doc/pinout.rst`` in the clone; the derivative's pinout now goes to
``doc/pinout_deep.rst`` (88e67a3), and the clone's copy was restored.

Not run
-------

The chip's release bars in this release, a two-cycle read (the plan's other
way for the banks), the ECO stage on the derivative, and the fast corner in
the choice of the bank clocks.
