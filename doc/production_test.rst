==========================
Aucuba-SPP production test
==========================

Each die of release 2.0 is screened on the tester with stuck-at scan
patterns made from the routed netlist, followed by a functional block that
runs the memory BIST. This document describes how the fault list is made,
how the patterns are generated and graded, and how the tester program is
checked on the final netlist. The test access and the program's steps are
in *Aucuba-SPP design plan*, Production test patterns, and the tester's
view of the program in *Aucuba-SPP integration notes*, Production test
program. The figures are those of run release_2_1 unless a section names
another run.

The fault list
--------------

Every pin of every standard cell carries a stuck-at-0 and a stuck-at-1 fault,
spares and tie cells included. Pads and macros are outside the list, and fill,
tap and antenna cells are not in the netlist. The pins and their directions
come from the kit's Liberty file, read when the list is made. Faults are
numbered in netlist order, and within a cell in the Liberty pin order.

=============================  ==========
Standard cells                     39,939
Pins (Liberty)                    154,140
Pins with a net                   153,658
Faults                            308,280
=============================  ==========

The list holds 964 faults more than twice the connected pins (307,316).
They sit on the 482 output pins of spare cells that the netlist leaves open
(100 inverters, 50 each of seven other gates, and the Q pins of the 32 spare
flops). These pins exist in the cells, so they are listed, and the generator
classes them unused. They count in fault coverage only.

Each fault has a unit, taken from its instance name (``u_core.u_pipe0.*``
is pipe0, ``spare_*`` spare, the reset synchronizers reset, the root muxes
and clock buffers clock). A cell that the router or the synthesis named
(``_12345_``, ``rebuffer*``, ``hold*`` and the like) takes the unit of the
nearest named cells it drives, or failing that, of those that drive it.
Buffers of the clock and reset trees go to clock and reset, and those of the
scan_en and test_mode trees to chip.

Each fault also has a site, which says how the test reaches it. The sites
are found by following the nets from the pads:

===========  ==========================================================  ========
Site         Pins                                                          Faults
===========  ==========================================================  ========
clock        Pins on the trees from the core_clk and sys_clk pads,         28,487
             through the root muxes, clock buffers and clock gates, to
             the flops' CLK, the gates' CLK and GCLK and the lockup
             latches' GATE_N. Every pin of a clock buffer.
scan_data    The flops' SCD pins, and every pin of a cell that lies        21,120
             only on a scan path (buffers, the lockup latches' D, Q and
             RESET_B, the scan-out muxes).
scan_enable  The flops' and gates' SCE pins and every pin of the           27,228
             1,514 buffers of the scan_en tree.
tie          Tie cell outputs.                                              4,052
hidden       Faults that test_mode=1 hides from every observation              65
             point (see below).
logic        All other faults.                                            227,328
===========  ==========================================================  ========

A fault is hidden when it can reach an observation point with test_mode
free, but not with test_mode held at 1. We find these by propagating
constants (the tie cells, and test_mode=1) and asking, cell by cell,
whether an input can still change the output. Inputs that are buffered
copies of one net are treated as one signal, so a mux with one source on
both inputs has an insensitive select. The hidden faults are the readout
output enable up to test_mode (the or2 of out_valid and test_mode, and the
buffer to the ten pads, for the stuck value 1), the root muxes' functional
inputs with the clock buffers that feed only them, the A0 inputs of both
reset bypass muxes and of the four scan-out muxes, and stuck-at-1 on every
buffer of the test_mode tree (the mux selects see 1 there already). The same
faults stuck at the other value are ordinary faults (stuck-at-0 on the
enable turns the scan outputs off, for example).

``atpg/fault_list.py`` also writes ``build/faults/access.json``: for each chain
the scan-in and scan-out ports, the flops in position order, the inversion
parity from the scan input to each flop and from each flop to the scan
output, and the lockup latch. The chains pass 6, 6, 4 and 4 inverters, which
pair up within segments, so every parity is 0. bist_en is
``u_core.u_mbist.bist_en$_DFF_PN0_``, position 2,177 of chain 1, between
``u_core.u_mbist.state[1]`` (scan-in side) and ``u_core.u_mbist.hold_count``
(scan-out side). The file also lists the 105 flops whose D and SCD carry the
same signal. ``build/faults/regions.tsv`` marks the cells of the reset tree
(338), the scan_en tree (1,514), the BIST-port cone (944 cells whose every
path ends at a BIST pin of a macro) and the logic around the macros (2,042
cells in the cones into the macros' inputs and out of their outputs, up to
the nearest flops).

Capture pattern generator
-------------------------

The stuck-at patterns are made by our own generator in ``atpg/``. It reads
the routed netlist, the scan chain view and the fault list, and writes
``build/atpg/patterns.json``, ``build/atpg/detections.tsv`` and a summary.
``make atpg`` runs it with a fixed seed (2101) on four threads, and the same
seed and thread count give the same patterns bit for bit.

