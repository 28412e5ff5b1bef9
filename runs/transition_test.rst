At-speed transition patterns
============================

Run transition_first made the transition pattern sets of both chips on the
routed netlists of the release 2.3 clean runs (chip 66d82504..., derivative
e8c0dd3e... by their DEF components), with seed 2301 on four threads, and
graded them. The stuck-at list, chains and access view are the release
runs' own.

Generator
---------

The first full runs of ``atpg/transition.py`` stopped well short of the
85.9% claim that a 1% injection bound needs:

=========================================  ============  ============
attempt                                    chip          derivative
=========================================  ============  ============
random fill only, 40 rounds                68.3%         not run
with the search in the two-edge bursts     78.1%         not run
with up to 9,000 aligned searches          79.133%       79.240%
=========================================  ============  ============

The chip's run took 2,345 s and the derivative's 2,803 s, both at a
machine load of about 25 on 15 cores. Of the chip's 48,798 faults left,
18,368 sat on the common-mode delay lines. A line's four banks are written
in turn, and a bank is clocked only when it is written, so no bank shifts on
two consecutive edges and no burst can launch and capture its shift paths.
The core search had already found no solution for them from any loaded
state. The rest were logic around the macros and the BIST ports (7,831),
gated registers of the configuration and the event builder (about 3,200
each), the clock tree (3,546) and the reset tree (1,103).

Proof pass
----------

A fault that no launch and capture on two consecutive functional edges can
test from any state cannot fail the chip through a delay of one period,
and no burst can detect it. The proof pass (*Aucuba-SPP production test*,
At-speed transition patterns) classes such faults redundant. It ran three
times on the same sets, with the patterns unchanged (``cmp`` against the
generator's files):

- The first model held each data input pad at one value over both frames.
  It classed 31,180 faults of the chip redundant (91.307%), 1,159 of them on
  the paths from the ADC, cmd_in, tok_in and reset pads to their first
  registers, which have 13 ns in operation and fail with a late value. The
  300 detected faults of its soundness sample all had solutions, because no
  burst detects those paths either. The model now takes each data pad
  afresh in each frame, and the soundness check adds 80 canaries, the D
  pins of the first flops behind the data input pads, with 30 detected
  faults of every route. The held model is refused by that check: 78 of
  677 sampled faults without a solution on the chip and 78 on the
  derivative.
- With the pads free in each frame: 29,924 redundant on the chip (90.745%)
  and 30,222 on the derivative (90.944%), in 2,564 s and 2,525 s. The
  classes report then refused both files, because 7 and 5 faults that
  test_mode hides had become redundant (the readout enable's input and the
  four scan-out muxes' selects). The pass also reached pins that the plan
  counts against the coverage: "no launch" pins, and the reset network
  (reset tree and every flop's RESET_B).
- The pass now leaves those out. On the second run's results this returns
  1,036 faults of the chip and 1,090 of the derivative to their classes
  before the pass. The third run gives the final classes below, the same
  as that prediction fault for fault, in 437 s and 727 s. Two of the
  derivative's sample searches aborted at 100,000 conflicts and found
  their solutions when tried again.

=========================================  ============  ============
figure                                     chip          derivative
=========================================  ============  ============
faults searched by the pass                44,240        44,069
redundant                                  28,888        29,132
with a solution, aborted                   14,959, 393   14,565, 372
soundness sample (all with a solution)     677           662
test coverage after the pass               90.286%       90.462%
=========================================  ============  ============

The redundant faults by unit on the chip: pipe0 and pipe1 about 11,000
each (18,336 of them the delay-line banks' D pins, clock pins and exit
AND-OR), the gated clock tree about 2,300 (slow-to-fall on buffers behind
gates that are never enabled on consecutive edges), cfg about 1,500, trig
about 1,200, evt about 900 and mbist about 400. Every redundant flop CLK
fault is slow-to-fall, which needs the pin to pulse at two consecutive
edges, and no slow-to-rise CLK fault was proved.

Classes
-------

See *Aucuba-SPP production test*, At-speed transition patterns, for the
table. The scan path's class holds 48,348 faults on the chip and 48,488 on
the derivative.

Checks
------

- ``atpg/transition_check.py patterns`` on every pattern of both sets: the
  load rules pass, and the reference unload of all 6,321 and 6,487 patterns
  (not only the sample) agrees with the files, with no X in a file where
  the reference knows the bit. That took 78 and 81 minutes.
- The stuck-at generator's check case passes with the changed fault
  simulator, and its sim, good and pairs outputs are byte for byte the
  same as before on a fifth of the chip's capture faults.
- Two reduced runs with the same seed and threads gave the same patterns
  and classes. The full generator was not run twice.

Injection
---------

``make transition-injection`` (seed 1) drew by detection route, sized
before any simulation for a bound of 1%, and injected each fault alone
into the routed netlist as its pin keeping the old value for the period
after the launch, with the clock pins' pulse rules of the generator:

.. code-block:: text

   TRANSITION INJECTION PASS: 1377 detected faults in 10 routes all miscompared, 30 undetectable passed, test coverage 90.286% less a bound of 0.994% is 89.389%
   TRANSITION INJECTION PASS: 1358 detected faults in 10 routes all miscompared, 30 undetectable passed, test coverage 90.462% less a bound of 0.998% is 89.560%

The largest route, random fill in the core burst, holds 75% of the
detections and took 440 faults; routes of fewer than 100 detections were
taken whole. The first runs, on the classes without the proof pass, had
the same draw of detected faults, and every one miscompared then (2,880 s
a chip at four simulations). The final runs took those results again,
since the draw, the STIL file and each fault's select are the same, and
simulated only the 30 undetectable faults (redundant and tied) on 20
patterns of every burst kind, none of which miscompared, and 20 "no
launch" faults for information, none of which did either. The bad inputs
(a tie cell's own value claimed detected, a clock pin's slow-to-fall
injected as a lost launch edge) were refused on both chips.

Not run or left open
--------------------

- The full generation was not rerun in the clean clones. Its inputs there
  are byte for byte those of this run.
- No pattern names a launch edge other than the first, so paths from
  core_clk to sys_clk and reads of words written earlier in a burst are
  not graded at speed (R79).
- The aligned search was capped at 9,000 faults at 1,000 conflicts; 9,761
  faults of the chip were never searched in it and stay not detected.
- The timing simulation found six patterns of the chip whose two-port
  pedestal table reads an address that its other port writes at the same
  edge (record *Transition patterns at speed in the timing simulation*).
  The generator takes the old word, and such a read should be unknown.
  The fix was not made in this release.
