Fault injection by detection route
==================================

Two runs: injection_first, on the first pattern set (3,175 patterns, main
build, commit 49aaa3a with the injection scripts of the working tree), and
the run inside ``make signoff`` of release 2.1 (run release_2_1, final
pattern set of 1,882 patterns), whose figures are at the end.

The pattern generator claims, for every fault it classes detected, the first
pattern that detects it. We check these claims by injecting faults one at a
time into the routed netlist and replaying the tester program from the STIL
file in the netlist simulator, as the plan asks in its section Production test
patterns (finding R53 of the design review, sharpened by F9). A claimed
detection must make the replay miscompare at a pin. A fault classed
undetectable must not.

How the sample is drawn
-----------------------

The draw reads the final classes (``build/faults/coverage.tsv``, or the
generator's and the shift simulation's tables while the report is missing) and
splits the detected faults by the route of their first detecting pattern, so
that the routes partition the detections. With a claimed test coverage TC, the
bound on over-claimed detections is the sum over the routes of the route's
share times 3 over its sample size (the rule of three at 95%), and TC times
(1 - bound) must reach 97%. The sample sizes are fixed before the run from the
claim: every route gets at least 100 faults, or all of them when it is
smaller, and faults are then added one step at a time where they lower the
bound most, until the bound fits. This gives sizes near the square root of the
shares. A claim of 98% needs about 1,150 faults over five routes, where equal
sizes would need 294 per route. A fully drawn route still counts 3 over its
size, which keeps the plan's formula and is slightly pessimistic.

Beside the routes the draw takes 50 faults classed undetectable, redundant and
blocked ones first and tied or unused ones only to fill up (stuck values that a
tie cell already gives the pin are left out, because injecting them changes
nothing), and 50 faults classed ATPG untestable or not detected, which are run
for information only. The seed is recorded, and a new sample (a new seed) is
drawn after any fix of the generator.

Some cases of the design review are always in the sample, whatever their
class:

==========================================================  ==================  ==============
Fault                                                        Replay              Must
==========================================================  ==================  ==============
``_21124_/X`` stuck-at-1, the enable of all ten readout     functional block    miscompare
pads (F8)
``rebuffer14558/X`` stuck-at-1, the enable buffer of        functional block    miscompare
``out_data[4:0]`` (F8)
``g_scan_out[0..3]`` A0 stuck-at-0, the scan-out muxes'     functional block    miscompare
functional inputs (F7)
six flop SCE and two clock gate SCE stuck-at-1 faults (F3)   chain test alone    pass
==========================================================  ==================  ==============

Note that ``rebuffer14558`` drives only five of the ten pads. The net that
reaches all ten is ``_01078_``, the output of the OR gate ``_21124_``, so both
are injected.

The instrumented netlists
-------------------------

The top level of the instrumented netlist gets an input ``fault_select``,
which the replay testbench drives from its ``+fault=N`` option and holds at 0
otherwise. Fault K (the fault's id plus one) is present while ``fault_select``
equals K. An input pin fault replaces the pin's connection by
``(fault_select == K) ? value : net``. An output pin fault moves the cell's
output to a new net and drives the old net through the same comparison. With
``fault_select`` at 0 the logic is the routed netlist's.

Every instrumented pin slows the simulation down. With 13,000 pins in one
netlist the replay ran at about 1,600 cycles per second, against 5,700 for the
routed netlist, so a replay of the whole program would have taken 90 minutes.
The sample is therefore split over a few netlists, each built once. One holds
the undetectable and information faults, whose replays are the longest (about
100 pins, at full speed). Up to four hold the claims, each taking whole
replays (a pattern with all its faults and its control run), so that each
holds about 3,400 faults and runs at about 3,600 cycles per second.

We check that the instrumentation is harmless by simulation. With the select
at 0 the netlist of the long replays runs the whole program beside the routed
netlist, and the verdict lines and the replay's records (every
output at every strobe, every flop after every capture) must be equal. The
netlists of the claims are checked on every part of the program they run, by
the control runs described below.

The runs
--------

