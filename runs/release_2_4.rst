Release 2.4
===========

Release 2.4 lays both chips out again from the repaired RTL (grants during
a sys reset, triggers that a core reset discards, frames that never meet,
the turn bound) and times the reset assertion paths. Clean clones ran with
``THREADS=8``, each beside a copy of the locked limits:

- run release_2_4, the chip: ``make signoff`` in a clean clone of
  cd068b6, which built the layout, ran the sign-off of ``aucuba_io`` and
  ``aucuba``, the production test, the own checks, the reset assertion
  timing, the shift power and the at-speed checks;
- run release_2_4_deep, the derivative: ``make deep-signoff`` in a clean
  clone of 8995787.

Base layers
-----------

The chip's DEF components hash to
``4040fc0fd2231d283b0c0b811df0c2f1c34c2609bc271df0ee506110aca5b782`` and
the derivative's to
``0417be21c0f269179046f57c6b35490bb1f00a0b2ed6d83baa3829da2e1b1128``,
with the hash function of the ECO stage's start check. The chip's layout
is the one a build of the same commits made in the working tree before,
with the same figures (setup +0.132 ns, hold +0.089 ns, 50.91 mW), so the
chip's rows of runs/signoff.csv, recorded from that layout, were committed
ahead of the run (cd068b6), and its record check passed.

How the derivative's run went
-----------------------------

A first ``make deep-signoff`` ran from cd068b6 beside the chip's. Its own
clock tree check failed (``clock tree: 2 failures``): the core_clk skew was
0.611 ns at the slow corner against 0.6 ns, from
``u_adc.hold_lane[0][1]`` at 2.049 ns to the read register
``u_pipe1.u_evta.u_ram.dout[17]`` at 2.660 ns. Three of the four event
banks had taken their early clock from the same tree level,
clknet_5_14_0, whose driver is a sg13g2_buf_2 that the tree builder had
used to balance a short branch. Each bank's buffer loaded it more, its
slew reached 0.57 ns, and the whole branch came late:

.. code-block:: text

   clkbuf_5_14_0__00236_/X (sg13g2_buf_2)   fanout 4   0.18 pF   slew 0.57   delay 0.54
   clkbuf_bank_2/X (sg13g2_buf_8)                                 delay 0.31

The bank clock step now takes a level only if the buffer's load delays
the level's other sinks by at most 0.05 ns (8995787). On the same
placement the banks then hang on clknet_6_5_0, clknet_6_6_0 (two) and
clknet_5_14_0 (one, 0.034 ns later), and the flow's report of the routed
layout puts the latest core_clk register clock at 2.26 ns instead of 2.50
ns. The same first run's sign-off was killed by the kernel for want of
memory during its design rule check, with the chip's sign-off and both
pattern generators running (``Out of memory: Killed process 7702
(python3)``); its figures are not used. The first clone was stopped and
the second run made in a new clone.

The derivative's figures moved with its layout, so its rows of
runs/signoff.csv were renewed with ``signoff run signoff/aucuba_deep.toml
--only bench,size,placement,routing,power,slack,constrained,exceptions,record
--record`` on the second run's layout, while its whole sign-off ran.

Verdicts
--------