Model of the chip in capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``atpg/model.py`` parses the netlist and takes every cell's function from the
kit's typical Liberty file. It then unrolls the capture window into one
combinational circuit of simple nodes (and, or, xor, multiplexer, their
inversions, constants and inputs) with the test access as built:

* test_mode is 1 and scan_en is 0. The core_clk pad pulses and the sys_clk pad
  stays low, so the root multiplexers pass the pulse to both trees only
  through their select pins, which are modelled as logic.
* A flop captures its D pin (or SCD where SCE is 1) when a pulse reaches its
  clock pin. A clock gate passes the pulse when GATE or SCE was 1 before the
  edge, and its flops hold otherwise.
* RESET_B low clears a flop from the dead cycle on and through every pulse.
* The lockup latches are transparent while the clock is low, so in capture
  they pass the previous flop's value.
* Tie cells are constants.
* The scan inputs (adc*_data[0]) are pattern inputs like the other pads. The
  capture procedure drives them in the dead cycle and holds them through the
  pulses, so bit 0 of each ADC lane is as controllable as the other bits.
* A readout pad's output enable is observed beside its data. A strobe
  expects 0 or 1 only where the enable is 1.
* Every value has three states (0, 1 and unknown).

The macros follow the kit's Verilog models. BIST_EN selects the BIST port,
a pulse with MEN and WEN writes the word under the bit mask, a read (or a
write with REN, which writes through) loads DOUT, and DOUT holds otherwise.
The contents and DOUT are unknown at the start of every capture window, so a
pattern that goes through a macro first has to write what it later reads. The
macro route uses four pulses. An address fault needs all of them: two writes
to addresses that differ in the faulty bit, a read of the first address (the
faulty macro returns the second word, the good one the first) and a last pulse
that captures the logic behind DOUT. Three pulses are enough for a data or
control fault, and the search leaves the spare pulse free. An access within one edge of
a BIST_EN change makes the macro's contents and outputs unknown from that edge
on. The edges counted are the last shift edge (bist_en differs from
hold_count), the capture edges, and a reset of bist_en in the dead cycle.
On a two-port macro, a read on one port at an edge where the other port
writes the same address (both ports enabled, addresses equal) returns
unknown on every bit of the reading port's DOUT, and the write goes through.
The kit's model compares no addresses and runs each port at its own clock
pin, so the read returns the new word only when the writing port's clock
rises first. That order is set by the layout and cannot be relied on at
the tester. The rule holds in every capture window and burst,
and the reference simulation follows it.

Every pattern must also keep BIST_EN still. The generator loads hold_count
at bist_en's value, keeps bist_en at 0 whenever a reset pad is low, and makes
the BIST controller hold bist_en through every pulse. The controller is
either idle with bist_en at 0 or running with bist_en at 1, so that the BIST
ports are exercised as well. These rules are constraints of the search and
are checked on every pattern after fill.

Fault simulation and search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``atpg/fsim.cpp`` simulates 64 patterns per machine word, first the good
machine and then each fault alone along its fan-out, level by level. A fault
is detected where an observed value is known in both machines and differs.
The observed values are the strobes before each pulse and every chain flop
after the last pulse. A known good value against an unknown faulty one is
only a possible detection and is never counted. The threads take faults from
a shared counter, and each fault's result is independent of the others, so
the thread count does not change the result.

``atpg/search.py`` builds a satisfiability problem for one fault: the
fault's fan-out cone in a good and a faulty copy, the fan-in of that cone and
of the BIST_EN constraints, and a miter on the observed values. Nodes that
an unknown can reach get two variables (is 1, is 0), so a detection found by
the solver holds for any value of the unknowns. The solver is CaDiCaL from
python-sat, with a conflict budget per fault. The cube of inputs that the
solution needs is reduced by a justification pass, and the fault simulator
checks that the reduced cube detects the fault with every other input
unknown. Otherwise the full cube is used.

Flow of a run
~~~~~~~~~~~~~

#. Structural classes, from the values of the tie cells alone: tied (the
   site carries the stuck value), unused (no path to a flop, a pad or a macro)
   and blocked (every path is stopped by a tie constant). The macro model is
   part of this circuit, so a path through a macro is never blocked unless
   the kit's model stops it.
#. Random fill in blocks of 1,024 patterns. A pattern is kept only if it
   detects a fault first. One pattern in 8 holds a reset pad low, because the
   reset tree's stuck-at-1 faults show only then. The fill stops after two
   blocks that detect fewer than 64 faults each. Beyond that point the search
   finds the same faults with fewer patterns.
#. Search with one pulse, in batches of 512 faults. The cubes are merged
   where they agree, the rest is filled at random, and the patterns are fault
   simulated to drop other faults.
#. The proof model for what one pulse left: a single frame with test_mode,
   scan_en, both clock pads and the scan inputs free, macro outputs free and
   every macro input observed. No solution there means redundant in every
   mode.
