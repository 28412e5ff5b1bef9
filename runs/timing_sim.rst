Transition patterns at speed in the timing simulation
=====================================================

Static timing in mode ``func`` signs off the paths that the transition
bursts launch and capture. We also simulate the patterns on each routed
netlist with the slow corner's delays, to see that they pass with the
tester's edges and that they fail once the core period is cut far enough
for static timing to fail many endpoints. The macros take their Liberty
clock-to-output delay there (design review R76): with zero-delay banks the
derivative's early bank clocks would hand the read register the next
access's word, and the bank reads, the derivative's first paths to fail as
the period shrinks, could never fail.

How a pattern is simulated
--------------------------

The routed netlist ``6_final.v`` runs in the simulator on the kit's cell
models with their specify blocks, the kit's SRAM models (not the
``FUNCTIONAL`` ones) and our own pad models, which carry the Liberty's
arcs and the output enable's as well. ``scripts/write_sdf.tcl`` writes the
SDF with the timer from the netlist, the slow Liberty files and the
sign-off run's slow SPEF, with the board's input slews of the functional
constraints. Case values and derates are taken off first, because the
scan controls change in the simulation and derates belong to the timer.
Every net with a load gets its wires from the SPEF. Only the bond nets
between ports and pads and the open outputs of spare cells and of the
pedestal tables' unused port have none.

``tb/timing_sim/sdf_prepare.py`` then checks the SDF against the netlist
and the kit's Liberty, and adapts the macros' entries to the kit's models:

* Every instance with a timing arc in the Liberty must have an SDF entry,
  and no entry may name an instance that the netlist lacks.
* Each macro's clock-to-output delay in the SDF must lie within the
  cell_rise and cell_fall tables of the kit's slow Liberty, which the
  script reads (within 2%, since the timer extrapolates below the tables'
  smallest load).
* The Liberty conditions both sides of a macro's setup and hold checks and
  the kit's model only the clock side, so the SDF's checks go
  unconditioned and the model keeps its own conditions.
* The Liberty has no arc from the BIST clock to the data outputs, so the
  functional clock's arc is copied to it. Without it the model's default
  of 1 ns would win, because the simulator takes the shorter of two paths
  whose inputs change together, and both clock pins share one net.

A pattern is loaded in one test-mode edge of the core_clk pad with the scan
mux output of every chain flop forced to its load value. The load is at
50 ns and is not what we time, so forcing stands in for the 2,623 shifts.
The timed part follows the tester's program:

======================  ===================================================
cycle                   pads
======================  ===================================================
dead, 50 ns             scan_en falls, the pattern's inputs are applied
dead, 50 ns             test_mode falls
burst                   core: two core_clk pulses, 4.167 ns high in
                        8.333 ns. sys: two sys_clk pulses, 12.5 ns high in
                        25 ns. aligned: four core_clk pulses, sys_clk rising
                        with the first and the fourth
dead, 50 ns             test_mode rises
dead, 50 ns             scan_en rises, then every chain flop is compared
                        with the unload where it is 0 or 1
======================  ===================================================

Both clock pads come from their own tester channel with exactly aligned
rising edges. The reset pads stay high. The timing checks act with the
Liberty's negative limits and the SDF's max values, so a flop samples a
little ahead of its clock pin, as the Liberty says. A run passes with no
miscompare, no timing check violation and every SDF entry annotated, by
the simulator's own count. The macro watchers measure, for every
read in a burst, the time from the macro's first clock pin to each change
of its outputs, and report any address that both ports of a pedestal
table access at one edge with one of them writing.

``make timing-sim`` first runs every pattern of the set once at the
tester's edges (the survey, in three parts side by side) and logs each
macro access at each burst edge. The sample then takes the first eight
patterns of each burst and two with a reset launch, and the reads that a
later core edge of the same burst captures into a read register whose
unload is known: up to two for each event bank, reads followed by another
read at the next edge first, and one for each other macro. In these sets
the reads are write-through accesses (write and read enable together) at
the first edge, so the register takes a word written in the burst. The
target passes when the sample and the survey both pass.