Each scan pattern begins with a full load, so the patterns before it cannot
change its outcome except through the macro contents, which the generator
takes as unknown at the start of every capture. A detected fault is therefore
replayed on the chain test followed by the pattern that the generator names as
its first detecting pattern, not on the whole program. The program for that
run is cut from the STIL file: the chain test's load, the pattern's load (which
shifts out the chain test's unload), its capture, and its unload, which shifts
in zeros. The replay's own STIL reader expands the cut program, in a second
where the whole program takes five minutes. Every cut program is first
replayed without a fault and must pass, so that a wrong cut cannot pass off as
a detection. A fault whose route is the chain test or the shifts of the chain
test is replayed on the chain test, and a fault credited by the functional
block on the functional block.

A faulty run stops at the first miscompare at a pin, which is what the tester
sees. The testbench's load checks at the flop probes and the macro monitor are
counted and reported, but they are not tester strobes and never count as a
detection. A fault classed undetectable is replayed on the chain test, every
tenth scan pattern and the functional block, and must pass. A replay of the
whole program takes over 20 minutes a fault, a tenth of it about two. The
information sample is replayed on the chain test, the first 100 patterns and
the functional block.

A sampled detected fault that does not miscompare is a defect of the
generator. The report lists it with its id, class, route and pattern, and the
good values that the generator expected at the flops and outputs that the fault
reaches through logic in one capture, which the faulty run reproduced. The run
goes on, and the check fails.

Run injection_first
-------------------

The run took a consistent snapshot of the generator's set of 3,175 patterns
(seed 2101), the classes of the coverage report made from it (test coverage
97.072%) and the STIL file written from it, with sample seed 1. A claim this
close to 97% leaves a bound of 0.074% at most, so the draw took 13,601
detected faults.

=========  ==========  ======  ======  ===========  =======
Route      Detections  Share   Sample  Miscompares  Bound
=========  ==========  ======  ======  ===========  =======
chain          56,477  19.86%   3,279        3,279   0.018%
gate            5,557   1.95%   1,037        1,037   0.006%
macro           7,205   2.53%   1,187        1,187   0.006%
random        207,306  72.90%   6,407        6,407   0.034%
search          5,643   1.98%   1,037        1,037   0.006%
shift           2,201   0.77%     654          654   0.004%
all           284,389    100%  13,601       13,601   0.074%
=========  ==========  ======  ======  ===========  =======

Every sampled detection miscompared, and all 1,154 cut programs (one per
pattern replayed) and the chain test and functional block parts passed
without a fault. The claimed test coverage of 97.072% less the bound of 0.074%
is 97.000%, which just reaches the target. With the select at 0 the netlist of
the whole-program runs replayed all 8,348,864 cycles exactly as the routed
netlist (the same verdict, 8,341,180 recorded lines equal).

The named cases came out as the review predicts. Both enable faults miscompare
at the first high-impedance strobe of the functional block, the A0 faults of
all four scan-out muxes miscompare in the read-back (vector 5587 for lane 2),
and the eight SCE stuck-at-1 faults pass the chain test.

Of the 50 faults for information, 43 miscompared. 36 are scan_en stuck-at-0
faults (flop and clock gate SCE pins and scan_en tree buffers) that the classes
call ATPG untestable, and the chain test catches each of them at the first
unload bits. The class table of that snapshot holds 4,430 such faults, so the
shift simulation under-claimed about 1.5 points of test coverage (the coverage
report made later lists 1,421). Six more, inverters on the readout data path,
miscompare in the functional block's read-back, which the classes do not
credit yet.

The 13,665 runs other than the whole-program ones took 23,690 s of simulation,
1.7 s per run on average.

What is not covered
-------------------

In run injection_first the undetectable faults were drawn for the whole
program, before the stride of ten was set. Five of the 50 were replayed on all
8,348,864 cycles and passed (about 23 minutes each), and the other 45 were not
run. Its report therefore ends in FAULT INJECTION FAIL for 45 runs not judged,
and the run must be made again on the final classes and STIL file. The
netlists of the claims are checked on the parts they run, not on the whole
program. The macro contents after an earlier pattern are not reproduced in the
cut programs. This matters only where the generator expects a value from a
macro word that the pattern did not write itself, which the BIST_EN rule and
the unknown start of every capture exclude. A stopped run can be taken up
again with ``RESUME=1``, which keeps every finished result of the same sample,
program and builds.
