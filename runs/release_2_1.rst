Release 2.1
===========

``make signoff THREADS=8`` ran in a fresh clone of commit d5e90da with an
empty build folder, beside the locked limits, pulled to commit 2f61b00
while the DRC deck ran (records, documents and the sign-off record
figures of the capture mode, nothing that the build reads). It built
release 2.0's base layers from the RTL to GDS, ran the whole sign-off of
``aucuba_io`` and ``aucuba`` in all three modes, the production test
beside them (``make production-test``), the project's own checks, the
test-mode timing checks and the shift power. The sign-off with the
release bars ran in the same clone once the first sign-off had ended.

The DEF's COMPONENTS section hashes to
``66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9``,
release 2.0's. The pattern generator gave the same pattern file and the
same classes as the main build's run (compared with the run time left
out), in 1,805 s against 1,548 s on a busier machine.

Verdicts
--------

.. code-block:: text

   OPEN  electrical   19 of 28 items passed, 151 s
   PASS  slack        63 of 63 items passed, 162 s
   PASS  crossings    9 of 9 items passed, 109 s
   PASS  gatesim      24 of 24 items passed, 507 s
   PASS  mutants      2 of 2 items passed, 722 s
   PASS  lvs          27 of 27 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 2791 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 157 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN aucuba (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

The electrical items left open are the readout pads' capacitance, now in
three modes at three corners (9 items), on the pending list as in release
2.0. With the release bars (``signoff run --release``, 23 minutes) the
chip ends ``SIGNOFF FAIL aucuba (not signed off): 30 passed; failed:
electrical``, on the same items alone.

Timing
------

=======  ===============  ===============  ===============  ===============
mode     setup slow (ns)  setup fast (ns)  hold slow (ns)   hold fast (ns)
=======  ===============  ===============  ===============  ===============
func     +0.099           +2.544           +0.333           +0.099
shift    +22.606          +23.684          +0.333           +0.099
capture  +22.606          +23.684          +0.333           +0.099
=======  ===============  ===============  ===============  ===============

Every port budget, clock-to-out (8.41 ns), insertion and skew figure is
release 2.0's (record *Release 2.0*). ``make mode-compare`` on this run
found capture and shift equal within 0.2 ps over their 200 worst endpoints
per check, and ``make scan-enable-timing`` gave scan_en 37.9 ns of setup
slack into the 10,618 SCE pins (record *Capture mode on release 2.0's
layout*). Power under the virus is 51.28 mW, as in release 2.0.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 4 chains, 10490 flip-flops, 5246 random bits through each
   sram models: 3 passed, 0 failed
   floorplan check: passed
   four-state bench: 12 passed, 0 failed
   SCAN ENABLE TIMING PASS

Production test
---------------

.. code-block:: text

   COVERAGE PASS test coverage 98.475 %, fault coverage 93.583 %
   COVERAGE CASES PASS: 9 cases
   FUNCTIONAL BLOCK PASS: RTL and netlist, 3 random starts each, 5608 vectors, 67258 strobes (55780 at high impedance), 0 mismatches
   FUNCTIONAL BLOCK CASES PASS: 4 of 4 bad inputs refused on the RTL and the netlist
   STIL LINT PASS: 4953889 cycles; scan_en, test_mode and the resets change in dead cycles, test-mode edges inside the 10 ns budgets
   PATTERN REPLAY PASS: 4953889 cycles, 1882 scan patterns, 19619847 strobes compared (55780 at high impedance),
     19763160 cells checked after 1884 loads, 5602 functional vectors, 11447 capture-edge macro accesses,
     0 BIST_EN changes at a last shift edge
   PASS four-state scan (chain,0:179), 281 s: 477930 cycles, 180 scan patterns, 1883314 strobes compared
   PASS four-state functional (functional), 3 s: 5612 cycles, 67258 strobes compared (55780 at high impedance)

One target failed in the run: ``make atpg-checks`` read the chain view
from ``build/views``, which a clean build has only after ``make views``,
and stopped on the missing file. The refusals of ``make
atpg-checks-refuse`` then passed on that error, not on their own reasons.
Commit d7c1b95 points both at ``build/chains`` and makes each refusal grep
its own reason; pulled into the same clone, they ran again and passed
(1,882 patterns by rule, 80 against the reference simulation, 0 failing,
and every bad input refused for its reason). ``make production-test``
therefore ended ``PRODUCTION TEST FAIL: atpg-checks`` in the run, and
``make signoff`` with a non-zero exit. The other refusal runs (shift
checks, functional block, STIL lint, reader, replay and monitor, 9 of 9
for the program, injection) failed on their bad inputs, as they must.

The fault injection drew 812 detected faults by route with seed 1 (sample
sizes from the claimed coverage), 50 undetectable faults, 50 left for
information and 14 named cases, and replayed them on one netlist per
group with each fault behind the select (926 runs, 6,774 s of simulation
in 1,551 s on six jobs):

.. code-block:: text

   route        detections    share  sample miscompares    bound
   chain             59713   20.70%     144         144   0.431%
   gate               5557    1.93%     100         100   0.058%
   macro              8780    3.04%     100         100   0.091%
   random           203649   70.59%     268         268   0.790%
   search             8886    3.08%     100         100   0.092%
   shift              1914    0.66%     100         100   0.020%
   all              288499  100.00%     812         812   1.483%
   undetectable sample (must pass): 50 run, 0 miscompared, 0 against expectation
   ATPG untestable and not detected (for information): 50 run, 34 miscompared
   named cases of the design review: 14 run, 6 miscompared, 0 against expectation
   FAULT INJECTION PASS: 812 detected faults in 6 routes all miscompared, 50 undetectable passed,
     test coverage 98.475% less a bound of 1.483% is 97.014%

Of the 50 faults for information, 34 miscompared (21 in the chain test,
13 in the functional block), so the classes under-claim: scan_en
stuck-at-0 faults that the chain test catches and readout-path faults
that the functional block's read-back shows are not credited. The
undetectable faults were replayed on the chain test, every tenth pattern
and the functional block, not on the whole program.

Shift power
-----------

``make shift-power`` took patterns 0 to 9 of the final STIL file through
the power and drop sign-off in shift mode and the virus's analysis:

.. code-block:: text

   power_mw 35.965 (pads 9.462, common-mode lines 6.616 and 6.577, clock trees 4.151, SRAMs 2.704)
   typ_x1.25  VDD  33.100 mW  2.040 mV  0.170%
   typ_x1.25  VSS  33.100 mW  2.420 mV  0.202%
   SHIFT DROP PASS: typ_x1.25 VDD 2.040 mV (0.170%), VSS 2.420 mV (0.202%), limit 2.0%

These equal the first pattern set's figures (35.99 mW, record *Scan shift:
power by unit and static drop*) within 0.1%, as expected of random fill,
so the comparison runs of that record (zero fill, capture cycles) were not
made again. An empty stimulus ended the shift power run with BENCH FAIL,
as it must.