#. The macro route, four pulses, for the faults not proved redundant, with a
   budget of 3,000 conflicts and 120,000 nodes per search. The first 300
   searches that abort are tried again with 20,000 conflicts and 250,000
   nodes.
#. Compaction. The kept patterns are fault simulated in reverse order (the
   four-pulse patterns from the last one back, then the one-pulse patterns),
   against the faults that the forward order detects. A pattern that detects
   none of the faults still left in that order is dropped. The searched
   patterns come last and target few faults each, so in reverse order they
   take over much of what the early random patterns found.
#. A final fault simulation of the kept patterns in order gives each fault's
   first detecting pattern. Patterns that detect nothing first are dropped.

A fault that no search detects is classed as follows.

.. list-table::
   :header-rows: 1

   * - One pulse
     - Four pulses
     - Proof model
     - Class
   * - any
     - any
     - no solution
     - redundant
   * - no solution
     - no solution
     - solution
     - atpg_untestable
   * - aborted in either
     -
     - solution or aborted
     - not_detected

Faults that test_mode hides stay in their own class (hidden) unless a capture
pattern detects them. A fault is routed ``gate`` when it lies on a clock gate
or in the fan-in of a GATE pin, ``macro`` when its first detecting pattern
has four pulses, and ``random`` or ``search`` after the pattern that first
detects it.

Checks
~~~~~~

``generate.py check patterns`` applies the BIST_EN rule to every pattern and
simulates a sample (the first 64 patterns and 16 macro patterns) with an
independent reference in ``model.py``, which evaluates the netlist cells and
the macros' memories directly. Every strobe and every unloaded bit must
agree. ``generate.py check case`` runs the generator on a hand netlist with a
redundant consensus term and compares the classes. ``generate.py check
repeat`` compares two runs with the same seed and thread count. Their pattern
sets and fault classes must be identical once the recorded run time is left
out (``make atpg-repeat`` makes the second run). The bad inputs in
``tests/cases/atpg/`` (a flipped unload bit, a flipped strobe, hold_count
loaded against bist_en, and the same hand netlist with the term made
necessary) must each make a check fail, and the flipped unload bit also makes
a pattern set differ from itself in the repeat check.

Results
~~~~~~~

The run of release 2.1 (seed 2101, four threads, 1,548 s) targets the
258,673 faults whose site is logic, tie, hidden or scan_enable. Clock and scan
data faults are left to the shift fault simulation.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
   * - detected (random 203,649, search 8,886, macro 8,780, gate 5,557)
     - 226,872
   * - tied / unused / blocked / redundant
     - 13,007 / 1,674 / 64 / 567
   * - atpg_untestable, scan_en stuck-at-0 (left to shift)
     - 13,509
   * - atpg_untestable, other
     - 203
   * - not_detected (1,157 of them possibly detected)
     - 2,712
   * - hidden
     - 65

There are 1,882 patterns: 876 from random fill, 548 from the one-pulse
search, 159 for clock gate faults and 299 with four pulses. Every pattern
drives the four scan inputs in capture. The redundant faults include the SCE
stuck-at-0 and stuck-at-1 faults of the 105 flops whose D and SCD carry the
same signal. Of the 300 aborted four-pulse searches tried again with the
larger budget, 283 found a pattern, 10 had none and 7 aborted again; 3,318
four-pulse searches were not retried.

Three settings were tried before this run, each on the whole netlist. The
first (three pulses at most, no scan inputs in capture, no compaction) gave
3,170 patterns and 98.092% over the whole list. Four pulses, the scan inputs
and reverse-order compaction gave 1,854 patterns and 98.359%, and 300
retries in place of 32 the figures above.

Faults in the shift
-------------------

The capture patterns see a fault only through what is captured. Faults on
the clocks, the scan paths, the scan_en tree and the resets also change the
shift, and some of them show nowhere else, SCD stuck-at faults for example.
``atpg/shift_faults.py`` decides, for every fault, whether the chain test or
the shift of some pattern shows it at a strobed scan output. A fault is
credited only when its simulated faulty shift differs from the good one
there, with both values known.

The first step finds the shift pins a fault can change. With scan_en,
test_mode and the resets at their shift values, the scan inputs and all
flops carried as symbols and the macros unknown, we propagate the fault with
the clock low and high and collect the flop CLK, SCE, SCD and RESET_B pins,
the gates' SCE pins and the scan-out pads whose value changes. A fault that
changes none cannot change the shift. Stuck-at-1 on the scan_en tree is such
a fault, since scan_en is already 1 in shift. Those 13,614 faults go to the
capture classes.

Faults that leave a chain a fixed distortion are decided on the chain test
by reasoning alone. This covers a scan path stuck at a value, a flop held in
reset, a flop whose clock no longer rises, and a lockup latch that no longer
opens. The unload of the chain test passes every bit of a chain through its
last distorted point, so every strobe of that chain shows that point's
value. A stuck value shows if the chain test expects the other value
anywhere on the chain. A flop whose clock has stopped holds its power-up
value, which is unknown but constant, so it shows if the chain test expects
both values. The chain test loads 0011 repeated, so all of these faults are
detected (83,140).