Annotation
----------

=======================================  =====================  =====================
figure                                   chip                   derivative
=======================================  =====================  =====================
instances of the netlist                 40,019                 40,220
with an SDF entry                        37,977                 38,152
without arcs in the Liberty              2,026 tie cells, 16    2,052 tie cells, 16
                                         power pads             power pads
SDF entries left unannotated             0                      0
nets without parasitics                  56 bond, 514 open      56 bond, 548 open
=======================================  =====================  =====================

The routed netlist leaves out the antenna diodes of the DEF (17 on the
chip, 22 on the derivative), so the timer warns about their pins in the
SPEF, and their 1.1 fF each is missing from the loads of their nets.

Clock to output of the macros at the slow corner, in ns, on both chips:

=================================  ===============  ===============  ===============
macro                              Liberty table    SDF              simulated
=================================  ===============  ===============  ===============
RM_IHPSG13_1P_512x32_c2_bm_bist    6.272 to 6.688   6.280 to 6.414   6.280 to 6.435
RM_IHPSG13_1P_1024x32_c2_bm_bist   7.138 to 7.551   7.142 to 7.273   7.142 to 7.273
RM_IHPSG13_1P_256x16_c2_bm_bist    4.884 to 5.303   4.889 to 5.048   4.889 to 5.056
RM_IHPSG13_2P_256x16_c2_bm_bist    4.965 to 5.387   4.957 to 5.128   4.970 to 5.128
=================================  ===============  ===============  ===============

The simulated figure of a bank counts from the earlier of its two clock
pins, which on u_pipe0.u_evtb of the chip rise 27 ps apart.

Results at the tester's edges
-----------------------------

The pattern sets are those of seed 2301 in their final location at the
time of the runs, on the routed netlists of the release 2.3 clean runs
(chip cc4153a2..., derivative 4e943d62...) with their sign-off SPEF.

=======================================  =====================  =====================
run                                      chip                   derivative
=======================================  =====================  =====================
pattern set (sha256)                     6,321 (c7fa7b1d...)    6,487 (33d68741...)
survey, every pattern                    105 miscompares in 6   pass
                                         patterns
flop values compared in the survey       65,197,147             66,955,112
patterns with a two-port collision       44                     34
sample                                   42: core 20, sys 10,   42: core 20, sys 10,
                                         aligned 12             aligned 12
sample at 8.333 ns                       pass, 435,522 values   pass, 435,424 values
timing check violations                  0                      0
``make timing-sim``                      FAIL (the survey)      PASS
=======================================  =====================  =====================

Each sample holds six reset launches, eight reads of the event banks and
four of the tables. The survey ran in 12 minutes on the derivative and 21
on the chip, on three processes of a machine at a load of about 25, and
each sample in 18 s.

Every miscompare of the chip's survey is a two-port collision in
u_pipe1.u_ped. The pedestal table's port A reads an address at the same
edge as port B writes it, for example pattern 6042 at its second edge,
address 9c. The generator returns the old word, as a simulation whose two
clock pins rise together does. In the layout B_CLK reaches the macro 43 ps
ahead of A_CLK, so the kit's model writes first and the read returns the
new word, and the same six patterns miscompare at 20 ns and 40 ns too. It
is not a timing failure. The kit's notes on the macro say nothing of such
a collision, so the generator must leave the read unknown, and the chip's
``make timing-sim`` fails until it does. The derivative's 34 collisions
miscompare nowhere on its layout, but they rest on the order of the two
clock pins in the same way.

The cut period
--------------

``scripts/cut_period.tcl`` times mode ``func`` on the same netlist and
SPEF without derate and clock uncertainty. The inputs hold still through a
burst and the outputs are not strobed, so paths from the data inputs and
to the outputs are left out. The core period then shrinks, with sys_clk at
three core periods, until at least 200 register endpoints fail, and on the
derivative the reads of every bank with them.

==============================================  ===================  ===================
figure                                          chip                 derivative
==============================================  ===================  ===================
worst register slack at 8.333 ns                +1.266 ns            +0.784 ns
first failing endpoint                          7.028 ns             7.502 ns, a bank
                                                                     read
