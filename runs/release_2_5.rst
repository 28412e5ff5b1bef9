Release 2.5
===========

Release 2.5 has every register take its domain's synchronized reset at D
and lays both chips out again. Clean clones of 2eb9090 built the layouts
with ``THREADS=8``, each beside a copy of the locked limits:

- run release_2_5, the chip: ``make signoff`` in a clean clone;
- run release_2_5_deep, the derivative: ``make deep-finish`` and the
  derivative's sign-off in a clean clone.

The clones pulled later commits, which change no RTL, constraint or
layout script, while their checks ran. A build of the same commit in the
working tree with ``THREADS=4`` gave the same layouts.

Base layers
-----------

With the hash function of the ECO stage's start check, the chip's DEF
components hash to
``26f75d035d9e32d1116647d29358de3be304104ad3317785a0b3e4cc7590b25b`` and
the derivative's to
``198791e7beebeaf0bae75a4da6d14695802f52b1b2dd81e7d7fc5586c12281ce``, in
the clones and in the working tree alike.

How the runs went
-----------------

The chip's ``make signoff`` started the sign-off, the production test and
the sign-off of ``aucuba_io`` side by side. The production test stopped at
once: the pattern generator looked for bist_en under the cell name that
synthesis gives a flop with a clear pin, and the flop now has none. The
make was stopped with the sign-off running, and the generator and the
transition check now find the BIST registers by register name (f647109,
e8de66b). That first sign-off failed on two items:

.. code-block:: text

   ERROR faults       10 of 11 items passed, 182 s
   FAIL  record       19 of 21 items passed, 0 s
   SIGNOFF FAIL aucuba (not signed off): 28 passed; failed: faults, record; open: electrical; not applicable: frozen, rebuilt, levels

The planted fault kept_through_core_reset no longer applied to the RTL,
and its patch was made again (ed9eeef). The timed and excepted endpoint
counts had moved by more than the record allows (68,109 to 65,045 timed
and 24 to 22 excepted, since the clear pins' recovery and removal checks
are gone); their rows were renewed with ``--record`` on the same layout
(a585342). The derivative's first sign-off failed on the same two figures
alone (68,188 to 65,108 and 26 to 28), renewed the same way (be1f996).

The production test targets then ran by hand in each clone. In the
chip's, both injection refusals stopped on a tie cell name of release
2.4's layout (scan_lockup_tie_2; the new layout has scan_lockup_tie_0)
and on the engine's step[3] register under its old cell name; the cases
were renamed (f2d0a18) and both refusals failed as they must. The
transition check's refusal stopped in both clones on the same cell-name
assumption as the generator and passed after e8de66b.

Each chip's whole sign-off then ran again on the same layout: the chip's
from be1f996 with ``-j 6``, the derivative's from 2f8ebee with ``-j 6``.

Verdicts
--------