Faults whose effect depends on the shifting state need simulation. These
are SCE stuck-at-0 (the flop takes D in shift), stuck-at-0 on the scan_en
tree, a gate's SCE stuck-at-0 (the gate follows its enable, which depends on
the state), the test_mode tree stuck-at-0 (the bypass mux then resets from
the synchronizer flop, the scan-out mux passes functional data) and the pad
enable. Simulating every cycle of every pattern for each of them would take
far too long, so we use the first cycle at which a faulty machine departs
from the good one. Up to that cycle the two are identical, so the good machine gives
the state. And in shift the good machine is a shift register, whose state at
any cycle follows from the loaded and unloaded values, so the logic values
of all shift cycles of a pattern can be computed 64 cycles to a word. For
a flop taking D, the fault departs at the first edge where D and SCD differ,
and for a gate, at the first edge whose enable is 0. The simulator starts
the fault at that edge from the good state. It then simulates every
cycle, three-valued, 63 faults and the good machine to a word, with the
clock tree, the clock gates' enable latches, the lockup latches, the
asynchronous resets and the macros (unknown) as built, through the rest of
the shift, the capture and the next unload. In shift it evaluates only the
cells that the shift reads (5,135 of 29,413) and the D and enable cones of
the faults in the word. A fault that is back in step with the good machine
after a capture waits for its next departure.

Two points keep this exact. An earlier cycle where D or SCD was unknown may
already have changed the faulty state without our knowing how. We follow
the bits such cycles put into the chain, and the simulation starts with
exactly those flops unknown. After a capture that may have differed, every
flop not yet reloaded is unknown until the scan input reaches it. A fault
is given up after four departures that no strobe showed.

One common case needs no simulation. A flop whose D is a buffered copy of
its own Q or of a flop further along its chain closes a ring when it takes
D in shift. A ring of length L with inversion p puts out a stream with
s(t + L) = s(t) xor p, whatever it holds, and every strobe of the chain
positions up to the ring's end shows that stream. So the fault shows on an
unload whose compared expected values break that rule. The chain test
(period 4) breaks it for every ring whose length is not a multiple of 4,
and random fill breaks it for the others. Faults whose D carries the SCD
signal (105 flops) change nothing in shift or capture. Their SCE faults are
redundant by this structural argument.

======================================================  ========
Shift result                                              Faults
======================================================  ========
Detected by the chain test, by reasoning                  83,140
Detected by the chain test, rings                          3,318
Detected by the chain test, simulated                      6,870
Detected by the shifts of the patterns, rings                983
Detected by the shifts of the patterns, simulated            939
SCE stuck-at-0 of flops whose D carries the SCD signal       105
Simulated, departing but never shown                       1,437
No change of a shift pin                                  26,600
No path to a shift pin                                   184,888
======================================================  ========

The run on the chain test and the 1,882 patterns of the generator takes
11 minutes with two threads, 9,246 faults being simulated. It also compares
every expected value of the pattern file with its own good machine. None
disagrees, and 15,609 values that the generator knows (macro reads over
several capture pulses) are unknown here. The 1,437 faults left are mostly
flops taking D in shift whose D reads, through logic, flops further along
their own chain, so the bits they read are unknown after their first
unknown departure. The 66 clock faults left are the 13 clock buffers that
drive only macro clocks (no shift pin), stuck-at-0 on the lockup latches'
GATE_N and on the four clock buffers that drive only those pins (the latch
stays open, which a zero-delay shift cannot tell from a working one), and
the core_clk root mux select, whose two inputs carry the same pad.

Classes and coverage
--------------------

``atpg/coverage.py`` gives each fault one class, in this order:

1. detected, if a capture pattern detects it (with its route);
2. shift_detected, if the chain test or a pattern's shift shows it (route
   chain or shift). It counts as detected, in a row of its own;
3. hidden, for a hidden fault not detected so far. It counts against the
   coverage and is never undetectable;
4. redundant, for the SCE faults of the 105 flops above;
5. atpg_untestable, for a fault the generator classed blocked whose cell
   lies around the macros, since a path through a macro proves nothing;
6. possibly_detected, where the generator saw a known good value against an
   unknown faulty one. It counts as not detected;
7. the generator's class otherwise, and not_detected for a shift-only fault
   that neither detects.

tied, unused, blocked and redundant are undetectable by structure.

  test coverage = detected / (all faults - undetectable)

  fault coverage = detected / all faults

where detected includes shift_detected. The report fails (``COVERAGE FAIL``)
below 97.0 % test coverage, when a fault id is missing from or doubled in an
input, when an input is missing or has a line it cannot parse, and when a
hidden fault is classed undetectable. Otherwise it prints ``COVERAGE PASS``
with both figures.