first failing bank read                         6.978 ns             7.502 ns
every bank read failing (128 endpoints)         6.828 ns             7.302 ns
cut: 200 failing endpoints or more              6.278 ns, 214        6.402 ns, 214
sample at the cut                               1,488 miscompares    1,224 miscompares
                                                in 12 patterns       in 10 patterns
==============================================  ===================  ===================

At the cut every miscompare of both samples sits in the read registers of
the event banks (372 a bank on the chip, 306 on the derivative), whose
words arrive after the next edge. No timing check fires, since the late
word reaches the register after its hold window and so counts as the next
cycle's data. The derivative's bank reads are its first paths to fail, as
the plan expects.

Zero-delay banks (R76)
----------------------

``make deep-timing-sim-banks`` takes a sampled pattern that reads the
banks at the first core edge and again at the second, and simulates it
with the project's zero-delay SRAM models (``tb/models``) in place of the
kit's, and with the kit's. The zero-delay run is made twice, once with the
timing checks and once with every flop sampling at its clock pin. Pattern
30 of the derivative (core burst, all four banks) and pattern 40 of the
chip:

=================================  ===========================  ===========================
run                                derivative                   chip
=================================  ===========================  ===========================
zero-delay banks, timing checks    10 miscompares, 19           pass
                                   violations, all at bank
                                   read registers
zero-delay banks, pin sampling     128 miscompares at the bank  pass
                                   read registers
zero-delay banks at the cut        the same 10 miscompares      pass
Liberty delay                      pass                         pass
Liberty delay at the cut           128 miscompares at the bank  128 miscompares at the bank
                                   read registers               read registers
=================================  ===========================  ===========================

With a zero-delay bank the new word reaches the read register's D pin
about 0.25 ns ahead of the register's clock on the derivative, and the
register's setup and hold window at the slow corner ends 0.247 ns ahead of
it. With the timing checks, nine bits of u_pipe0.u_evtb (the earliest
bank, 0.406 ns) and one of u_pipe1.u_evta fall inside the window by a few
picoseconds and take X, and the others keep the old word. A flop that
samples at its clock pin takes the next access's word on all four banks.
So the failure is real on the derivative but rests on picoseconds in the
Liberty's own terms. The chip's bank clocks land within 0.05 ns of their
registers, and its zero-delay banks pass either way. At the cut the
zero-delay banks give the same result as at 8.333 ns, so their reads could
not fail there, while the kit's models with the Liberty's delay fail every
bank read register that the pattern loads.

Bad inputs
----------

``make timing-sim-refuse`` passes only if each of these is refused for
its own reason, on both chips. The bad SDF copies come from
``tests/cases/timing_sim/make_cases.py``.

===============================================  ====================================================
bad input                                        refused with
===============================================  ====================================================
SDF with the instances under u_core renamed      SDF ANNOTATION FAIL: 226,226 entries (derivative
                                                 226,384) left unannotated
one known unload bit flipped                     TIMING SIM FAIL: 1 miscompares in 1 of 1 patterns
a pulse width limit of 10 ns on every flop       timing checks: 237 violations (derivative 231)
SDF without one sg13g2_nand2_1                   has arcs in the Liberty and no SDF entry
macros' clock to output halved in the SDF        outside the Liberty's table
the cut left at 8.333 ns                         TIMING SIM CUT FAIL: the sample does not miscompare
a cut search that stops at 8.0 ns                CUT PERIOD FAIL: no core period down to 8.0 ns
===============================================  ====================================================

Not checked
-----------

The load is forced, so the shift is not timed here, and the forced edge
clocks the macros as a shift edge would, so their contents carry over from
one pattern to the next. Only a word written in the same burst is ever
compared, since the generator takes the contents as unknown. The clock
pads are aligned exactly, where the tester's channels may differ by up to
0.3 ns, and only the slow corner is simulated, so hold at the fast corner
rests on static timing alone. The outputs are not strobed in a burst. The
cut's 200 endpoints are our choice of "many", and the sample's failures at
the cut come from the bank reads alone.
