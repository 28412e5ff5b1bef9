Production test patterns of release 2.1
=======================================

Release 2.1 adds stuck-at scan patterns, a functional BIST block and the
STIL program that carries both, for release 2.0's die (components
66d82504...). The figures below come from the main build at commit
6b9298c with the generator's third setting (run patterns_21) and were
made again by ``make signoff`` in a clean clone (run release_2_1, record
*Release 2.1*). How each step works is in *Aucuba-SPP production test*.

Fault list
----------

39,939 standard cells with 154,140 pins give 308,280 stuck-at faults:
logic 227,328, clock 28,487, scan data 21,120, scan enable 27,228, tie
4,052 and 65 that test mode hides. The 964 faults beyond twice the
connected pins sit on the open outputs of spare cells.

Pattern runs
------------

The generator ran three times on the whole netlist, each with seed 2101
on four threads, and the shift simulation after each.

=========================================  ========  =========  ==========  ==========  ========
setting                                    patterns  run time   capture TC  whole TC    whole FC
=========================================  ========  =========  ==========  ==========  ========
three pulses at most, scan inputs unknown  3,170     1,003 s    92.747%     98.092%     93.220%
four pulses, scan inputs in capture,       1,854     1,409 s    93.091%     98.359%     93.473%
reverse-order compaction, 32 retries
the same with 300 retries (released)       1,882     1,548 s    93.224%     98.475%     93.583%
=========================================  ========  =========  ==========  ==========  ========

TC is test coverage, FC fault coverage, and capture TC counts the
258,673 faults that the generator targets. The released set has 876
random-fill patterns, 548 from the one-pulse search, 159 for clock gate
faults and 299 with four pulses through the macros; 20 hold a reset pad
low. Two runs with the same seed and threads match pattern for pattern
(the second from a clean clone, run release_2_1). The shift simulation
of the released set took 673 s on two threads and found no expected value
of the pattern file that disagrees with its own good machine.

Classes
-------

=================  ========  ========
class                faults   share %
=================  ========  ========
detected            226,872    73.593
shift_detected       61,627    19.991
tied                 13,007     4.219
unused                1,674     0.543
blocked                  64     0.021
redundant               567     0.184
atpg_untestable       1,429     0.464
not_detected          1,818     0.590
possibly_detected     1,157     0.375
hidden                   65     0.021
=================  ========  ========

.. code-block:: text

   COVERAGE PASS test coverage 98.475 %, fault coverage 93.583 %
   detected by route: gate 5557, macro 8780, random 203649, search 8886, chain 59713, shift 1914

Of the 4,469 faults that count against the coverage, 3,604 lie in the
strip pipelines, mostly around the macros: with four pulses 3,318 searches
aborted and were not retried, and a bit mask stuck at 0 needs known memory
contents that only the functional block's March test gives. The scan_en
tree keeps 374 stuck-at-0 faults whose shift effect no strobe showed, the
reset tree 127 and the clocks 62 (buffers that drive only macro clocks or
the lockup latches).

Program and replay
------------------

The STIL file holds the test setup, the chain test, the 1,882 patterns
(2,779 capture pulses), the hand-over and the functional block:
4,953,889 cycles, 247.6 ms at the tester's periods, and 4,941,732 bits
(603.2 KiB) per scan input and per scan output. Its lint passes:

.. code-block:: text

   STIL LINT PASS: 4953889 cycles; scan_en, test_mode and the resets change in dead cycles, test-mode edges inside the 10 ns budgets

The whole program replayed from the STIL file through the pads of the
routed netlist passed in 909 s:

.. code-block:: text

   PATTERN REPLAY PASS: 4953889 cycles, 1882 scan patterns, 19619847 strobes compared (55780 at high impedance),
   19763160 cells checked after 1884 loads, 5602 functional vectors, 11447 capture-edge macro accesses,
   0 BIST_EN changes at a last shift edge

The generator's checks passed (1,882 patterns by rule, 80 against its
reference simulation, the hand netlist's 8 faults), and each refused its
bad inputs.

Not run
-------

Transition faults are not targeted, since in test mode both trees run
from the core_clk pad. The four-state run covers the chain test, the
first 180 patterns and the functional block, not the whole program. The
functional block is not fault-simulated, so the faults that test mode
hides and the bit-mask faults are not credited from it.