The report ``build/faults/coverage.txt`` gives the classes, the detections
by route, a table of the faults left by class and unit, and rows by region:
the logic around the macros, the BIST-port cone, the reset tree, the
scan_en tree, the hidden faults and the scan_en stuck-at-1 faults (which
only capture can detect). ``build/faults/coverage.tsv`` holds the final class
of every fault.

On release 2.0's netlist with the generator's 1,882 patterns:

======================  ========  ========
Class                     Faults   Share %
======================  ========  ========
detected                 226,872    73.593
shift_detected            61,627    19.991
tied                      13,007     4.219
unused                     1,674     0.543
blocked                       64     0.021
redundant                    567     0.184
atpg_untestable            1,429     0.464
not_detected               1,818     0.590
possibly_detected          1,157     0.375
hidden                        65     0.021
======================  ========  ========

Test coverage is 288,499 of 292,968, 98.475%, and fault coverage 288,499
of 308,280, 93.583%. Detections by route: random 203,649, search 8,886,
macro 8,780, gate 5,557, chain 59,713 and shift 1,914.

===============================  ========  ===============  =================  ==========
Region                           detected  shift_detected   atpg_untestable    others left
===============================  ========  ===============  =================  ==========
Logic around the macros             8,454        0                   2           1,760
BIST-port cone of the macros        2,086      205                   0           1,287
Reset tree                          1,367        0                   0             105
scan_en tree                        3,028    2,654                 374               0
Hidden by test_mode                     0        0                   0              65
scan_en stuck-at-1 (capture)       13,509        0                   0             105
===============================  ========  ===============  =================  ==========

The faults left by unit are in ``build/faults/coverage.txt``. Of the 4,469
that count against the coverage, 3,604 lie in the two strip pipelines, most
of them around the macros (the address and bit-mask logic, whose faults need
known memory contents or more pulses than the search reached), 374 in the
scan_en tree (atpg_untestable: stuck-at-0 faults whose shift effect no
strobe showed), 127 on the reset tree and 62 on clock buffers that drive
only macro clocks or the lockup latches.

Checks and their bad inputs
---------------------------

=================================================  ===================================================
Check                                              Bad input that must fail
=================================================  ===================================================
``make coverage`` (97.0 %, ids, classes, files)    ``tests/cases/faults/``: a hidden fault classed
                                                   redundant, an id missing from either input, an id
                                                   doubled, a line it cannot parse, an unknown class,
                                                   a missing file, coverage below the target
                                                   (``make coverage-cases``, which also needs the
                                                   good case to pass)
Pattern file against the good machine here         the first known unload bit flipped
(``make shift-checks``)                            (``--flip-unload``)
200 SCE stuck-at-1 faults on the chain test        the same sample stuck at 0 (``--sample-stuck 0``)
must not be detected (``make shift-checks``)
=================================================  ===================================================

Replay on the final netlist
---------------------------

The tester program is checked on the final routed netlist in three steps,
each of which reads the STIL file and nothing that made it.

Reading the program
~~~~~~~~~~~~~~~~~~~

``atpg/stil_read.py`` parses the subset of IEEE 1450 that the program
uses and refuses anything else (an unknown statement or block, a time
expression that is not a plain time, a parameter that runs out of data or
is left over). It shares no code with the writer, ``atpg/stil.py``, so that
an error in the writer's reading of the standard, such as padding chain 0
at the wrong end, cannot cancel out. It expands the program into one line
per tester cycle, with each input's wave, each output's expectation (0, 1,
Z or X), the part of the program (set-up, chain test, pattern N,
functional vector N) and, for a load, the value every scan cell must hold
once it ends. The cell values come from a shift-register model of each
chain driven by the edges and levels in the file, with the inversions that
ScanStructures marks.

The lint (``stil_read.py lint``) fails on:

* a cycle that changes scan_en, test_mode or a reset pad together with a
  clock pulse, in test mode;
* a reset pad released in functional operation within 5 ns of a clock
  edge, the bound on the pad-to-synchronizer path in the functional
  constraints;
* test_mode falling while a clock runs, in that cycle or the one before,
  or with a reset pad high;
* scan_en high in functional operation, and chip_id changing after the
  reset release;
* in test mode, a clock edge other than at 0 ns, an input driven outside
  0 to 10 ns, or a strobe outside the last 10 ns of the cycle.

Netlist replay
~~~~~~~~~~~~~~

``scripts/pattern_replay.sh`` builds the final netlist in Verilator with
cells from the kit's Liberty, the kit's SRAM models and the testbench's
own pad and clock gate models (``tb/patterns``), and applies the cycle
stream through the pads at the times the waveform tables give. The reader
feeds the stream through a pipe. At each strobe, a 0 or 1 passes only with
the pad's output enable at 1 and the right value, and a Z only with the
enable at 0, since a two-state simulator reads a released pad as 0. After
each load the testbench compares every flop named in ScanStructures with
its value from the reader, which checks the chain order and inversions of
the file against the netlist. A miscompare report gives the cycle, the part
of the program, the pin, the expected and the actual value, and for a scan
output the chain, cell position and cell.