.. code-block:: text

   aucuba (release_2_4, make signoff)
   OPEN  electrical   19 of 28 items passed, 398 s
   PASS  drc          3 of 3 items passed, 8106 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aucuba (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

   aucuba_deep (release_2_4_deep, make deep-signoff)
   OPEN  electrical   19 of 28 items passed, 373 s
   PASS  drc          3 of 3 items passed, 5912 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aucuba_deep (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

Both sign-offs are open on the readout pad load alone, as in release 2.3.
The reset assertion timing fails on both chips at the slow corner, so
``make signoff`` and ``make deep-signoff`` cannot exit 0 (record *Reset
assertion timing*, Release 2.4). The chip's ``make signoff``
exited 2, on that check and on the production test stopped for its
rerun (below); its shift power and ``make at-speed-checks`` passed, every
refusal included (``AT-SPEED CHECKS PASS: mode-switch mode-switch-refuse
timing-sim timing-sim-cut timing-sim-refuse burst-power
burst-power-refuse``).

Own checks
----------

=====================================  ==========================  ==========================
check                                  chip                        derivative
=====================================  ==========================  ==========================
clock trees, slow, insertion and skew  2.225 ns; 0.180 and 0.112   2.252 ns; 0.468 and 0.100
bank reads, slow                       +0.672 to +0.780 ns         +0.082 to +0.303 ns
scan shift                             10,494 flops, pass          10,500 flops, pass
SRAM models, four-state bench          4 of 4, 12 of 12            4 of 4, 12 of 12
floorplan, TM2 spacing                 pass                        pass
scan_en timing                         +37.59 ns                   +37.65 ns
reset assertion timing, slow           fails (-3.635 ns)           fails (-3.402 ns)
reset assertion refusals               fail as they must           fail as they must
=====================================  ==========================  ==========================

The derivative's own checks ran by hand in its clone (``make
deep-own-checks deep-bench-4state deep-mode-compare
deep-scan-enable-timing`` and ``make deep-reset-assertion-timing``) on the
parasitics of its sign-off run, while that run was still in its design
rule check; ``make deep-signoff`` runs the same targets again after it.

Production test
---------------

The generators ran at seed 2101 (stuck-at) and 2301 (transition) with
four threads on each clone's netlist, chains and fault list.

==========================================  ==============================  ==============================
figure                                      chip                            derivative
==========================================  ==============================  ==============================
stuck-at patterns                           1,839                           1,890
stuck-at test coverage, fault coverage      98.361%, 93.514%                98.378%, 93.371%
transition patterns                         6,178                           6,641
transition test coverage, fault coverage    89.059%, 70.224%                90.090%, 70.891%
redundant by the proof pass, aborted        29,081, 455                     29,133, 434
functional block, RTL and netlist           pass, 3 starts each             pass, 3 starts each
STIL program                                21,092,932 cycles               not read
test time, scan data per pin                1,053.9 ms, 2,568.6 KiB         not read
shift power, drop at 1.25 times             35.96 mW; 2.06, 2.42 mV         not run
mode switch                                 10,644 pins, pass               not run
timing simulation, every pattern            6,178, no miscompare            not run
timing simulation, sample and cut           40 pass; 6.616 ns fails         not run
worst burst drop at 1.25 times              8.55 mV VSS, core               not run
whole-program replay, routed netlist        pass, 82,985,069 strobes        not run
==========================================  ==============================  ==============================

The generator now reads a two-port table's word as unknown where the
other port writes the same address at that edge. The survey of every
chip pattern found 15 such patterns and no miscompare, where release
2.3's set had six miscompares there.

In both clones the functional block first failed in four of its six runs
(``MISMATCH vector 1 tok_out: expected L, got H``): tok_out has no reset
now and keeps its power-up value until the first clock pulse, which the
block strobed before. The block leaves tok_out unstrobed in that vector
(95fe634). Both clones pulled that commit while their production test
ran. The chip's production test was stopped after its STIL target and
these targets ran again in the same clone::

   make production-test PRODUCTION_TEST="functional-check functional-check-refuse stil \
     pattern-replay pattern-4state pattern-refuse fault-injection fault-injection-refuse \
     transition-injection transition-injection-refuse"

The derivative's ``make deep-functional-check`` ran again by hand and
passed. Every other target before them passed in the first pass of each
clone.

Release bars
------------

``signoff run signoff/aucuba.toml --release`` ran in the chip's clone
after both whole sign-offs had ended:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 234 s
   PASS  drc          3 of 3 items passed, 2275 s
   SIGNOFF FAIL aucuba (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

The derivative's release bars were not run.

Not run
-------

The session ended with these targets unfinished or not started:

- chip: ``pattern-4state`` was running; ``pattern-refuse``,
  ``fault-injection``, ``fault-injection-refuse``, ``transition-injection``
  and ``transition-injection-refuse`` were not run, so the coverage after
  the injection bound is not measured on release 2.4's patterns;
- derivative: its production test had reached the whole-program replay;
  the four-state run, the refusals, both injections, ``deep-shift-power``,
  the at-speed checks (mode switch, timing simulation, cut, bank timing,
  burst power) and its release bars were not run.

The typical corner of the reset assertion timing was not run on either
chip.

The continuous integration run of .ci/run in a fresh clone of 95fe634
with an empty HOME and ``THREADS=3`` passed 26 of 26 steps.