.. code-block:: text

   aucuba (release_2_5, second sign-off)
   OPEN  electrical   19 of 28 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 3024 s
   PASS  drc          3 of 3 items passed, 5214 s
   PASS  faults       11 of 11 items passed, 184 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aucuba (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels

.. code-block:: text

   aucuba_deep (release_2_5_deep, second sign-off)
   OPEN  electrical   19 of 28 items passed, 208 s
   PASS  mutants      2 of 2 items passed, 3178 s
   PASS  drc          3 of 3 items passed, 4996 s
   PASS  faults       2 of 2 items passed, 73 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aucuba_deep (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels

Both are open on the readout pad load alone, as in release 2.4. The
sign-off of ``aucuba_io`` ran beside the chip's first sign-off:

.. code-block:: text

   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

Mutants: the chip's draw from release 2.5's RTL is caught 29 of 30 (two
more proved equivalent) and 18 of 20 in control logic (one more
equivalent, one caught by a hung run). The derivative's gives the same
counts and survivors, with four hung runs among the catches of each
draw; its sign-off ran beside its at-speed checks. Survivors: 16 (the bank read
register), 90 (the common-mode engine's busy out of the sequencer's
reset) and 106 (events_idle without the latency slots); see
*Aucuba-SPP verification plan*, Mutants out of reach. The first
sign-offs' draws had two more survivors, 19 and 26 of mbist, which the two
BIST cases added in this release catch (c877fd7, 3e2e2b5).

Own checks
----------

=====================================  ==========================  ==========================
check                                  chip                        derivative
=====================================  ==========================  ==========================
clock trees, slow, insertion and skew  2.342 ns; 0.174 and 0.131   2.709 ns; 0.474 and 0.185
scan shift, SRAM models, floorplan     pass                        pass
four-state bench                       12 of 12                    12 of 12
mode compare, scan_en timing           pass                        pass
reset check, slow setup and hold       +2.010 ns, +1.330 ns        +2.735 ns, +1.440 ns
reset check, fast hold                 +0.489 ns                   +0.520 ns
reset check refusals                   fail as they must           fail as they must
=====================================  ==========================  ==========================

The reset check's classes and endpoints are in record *Reset assertion
timing*. The derivative's own checks and reset check read the parasitics
of ``signoff run --only slack,electrical`` in its clone.

Production test
---------------

The generators ran at seed 2101 (stuck-at) and 2301 (transition) with
four threads on each clone's netlist, chains and fault list.

==========================================  ==============================  ==============================
figure                                      chip                            derivative
==========================================  ==============================  ==============================
stuck-at patterns                           1,927                           1,854
stuck-at test coverage, fault coverage      98.313%, 93.065%                98.440%, 93.153%
stuck-at injection                          865 faults in 6 routes, all     1,721 faults in 6 routes, all
                                            miscompared; 97.006% after      miscompared; 97.850% after
                                            a bound of 1.330%               a bound of 0.599%
transition patterns                         6,962                           6,349
transition test coverage, fault coverage    91.545%, 71.553%                91.397%, 71.488%
transition injection                        1,387 faults in 11 routes, all  1,394 faults in 11 routes, all
                                            miscompared; 90.632% after      miscompared; 90.491% after
                                            a bound of 0.997%               a bound of 0.991%
functional block, RTL and netlist           pass, 3 starts each             pass, 3 starts each
STIL program                                23,386,574 cycles               21,604,126 cycles
test time, scan data per pin                1,168.5 ms, 2,847.9 KiB         1,079.3 ms, 2,630.2 KiB
whole-program replay, routed netlist        pass, 91,859,747 strobes        pass, 84,981,651 strobes
four-state runs (scan, transition, func)    pass                            pass
shift power, drop at 1.25 times             35.85 mW; 2.05, 2.39 mV         36.44 mW; 2.09, 2.63 mV
timing simulation of 42 patterns, slow      pass; cut to 6.404 ns fails     pass; cut to 6.456 ns fails
worst burst drop at 1.25 times              8.76 mV VSS, core with macros   10.50 mV VSS, core with macros
mode switch, bank timing simulation         pass, none on the chip          pass, pass
==========================================  ==============================  ==============================

The functional block leaves every output unstrobed until the first clock
pulse, since the registers take the asserted reset only at an edge
(2eb9090), and the fault list's reset tree ends at the first cell that is
not the bypass mux, a buffer or an inverter.

Mutant proofs
-------------

``tools/mutant_proofs.sh`` ran the chip proofs of survivors 16 and 106
on release 2.5's RTL in the working tree (1,800 s, three threads each).
Both were undecided (eqcheck exit 2): the search for a relation gave up
at 1,286 s and 1,164 s with no difference found. The module proofs of
``serializer_byte_count.diff`` and ``cm_engine_include_first.diff``
passed, and the case ``serializer_byte_count_load.diff`` failed as it
must. The chip proof of ``sys_toggle_reset.diff`` differs at the busy
pad.

Views
-----

``make views`` ran in the chip's clone after its second sign-off, and
``make deep-views`` in the derivative's after its own; each read its views
back with ``READ VIEWS: 0 failed``. The derivative's chains hold 2,624,
2,626, 2,624 and 2,626 flops with 34 spare flops, the chip's 2,623, 2,624,
2,623 and 2,624 with 33. ``make gds-names`` between the two GDS views
passed: only kit cells are shared (362).

Release bars
------------

``signoff run signoff/aucuba.toml --release -j 4`` ran in the chip's
clone after both whole sign-offs had ended:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 425 s
   PASS  drc          3 of 3 items passed, 3268 s
   SIGNOFF FAIL aucuba (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

``signoff run signoff/aucuba_deep.toml --release -j 6`` ran in the
derivative's clone after it:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 303 s
   PASS  drc          3 of 3 items passed, 3301 s
   SIGNOFF FAIL aucuba_deep (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

Both fail on the readout pad load alone, the item that the pending row
keeps open in the ordinary run.

Not run
-------

- a four-state simulation of the netlist through a reset (design review
  R108).

Continuous integration
----------------------

.ci/run in a fresh clone of 2f8ebee, the last commit that changes code,
with an empty HOME, an emptied environment (``env -i`` with PATH alone)
and ``THREADS=3``: 26 passed, 0 failed. The same run on f2d0a18 failed 14
of 26 steps on an unset PDK_ROOT, which 2f8ebee exports from the make
include.