A monitor on each macro port (bound to the kit model) sees the clocks,
the MEN, WEN and REN pins of both port sides and BIST_EN, and fails the
run on an access within one edge of a BIST_EN change. An access is a read,
write or write-through as the datasheet's table defines them. Accesses at
shift edges other than the last are ignored, since the macros' contents
are unknown at the start of every capture anyway. A change at the last
shift edge fails with an access at the first capture edge, and a change at
a capture edge, or between the last shift edge and the unload, fails with
an access at the edge before or after it. In the functional block every
edge counts.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - setting
     - effect
   * - ``PART``
     - ``all``, or a list of ``chain``, ``functional``, ``N`` and ``N:M``
       (scan patterns). The set-up is always applied, and a load whose
       unload is not selected is not strobed.
   * - ``STOP=1``
     - stop at the first miscompare or monitor finding
   * - ``FAULT=N``
     - passes ``+fault=N`` to the simulation; a netlist with a top-level
       ``fault_select`` input gets N there, and 0 without it
   * - ``RECORD=FILE``
     - writes the netlist's own responses, from which
       ``tests/cases/patterns/synthetic.py`` makes a pattern set with known
       expectations

Measured figures:

.. list-table::
   :header-rows: 1
   :widths: 44 16 14 26

   * - run
     - cycles
     - time
     - result
   * - build of the netlist (3 jobs)
     -
     - 114 to 136 s
     -
   * - 3,175 generator patterns and the functional block
     - 8,348,864
     - 1,525 s
     - pass, 33,080,718 strobes, 33,326,730 cells after 3,177 loads
   * - 250 synthetic patterns and the functional block
     - 667,609
     - 116 s
     - pass, 5,750 cycles/s
   * - 40 synthetic patterns with recorded expectations
     - 115,939
     - 22 s
     - pass, 498,296 strobes

The run of the generator's set (5,470 cycles/s) was made while other jobs
kept the machine at a load of about 8. The simulation sets the pace, and
the reader keeps ahead of it at about 50,000 cycles/s. The monitor saw
14,756 macro accesses at capture edges in that set and no BIST_EN change
at a last shift edge.

Four-state run
~~~~~~~~~~~~~~

``tools/pattern_4state.sh`` runs the same testbench in the four-state
simulator with the kit's cell models, in two parts. The first applies the
set-up, the chain test and the first 180 scan patterns, which take about
5 minutes on an idle machine (the chain test and 220 synthetic patterns
took 359 s; the generator's first 180 took 572 s at a load of about 10,
with 1,882,802 strobes and no X). The second
applies the hand-over and the functional block alone, from a start in
which every flop the block does not reset is unknown. An X at a strobe
fails, except where the file expects X, and so does an X in a scan cell
after a load. PATTERNS=N changes the count.

Bad inputs
~~~~~~~~~~

``tests/cases/patterns/refuse.sh`` makes bad copies of the program (and,
while it holds no scan pattern, of an 8-pattern synthetic set) and passes
only if each check fails for the expected reason. The good program and
the synthetic set are replayed first and must pass.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - bad input
     - check
     - expected finding
   * - capture dead cycle with a core_clk pulse
     - lint
     - scan_en changes together with a core_clk pulse
   * - strobe moved to 30 ns
     - lint
     - strobed outside the last 10 ns of the cycle
   * - an unknown statement
     - reader
     - statement not read
   * - one expected bit of the chain test unload flipped
     - replay
     - miscompare at out_data[1], with chain and cell
   * - two cells of chain 2 swapped in ScanStructures
     - replay
     - load mismatch at the first of them
   * - chain 0 padded behind its data
     - replay
     - miscompare at out_data[0]
   * - the load of chain 3 reversed in the first pattern
     - replay
     - miscompare in pattern 0
   * - bist_en's downstream neighbour loaded unlike bist_en, strobes
       masked
     - monitor
     - access at the edge after a BIST_EN change
   * - readout pad enables tied high in the netlist
     - replay
     - a Z strobe of the functional block sees a driven pad


Functional block
----------------

The functional block of the tester program is checked by its own bench,
``functional_tb`` in ``tb/functional``, on the RTL and on the final routed
netlist. ``make functional-check`` runs it, and ``make
functional-check-refuse`` runs the bad inputs. The block's expected values
are derived from the design's latencies in ``atpg/functional_block.py``,
not taken from a simulation, so the bench checks those derivations as well
as the chip.

``tb/functional/vectors.py`` turns the block into a plain vector file and
refuses a vector that lacks a port, names an unknown one, expects high
impedance on busy or tok_out, or raises a clock that is already high. The
bench applies each vector with the block's own edges and compares every
strobe.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - strobe
     - passes when
   * - L or H
     - the pad's output enable is on and the pad has that level
   * - Z
     - the pad's output enable is off
   * - X
     - not compared

A two-state simulator reads an undriven net as 0, so a Z strobe on the pad
value alone would pass whatever the enable does. The bench therefore reads
the enable inside each readout pad model. An unknown enable or level counts
as a mismatch, so the bench also serves the four-state simulator.

