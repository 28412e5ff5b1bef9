Production test of the derivative
=================================

The derivative's production test is the chip's (*Aucuba-SPP production
test*) run on the derivative's routed netlist, with three changes of
setting: the functional block's March covers 1,024 addresses, the
injection sample is sized before the run for a bound of 0.6% (R69), and
the injection uses eight jobs. The figures come from run
release_2_2_deep, whose production test ran in its clean clone beside
the sign-off (``make deep-signoff``), the injection and its refusal again
after the fix of 87060ae (record *Release 2.2*).

Fault list and patterns
-----------------------

40,140 standard cells with 154,824 pins give 309,648 stuck-at faults:
logic 228,106, clock 28,875, scan data 21,248, scan enable 27,240, tie
4,104 and 75 that test mode hides. The chains hold 2,623, 2,624, 2,624
and 2,625 flops, and stitching put ``u_cfg.fill_index[5]`` after bist_en
on chain 1, so every pattern loads that flop at bist_en's value.

The generator ran once with the released settings of the chip (seed
2101, four threads, four pulses through the macros, 300 retries), in
2,096 s on a machine shared with both chips' sign-offs:

==================================  ==================  ==================
figure                              derivative          chip (release 2.1)
==================================  ==================  ==================
patterns                            1,893               1,882
random fill / search / clock gate   926 / 584 / 149     876 / 548 / 159
patterns with four pulses           234                 299
capture pulses in all               2,595               2,779
test coverage of capture faults     93.143%             93.224%
shift-only detections               2,158               1,914
test coverage                       98.386%             98.475%
fault coverage                      93.452%             93.583%
==================================  ==================  ==================

The classes (``build/deep/faults/coverage.txt``):

.. code-block:: text

   class                     faults   share %
   detected                  227266    73.395
   shift_detected             62107    20.057
   tied                       13114     4.235
   unused                      1764     0.570
   blocked                       64     0.021
   redundant                    585     0.189
   atpg_untestable             1524     0.492
   not_detected                1989     0.642
   possibly_detected           1160     0.375
   hidden                        75     0.024

   test coverage 98.386 % (detected 289373 of 294121)

The derivative keeps 0.09 points less than the chip. Its four-pulse
searches through the taller banks aborted more often (3,748 against the
chip's 3,618, with 417 found against 537), and the faults left sit around
the macros as on the chip: 884 not detected and 753 possibly detected in
the logic around the macros, 651 and 315 in the BIST-port cone.

Program, replay and four-state run
----------------------------------

The STIL program holds the chain test, the 1,893 patterns and the
functional block, whose BIST now keeps busy high for about 10,250
core_clk cycles:

.. code-block:: text

   part                                    cycles         time
   test setup                                   2     0.100 us
   chain test                                5252   262.600 us
   scan patterns                          4975506 248775.300 us
   transition to the functional block           2     0.100 us
   functional block                         10726   268.150 us
   total                                  4991488 249306.250 us

   vector memory per pin: 4991488 vectors as applied, 4980945 with each loop body stored once
   scan data per scan pin: 4974375 shift cycles, one bit each (607.2 KiB per scan input and per scan output)

The replay from the file through the routed netlist, with the macro pin
monitor on all eight macros, and the four-state run passed:

.. code-block:: text

   PATTERN REPLAY PASS: 4991488 cycles, 1893 scan patterns, 19818232 strobes compared
     (106960 at high impedance), 19889920 cells checked after 1895 loads, 10720 functional
     vectors, 9848 capture-edge macro accesses, 0 BIST_EN changes at a last shift edge
   PASS four-state scan (chain,0:179), 432 s: 478294 cycles, 180 scan patterns
   PASS four-state functional (functional), 5 s: 10730 cycles
   FUNCTIONAL BLOCK PASS: RTL and netlist, 3 random starts each, 10726 vectors,
     128674 strobes (106960 at high impedance), 0 mismatches

The functional block reads BIST_STATUS back as 0x0100 (done, all eight pass
bits clear) and the unused address 0x0FF, and its four bad inputs are
refused on the RTL and the netlist. The program's nine bad inputs were
refused by the lint, the reader, the replay and the monitor, and the
generator's checks (1,893 patterns by rule, 80 by the reference
simulation, 0 failing) and their five refusals passed.

Fault injection
---------------

The sample was sized before the run for a bound of 0.6% (R69), with seed
1 and the chip's draw otherwise: 1,740 sampled detections in six routes,
each injected alone into the routed netlist and replayed from the STIL
file on the pattern that detects it, stopping at its first miscompare
(``make deep-fault-injection``, 1,855 runs in 1,530 s on eight jobs).

.. code-block:: text

   route        detections    share  sample miscompares    bound
   chain             59949   20.72%     424         424   0.147%
   gate               5870    2.03%     130         130   0.047%
   macro              8001    2.76%     153         153   0.054%
   random           205081   70.87%     777         777   0.274%
   search             8314    2.87%     156         156   0.055%
   shift              2158    0.75%     100         100   0.022%
   all              289373  100.00%    1740        1740   0.599%

   claimed test coverage 98.386%, bound 0.599% of the detections, test coverage after the bound 97.797% (target 97%)
   undetectable sample (must pass): 50 run, 0 miscompared, 0 against expectation
   ATPG untestable and not detected (for information): 50 run, 29 miscompared
   named cases of the design review: 15 run, 7 miscompared, 0 against expectation
   FAULT INJECTION PASS: 1740 detected faults in 6 routes all miscompared, 50 undetectable passed,
     test coverage 98.386% less a bound of 0.599% is 97.797%

Every sampled detection miscompared, so the test coverage after the bound
is 97.797%, 0.80 points over the 97% target, where the chip's draw of 812
leaves 0.014 points. The named cases follow the readout enable through the
two inverter pairs that repair put on the derivative's enable net, each
stuck at the value that turns the enable on, and all six miscompare at the
functional block's high-impedance strobes. The first attempt of the run
stopped at the draw on those inverters (record *Release 2.2*).

The injection's refusal case names a tie cell of the layout, and the
derivative's lockup tie is ``scan_lockup_tie_0`` where the chip's is
``scan_lockup_tie_1``, so it has a case of its own
(``tests/cases/injection/deep_claims.tsv``), with which ``make deep-fault-injection-refuse`` passed: the claim on
the tie cell's own value replays the chain test without a miscompare, the
detectable scan-path fault claimed redundant miscompares, and the report
fails for both and for nothing else.

Shift power
-----------

The same ten patterns of the program as on the chip, through the power and
IR sign-off in shift mode (``make deep-shift-power``):

==================  ==================  ==================
figure              derivative          chip (release 2.1)
==================  ==================  ==================
shift power, typ    36.33 mW            35.97 mW
drop at 1.25 times  VDD 2.08, VSS 2.59  VDD 2.04, VSS 2.42
                    mV (0.22%)          mV (0.20%)
==================  ==================  ==================

Not run
-------

Three attempts were not needed, since the first run cleared 97% after the
bound. The weaknesses of the chip's production test hold here too (README,
Known weaknesses).