The RTL run uses the project's SRAM models (``tb/models``). The netlist run
uses ``6_final.v`` with cells from the kit's Liberty, the kit's SRAM models
and the pad and clock gate models of ``tb/functional/functional_cells.sv``.
Both are built with Verilator, which starts every register and memory word
at a random value, and each runs from three seeds. A block whose outcome
depended on state left by the scan patterns would then differ between
seeds.

On the deep-buffer derivative the March covers 1,024 words
(``--march-words 1024``), so busy stays high for 3,416 sys_clk cycles
instead of 1,710 and the block has 10,726 vectors. Its RTL run takes the
files and the define ``AUCUBA_DEEP`` from the derivative's design
description. A die of the chip fails this block on 5,118 busy strobes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - RTL, seeds 1, 2 and 3
     - 5,608 vectors, 67,258 strobes (55,780 at high impedance), no
       mismatch
   * - netlist, seeds 1, 2 and 3
     - the same

The bad inputs are in ``tests/cases/functional``. Each case names edits to
the block by step and vector, or a fault switch of the bench, and each must
end in mismatches on both models.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - case
     - change
     - mismatches (RTL and netlist)
   * - readback_bit
     - the done bit of BIST_STATUS expected low
     - 1
   * - z_driven
     - out_valid expected low in a vector where the pads are at high
       impedance
     - 1
   * - wrong_address
     - BIST start sent to chip 0x2 (id bit and parity flipped), so no BIST
       runs
     - 5,133 (busy in every BIST vector, the done bit)
   * - enable_on
     - every readout pad's output enable stuck on
     - 55,780 (every Z strobe)

Fault injection
---------------

The pattern generator claims, for every fault it classes detected, the first
pattern that detects it. We check these claims by injecting faults one at a
time into the routed netlist and replaying the tester program from the STIL
file in the netlist simulator, as the plan asks in its section Production test
patterns (finding R53 of the design review, sharpened by F9). A claimed
detection must make the replay miscompare at a pin. A fault classed
undetectable must not.

How the sample is drawn
~~~~~~~~~~~~~~~~~~~~~~~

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

The deep-buffer derivative's sample is sized for a bound given before the run,
0.6% (the make setting ``INJECTION_BOUND``, passed to the draw as
``--bound``), and not for the claim's margin over 97%. The sizes grow in the
same way until the given bound is reached, and a bound that 20,000 faults
cannot reach fails the draw. On the chip's classes of run release_2_1 a bound
of 0.6% takes 1,753 faults (chain 424, gate 128, macro 162, random 777, search
162 and shift 100), where the chip's own draw takes 812.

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
The sample is therefore split over a few netlists, each built once: one for
the faults replayed on long parts of the program (about 100 pins, at full
speed) and
up to four for the claims, which take whole replays (a pattern with all its
faults and its control run) so that each holds about 3,400 faults. With 3,400
pins the replay runs at about 3,600 cycles per second.

We check that the instrumentation is harmless by simulation. Every
instrumented netlist replays each part of the program that its faults use
with the select at 0 (the control runs described below), and that run must
pass.

The runs
~~~~~~~~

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
detection. A fault classed undetectable is replayed on the chain test, every tenth
pattern and the functional block, and must pass. The whole program takes
about 14 minutes a fault in the simulator, so the 50 faults of that sample
would take over 11 hours of processor time. A fault that no pattern of the
tenth shows is therefore not ruled out by this check. The information sample is
replayed on the chain test, the first 100 patterns and the functional block.

A sampled detected fault that does not miscompare is a defect of the
generator. The report lists it with its id, class, route and pattern, and the
good values that the generator expected at the flops and outputs that the fault
reaches through logic in one capture, which the faulty run reproduced. The run
goes on, and the check fails.

At-speed transition patterns
----------------------------

Release 2.3 adds launch-on-capture transition patterns for both chips
(*Aucuba-SPP design plan*, At-speed transition test). A pattern loads the
chains in test mode, leaves test mode with both clock pads low, gives a
short burst of functional pulses and unloads in test mode. The figures of
this section are from run transition_first (record *At-speed transition
patterns*), on the routed netlists of the release runs.

Faults and the burst model
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transition fault list is the stuck-at list with the same ids: a
stuck-at-0 row is the pin's slow-to-rise fault and a stuck-at-1 row its
slow-to-fall fault. ``atpg/model.py`` builds a burst as it builds a
capture window, with test_mode and scan_en at 0, the reset pads at 1, the
flops' resets from the synchronizers, each tree on its own pad and every
clock net with a pulse node of its own in each frame, so that the pins of
the trees are fault sites. The fault acts between the launch edge (the
first) and the next one:

* a data pin keeps its value of the frame before the launch, so a
  slow-to-rise pin that rises at the launch reads 0 for that period;
* a slow-to-rise clock pin misses the launch edge and takes the next one,
  and a slow-to-fall clock pin misses the edge after a launch pulse,
  because its late fall swallows the next rise.

Only the unload is observed. The bursts are:

==================  ============================================  ========
burst               edges (core_clk, sys_clk)                     period
==================  ============================================  ========
core                (1, 0), (1, 0)                                8.333 ns
sys                 (0, 1), (0, 1)                                25 ns
aligned             (1, 1), (1, 0), (1, 0), (1, 1)                8.333 ns
==================  ============================================  ========

Each comes in a variant that launches a reset release of one domain (core
and sys with their own domain, aligned with the sys domain), loaded with
that domain's first synchronizer stage released and its second asserted.
Every other load gives all four stages their released value. The BIST_EN
rule of the stuck-at patterns holds in every burst.

Generator and proof pass
~~~~~~~~~~~~~~~~~~~~~~~~

``atpg/transition.py`` (``make transition-atpg``, seed 2301 on four
threads) compiles one circuit per burst for the fault simulator, fills at
random, searches the faults left in the core, sys and reset circuits and,
up to 9,000 faults, in the aligned one, compacts in reverse order and fault
simulates the kept patterns for the first detections.

A pass then searches every fault that is still not detected in a proof
model of what runs at speed: two edges, test_mode and scan_en at 0 (the
only configuration that ever runs at 8.333 or 25 ns), every other input pad
free in each frame, each clock pad's pulse free at each edge, every flop's
state free, every macro output free and every macro input, output pad and
flop observed. A fault with no solution there cannot be launched and
captured on two consecutive functional edges from any state, so no burst
can detect it and a delay of one period on it cannot fail the chip. It is
classed redundant (reason "no launch and capture at speed") and leaves the
denominator as release 2.1's redundant faults do. An aborted search leaves
the fault as it was. The largest group is the common-mode delay lines: a
bank is clocked only when it is written, and the four banks of a line are
written in turn, so no bank shifts on two consecutive edges (18,336 faults
a chip on the banks' shift paths and clock pins).

The pass leaves out what the plan counts against the coverage: the faults
that test_mode hides, the "no launch" and "pads only" pins and the reset
network (the reset tree and every flop's RESET_B), which a burst reaches
only through a release launch (R78, R87).

The pass checks its model before it searches. A seeded sample of 300
detected faults and 30 of every detection route, and the D pins of the
first flops behind every data input pad (80 canaries, which operation
launches and no burst can), must each find a solution, or the pass fails.
An aborted sample search is tried again at a far larger budget, and an
abort then fails the pass too.
A model with both pads held low at the launch edge, and one with the input
pads held over both frames, are refused by that check (``make
transition-atpg-checks``).

Classes and coverage
~~~~~~~~~~~~~~~~~~~~

The scan path's faults (scan data and scan enable sites) form a class of
their own outside every figure but the last row, because scan_en is held
low in the module (R75). Test coverage is detected over all faults less
the scan path's class and the undetectable ones (tied, unused, redundant).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class and reason
     - chip
     - derivative
     -
   * - faults
     - 308,280
     - 309,648
     -
   * - scan path, static in operation
     - 48,348
     - 48,488
     - outside the figure
   * - tied, tie constant
     - 26,078
     - 26,292
     - undetectable
   * - unused, no path
     - 0
     - 28
     - undetectable
   * - redundant, no launch and capture at speed
     - 28,888
     - 29,132
     - undetectable
   * - detected
     - 185,056
     - 186,088
     -
   * - ATPG untestable, no launch
     - 2,906
     - 2,968
     - counts against
   * - ATPG untestable, no solution
     - 1,319
     - 1,285
     - counts against
   * - ATPG untestable, pads only
     - 28
     - 56
     - counts against
   * - not detected (never searched in the aligned burst 9,785 and
       9,992, aborted 3,932 and 3,843)
     - 15,657
     - 15,311
     - counts against
   * - test coverage
     - 90.286%
     - 90.462%
     - of 204,966 and 205,708
   * - fault coverage (all less the scan path)
     - 71.194%
     - 71.254%
     -
   * - detected over all faults
     - 60.029%
     - 60.097%
     -
   * - patterns (core, sys, aligned, with a reset launch)
     - 6,321 (5,384, 289, 536, 112)
     - 6,487 (5,555, 297, 539, 96)
     -

Without the proof pass the claims stand at 79.133% and 79.240%. "No
launch" covers the pins that never change in a burst with the loads
allowed: the test_mode and scan_en trees, the reset assertion behind the
synchronizers and pins of the lockup latches' clocks. "Pads only" is the
readout enable and the scan-out muxes' functional inputs, whose effect
reaches only pads, which a burst does not strobe (R78).

Not targeted
------------

No burst reads a macro word that was written in the same burst before the
launch, so the logic behind the macro outputs is launched only where a read
returns a word written at the launch edge itself. Paths from core_clk to
sys_clk are timed by ``func`` but not graded at speed, since the aligned
burst launches only at its first edge.
