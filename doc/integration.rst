============================
Aucuba-SPP integration notes
============================

Aucuba-SPP sits on a tracker module behind four analog front-ends, whose
ADCs drive its four 8-bit lanes. Several modules share one command line and
one readout bus to the counting-room FPGA, which also owns the bus token.
These notes give what the board and the FPGA must provide. The behaviour at
the pins is specified in *Aucuba-SPP interface*, and the timing budgets at
the pads in *Aucuba-SPP design plan*, I/O timing.

Pads
====

The chip has 72 pads, 18 on each side. The order along each side is given
in the pinout that comes with the layout.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - pads
   * - west
     - adc0_data[7:0], adc1_data[7:0], one VDD/VSS pair
   * - south
     - adc2_data[7:0], adc3_data[7:0], one VDD/VSS pair
   * - north
     - core_clk, sys_clk, core_rst_n, sys_rst_n, cmd_in, busy, chip_id[3:0],
       scan_en, test_mode, one VDD/VSS pair, two IOVDD/IOVSS pairs
   * - east
     - out_data[7:0], out_valid, out_sof, tok_in, tok_out, one VDD/VSS pair,
       two IOVDD/IOVSS pairs

Supplies and loads
==================

The core supply VDD is 1.2 V, and the timing targets cover 1.08 V at 125 C
and 1.32 V at -40 C. The I/O supply IOVDD is 3.3 V (3.0 to 3.6 V in the pad
library), and all signal pads switch at IOVDD levels. All four VDD/VSS pairs
must be bonded and connected, because the core grid is fed only from them
and its IR budget counts on all four. The I/O supply enters through the two
IOVDD/IOVSS pairs on the north edge and the two on the east edge, and the
pad ring carries it round to the west and south pads. The east pairs sit
beside the eleven 30 mA bus drivers, which draw the largest switching
current, and the board's IOVDD decoupling belongs there.

Every output (out_data, out_valid, out_sof, tok_out and busy) is timed into
10 pF. On a shared net this covers the trace, the FPGA input and the pads of
all other chips on it.

The readout pads are the kit's tri-state 30 mA pads, whose Liberty tables
end at 10 pF, so with their own 0.35 pF the timing at 10 pF rests on a
short extrapolation. At the slow corner the readout bus is valid 7.94 ns
after the sys_clk edge at the pads (run release_1_0), 4.06 ns inside the
12 ns that the other chips count on. A readout net loaded beyond
10 pF takes the pads further outside their characterized range, so the
trace, the FPGA input and the other chips' pads on the net must stay
within it.

No view of the pad beyond 10 pF comes with the chip. The kit's pad could
not be characterized further in ngspice, and a characterization of its
SPICE netlist alone, made with a scratch copy of the diode models, came
out about 10% faster than the kit's view (record *Readout pad views*). An
integrator who times the bus should therefore use the kit's view, as the
chip's own sign-off does.

Clocks
======

core_clk (120 MHz) and sys_clk (40 MHz) must come from one generator with
their rising edges aligned to within 0.3 ns at the chip's pads, trace
differences included. The chip finds the 3:1 phase by itself after each
reset and needs no other phase signal. Both clocks must run continuously,
during resets too.

The chips on one bus pass the token from tok_out to tok_in. A chip's outputs
are valid at most 12 ns after its sys_clk edge, and the next chip accepts
tok_in arriving up to 13 ns after its own edge. The trace between the two
chips plus the difference of their sys_clk edges must therefore stay within
1 ns. The FPGA sees the bus outputs at the same 12 ns, and its setup time
plus the trace must fit in the remaining 13 ns.

ADC lanes
=========

Each front-end drives one lane with two's complement codes, strip after
strip, one per sys_clk cycle. The ADCs must therefore run in step with
sys_clk, and their data must change between 2 and 12 ns after each sys_clk
edge at the chip's pads. Lanes 0 and 1 enter on the west edge and lanes 2
and 3 on the south edge.

Resets
======

core_rst_n and sys_rst_n are asynchronous and active low, and they are
synchronized inside the chip. Both clocks must run while either is low. The
registers take the reset at a clock edge, not through a clear pin, so until
sys_clk has run three edges with sys_rst_n low the readout pads' enable,
busy and tok_out are unknown and the chip may drive the bus. The minimum
length of each reset and the cycles after release are specified in
*Aucuba-SPP interface*, Resets. At power-up we suggest this order:

#. Hold both resets low with both clocks running for at least the minimum
   length.
#. Release them, in either order, and wait for busy to fall.
#. Load the configuration registers and fill or write the pedestal and
   threshold tables, which are undefined after power-up.
#. Send an event number reset symbol, so that all chips on the line count
   from the same trigger, and issue the token.

A reset of one chip alone is allowed. A sys_rst_n alone restarts the chip's
event number at 0. A turn that it cuts drops the token, and a record on the
bus stops without a truncation word, while a grant that arrives later in
the reset is passed on. The FPGA then sends an event number reset to all
chips on the line and reissues the token as described below. A core_rst_n
alone returns the configuration registers to their reset values, and they
must be loaded again, and the tables too if a fill or BIST was running. A
record on the bus then ends with the truncation word 0xFFFFFFFF and the
token is passed on. The FPGA's decoder must accept both kinds of cut
record. A record cut by a sys_rst_n has fewer words than its header counts
and is followed by an undriven bus.

Command line and chip_id
========================

cmd_in is a 1-bit serial line at the sys_clk rate, shared by all chips of a
group and driven by the FPGA. It idles at 0 and must change between 0 and
10 ns after each sys_clk edge at the chip's pads. It carries trigger
symbols, event number reset symbols and configuration packets, defined in
*Aucuba-SPP interface*, Command line.

A packet holds the line for 39 cycles and a trigger for 3. The frame of an
accepted trigger starts a fixed LATENCY after the trigger's last bit, and
the front-ends must deliver strip 0 at that edge. The FPGA therefore
times the front-end readout and the trigger symbol from one schedule, and
places packets in the gaps between triggers so that no trigger waits behind
one. A trigger is accepted only if it comes at least 128 sys_clk cycles
after the previous accepted trigger and busy was low.

chip_id[3:0] is strapped on the module to IOVDD or IOVSS. Up to 16 chips can
share a command line, each with a different chip_id. The chip reads the
strap at the end of every sys_rst_n, and a change takes effect at the next
one. A core_rst_n alone does not read it.
Broadcast packets act on all chips, except reads, which must be addressed to
one chip.

Readout bus and token
=====================

out_data[7:0], out_valid and out_sof are shared by the chips on one bus. A
chip drives them only during its turn and leaves them in high impedance
otherwise. The token chain runs from the FPGA to tok_in of the first chip,
from each tok_out to the next chip's tok_in, and from the last tok_out back
to the FPGA.

The FPGA issues a grant as a one-cycle high pulse on the first tok_in. A chip
that receives it sends the read-back records waiting when it samples the
pulse and at most one event record, then pulses tok_out for one cycle. A
chip with nothing to send, or held in reset, passes the pulse on one cycle
after it arrives. When the pulse comes back, the FPGA may issue the next
one at once. A lone chip can have tok_in tied high, and it then sends
record after record with no idle cycle.

Only one token may circulate. A chip that is not in a turn takes any pulse
it sees, so a second token would let two chips drive the bus at once. A
token lost to a sys_rst_n is reissued only after the turns of all chips on
the bus have had time to pass, that is N x 1,046 sys_clk cycles for N chips
(*Aucuba-SPP interface*, Readout bus).

Between the turns of two different chips the bus is undriven for at least
one cycle, the cycle in which tok_out is high. A chip whose next turn starts
at once drives that turn's first byte in its tok_out cycle. out_valid and
out_sof therefore need weak pull-downs on the board so that they read low
while no chip drives them.

A bus carries one word per four cycles, 32 words per 128-cycle frame, and
each turn costs two more cycles for the grant and the tok_out pulse. With
triggers at the full rate, the chips on one bus can send about 32 words per
event between them, one header per chip and their clusters. Past that their
trigger FIFOs fill and busy refuses triggers. One chip under the power-virus
workload already needs 33 words per event.

busy
====

Each chip has a busy output of its own, a push-pull pad that must not be
tied to another chip's. It is high while the chip refuses triggers, as
listed in *Aucuba-SPP interface*, Triggers and frames. A trigger sent while
busy is high is refused and shows as a gap in the event numbers, because it
still advances the number. The FPGA can hold triggers back while any busy is
high, or send them anyway and record the gaps.

Test pins, scan and BIST
========================

test_mode and scan_en must be tied low on the module. With test_mode high the
readout pads drive at all times and would fight the other chips on the bus.

Scan is for production test. The tester holds test_mode high, sets scan_en
high to shift and low to capture, and clocks the core_clk pad at up to
20 MHz. The sys_clk pad is not used in test mode. Chain k enters on
adc{k}_data[0] and leaves on out_data[k], for k from 0 to 3. The resets come
straight from their pads in test mode and must be held high during shift.

BIST runs in the system. A BIST start packet, addressed or broadcast, raises
busy, and the test starts once the chip has no frame in flight and has sent
its stored events, so the FPGA must keep passing the token. When busy falls,
a read of BIST_STATUS returns the result as a read-back record in the chip's
next turn. The tables must then be loaded again before the next trigger.

The chip's chains of release 2.5 hold 2,623, 2,624, 2,623 and 2,624 flops
(10,494). The patterns for them and the tester program are in *Production
test program* below. The base layers hold 33 spare flops besides the chains, listed
in scan_spares.csv. They are held in reset with their clock tied low and
never change. Test patterns made for release 1.3, whose chains held 2,617,
2,619, 2,619 and 2,619 flops, do not fit release 2.0, and software tells
the two dies apart by VERSION (0x0A52 and 0x0B00). The patterns of releases
2.0 to 2.4 do not fit release 2.5, whose chains hold other flops, and
VERSION reads 0x0B00 on every release from 2.0 on, so the tester program
must be the one made for the die's release, which VERSION does not tell.


Production test program
=======================

The production test goes to the tester as one STIL file (IEEE 1450-1999),
``build/patterns/aucuba.stil``, made by ``make stil`` from the pattern set,
the functional block and the final netlist. It holds the chip's 56 signal
pads, two waveform tables, the four scan chains, the procedures
``load_unload`` and ``capture_1`` to ``capture_3``, and two patterns that
run in this order:

#. Test setup, two cycles with both clocks stopped, test_mode and scan_en
   high and both reset pads high.
#. Chain test. A fixed sequence is loaded and unloaded through all four
   chains, and the unload overlaps the load of the first scan pattern.
#. Scan patterns. Each is a load, its capture and an unload that overlaps
   the next load.
#. Transition patterns (release 2.3). Each is a load, ``leave_test_mode``
   (a dead cycle in which scan_en falls and the pattern's inputs are
   applied, and one in which test_mode falls, both clock pads low), one of
   ``burst_core``, ``burst_sys`` and ``burst_aligned`` in the waveform
   table ``burst``, ``enter_test_mode`` (a dead cycle in which test_mode
   rises) and an unload that overlaps the next load. No output is strobed
   in a burst. A final unload shifts zeros in behind the last one.
#. Hand-over. Both reset pads go low with the clocks stopped, then scan_en
   goes low, each in a cycle of its own.
#. Functional block, in its own waveform table. It asserts the resets in
   test mode, pulses core_clk twice so that both synchronizers hold the
   reset, lowers test_mode with both clocks stopped, and then runs the chip
   at 3:1 with aligned rising edges: reset release, a token grant, the BIST
   start packet, the March run while busy is high, and the read-back of
   BIST_STATUS and of the unused address 0x0FF in the chip's turn.

Every comment line in the file (``Ann``) names the step, and for a scan
pattern its index and the route that made it.

Timing
------

A core_clk pulse rises at the start of its cycle and the inputs follow
5 ns later, so a value driven in one cycle is taken by the edge that opens
the next one. Outputs are strobed before the next edge. These are the
10 ns input and output budgets of the capture constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - table
     - period
     - core_clk pulse
     - sys_clk
     - inputs change
     - outputs strobed
   * - scan
     - 50 ns
     - 0 to 25 ns
     - held (a data pin)
     - 5 ns
     - 45 ns
   * - functional
     - 25 ns
     - 0 to 12.5 ns
     - rises at 0 ns every third cycle, falls at 12.5 ns of the next
     - 6.25 ns
     - 18.75 ns

The burst table has a period of 8.333 ns. core_clk pulses from 0 to
4.167 ns in each cycle that has an edge, and sys_clk rises at 0 ns in its
cycles and falls 12.5 ns later, 4.167 ns into the next cycle, which a burst
that ends on a sys_clk edge adds for that fall. The sys burst is two sys_clk
pulses three cycles apart with core_clk low, the core burst two core_clk
pulses with sys_clk low, and the aligned burst four core_clk pulses with
sys_clk rising on the first and the fourth. The tester's requirements on
the two clock channels in a burst are in *Aucuba-SPP constraints*, At-speed
bursts.

The functional block's period is 25 ns against the 8.333 ns the design is
timed at, and its notes in ``functional_block.json`` give the reasons for
its edges. The two tester channels of core_clk and sys_clk must keep their
rising edges within 0.3 ns of each other, because the crossings between the
clocks are timed with that much skew.

scan_en, test_mode and the reset pads change only in dead cycles, which
have no clock pulse. There is one on each side of every capture. The load
begins with a dead cycle in which scan_en rises, the inputs return to their
shift values (resets high, every other non-scan input low, sys_clk low), the
first bit of each chain is driven and the scan cell nearest each scan output
is strobed. 2,623 shift cycles follow, and the last shift edge closes the
load, 2,624 pulses in all. The capture begins with a dead cycle in which
scan_en falls, the pattern's inputs are applied and every output is
strobed. Each capture pulse then has a cycle of its own, and the outputs
are strobed again before each further pulse.

Chains 0 and 2 hold 2,623 flops against 2,624. Their load data carries a
pad bit ahead of the data, so that it is shifted first and falls off the
far end, as IEEE 1450 pads a short chain. Their unload data ends with an
unstrobed bit. The data of every chain is written out to 2,624
characters, so that no tester has to pad.

Test time and tester memory
---------------------------

A scan pattern with n capture pulses takes 2,626 + n cycles at 50 ns:
its capture (1 + n) and its unload, which carries the next pattern's load
(2,625). The chain test's load and unload take 5,250, and the unload carries
the first pattern's load.

.. list-table::
   :header-rows: 1
   :widths: 40 30 20

   * - part
     - cycles
     - time
   * - test setup
     - 2
     - 0.1 us
   * - chain test
     - 5,250
     - 262.5 us
   * - scan patterns (P patterns, C pulses in all)
     - 2,626 P + C
     - 131.3 us per pattern
   * - hand-over
     - 2
     - 0.1 us
   * - functional block
     - 5,608
     - 140.2 us

With the chip's stuck-at set of release 2.5 (1,927 patterns) the scan
patterns take 5,062,940 cycles, 253.1 ms. ``make stil`` writes the figures
of the current program into ``test_time.txt`` beside the STIL file.

A transition pattern takes its load, two dead cycles to leave test mode,
its burst (2, 5 and 5 cycles of 8.333 ns for core, sys and aligned) and one
dead cycle to enter it again. With the transition sets of release 2.5 the
program grows to:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - part
     - chip
     - derivative
   * - scan patterns
     - 1,927, 5,062,940 cycles, 253.1 ms
     - 1,854, 4,874,811 cycles, 243.7 ms
   * - transition patterns
     - 6,962 (6,058 core, 331 sys, 573 aligned), 18,312,772 cycles,
       914.9 ms
     - 6,349 (5,428 core, 336 sys, 585 aligned), 16,713,331 cycles,
       835.0 ms
   * - whole program
     - 23,386,574 cycles, 1,168.5 ms
     - 21,604,126 cycles, 1,079.3 ms
   * - scan data per scan pin
     - 2,847.9 KiB
     - 2,630.2 KiB

Without the transition set, ``make stil STIL_TRANSITIONS=`` writes the
program of the stuck-at patterns and the functional block alone.

A tester that stores one vector per cycle needs that many vectors per pin,
23.39 million for the chip's whole program. The functional block's loops
save about 5,400 where the tester stores a loop body once. Each scan pin
carries one bit per shift cycle, 2,624 per load on the chip, so (P + 2) x
2,624 bits for the chain test, P patterns and the final unload.

Functional block
----------------

BIST cannot start in test mode. Both clock trees then run from the
core_clk pad, so the phase finder never sees sys_clk move against core_clk
and no packet is accepted. The tester program therefore ends with a
functional block that leaves test mode, resets the chip through its
synchronizers, starts the BIST with a packet, waits out the March run and
reads the result back over the readout bus in the chip's own turn.
``make functional-block`` writes it to
``build/functional/functional_block.json``, from which the STIL file takes
it.

The block runs at 25 ns per core_clk period, so sys_clk runs at 75 ns. The
design is timed at 8.333 ns and 25 ns, and a slower clock only adds setup
margin. *Aucuba-SPP interface* sets no lowest clock rate. Its limits that
do apply are met at this period: 10 sys_clk cycles of reset with both
clocks running (8 is the minimum), cmd_in and tok_in changing 6.25 ns after
the sys_clk edge (inside the 0 to 10 ns and 13 ns windows), and outputs
strobed at least 18.75 ns after the edge (they are valid after 12 ns).
Hold does not relax at a slow clock, and the crossings between the trees
assume rising edges aligned to 0.3 ns, so the tester's core_clk and sys_clk
channels must be deskewed to that figure.

Each vector is one core_clk period with these edges:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - time
     - event
   * - 0 ns
     - core_clk rises in a pulsed vector. sys_clk rises with it in the
       first vector of each sys_clk cycle.
   * - 6.25 ns
     - inputs change
   * - 12.5 ns
     - core_clk falls. sys_clk falls in the second vector of its cycle.
   * - 18.75 ns
     - all twelve outputs strobed

sys_clk inputs change only in the vector that begins with a sys_clk edge.
Every output is strobed in every vector, so each sys_clk output is
strobed three times per cycle, at 18.75, 43.75 and 68.75 ns after its edge.
The ten readout pads (out_data[7:0], out_valid, out_sof) are strobed at
high impedance whenever the chip is not in its turn. This is what catches
a stuck-at-1 on their output enable, which test mode hides.

Steps of the functional block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block starts where the last unload of the scan patterns ends: test_mode
and scan_en high, reset pads high, clocks stopped. That unload must shift
in zeros, so that bist_en and its neighbours on the chain are 0. The reset
pads fall in the first vector, and with bist_en at 1 the reset would drop
BIST_EN next to the last shift's macro access.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - step
     - vectors
     - sys_clk cycles
     - what happens
   * - resets asserted
     - 2
     -
     - clocks stopped, test_mode high. scan_en and both reset pads fall,
       chip_id is set to 0xA. The pads reset the flops through the bypass
       muxes.
   * - synchronizers loaded
     - 3
     -
     - two core_clk pulses, which clock both trees in test mode, load the
       asserted reset into both stages of each synchronizer, then a vector
       without a pulse
   * - test mode falls
     - 2
     -
     - clocks stopped. test_mode falls in the first vector, and rst_n
       passes from the pads to the synchronizers with both at 0. Both clock
       pads are low, so the sys_clk root mux cannot pass a runt pulse.
   * - reset
     - 30
     - 10
     - both clocks run at 3:1 with both reset pads low
   * - release
     - 24
     - 8
     - both reset pads rise 6.25 ns into the first cycle, away from every
       clock edge. busy falls 6 cycles later.
   * - empty grant
     - 9
     - 3
     - a tok_in pulse while nothing waits. tok_out pulses in the next
       cycle and the pads stay at high impedance.
   * - BIST start
     - 120
     - 40
     - BIST start packet to chip 0xA (39 bits, then one idle bit)
   * - BIST run
     - 5,136
     - 1,712
     - busy is high for 1,710 cycles (5,130 core cycles) from the cycle
       that begins at edge P + 1, where P is the edge that samples the
       packet's parity bit, then low
   * - reads
     - 243
     - 81
     - read packets for BIST_STATUS (0x003) and the unused address 0x0FF
   * - read-back
     - 39
     - 13
     - a tok_in pulse, the two read-back records in the next 8 cycles,
       tok_out in the cycle after the last byte, 3 idle cycles
   * - total
     - 5,608
     - 1,867
     - 140.2 us at 25 ns, of which 7 vectors are in test mode

The BIST controller is busy for 5,127 core cycles: the 5,120 accesses of
March C- (10 operations on 512 addresses), one cycle waiting for an idle
chip, and three on each side of the run (two with the functional ports
held off and one with BIST_EN high and no access). busy at the pad rises
one core cycle after the controller starts, from the packet itself, and
falls four core cycles after it stops, because core_hold samples the
controller only at the ends of phases 0 and 1 and busy is a sys_clk
register. That makes 5,130 core cycles. The program has no conditional
wait, so the wait is this fixed count, and the reads start 2 cycles after
busy falls.

A passing die returns these bytes. Reading 0x0FF as well puts a 1 and a 0
on every out_data lane while the chip drives, which the BIST_STATUS record
alone does not (its bytes hold no 1 on bits 2 to 5 and 7).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - record
     - word
     - bytes, out_sof with the first
   * - BIST_STATUS
     - 0x40030100
     - 40 03 01 00 (done, no fail flag)
   * - address 0x0FF
     - 0x40FF0000
     - 40 FF 00 00

Every strobe has an exact value, with two exceptions. In the five
test-mode vectors test_mode puts the last flop of each chain on
out_data[3:0], and the last flops of chains 0, 2 and 3 have no reset, so
they hold what the unload left. The reset pads and test_mode reach the
outputs through paths that no mode times, so the first vector leaves every
output unstrobed, and the vector in which test_mode falls leaves the ten
readout pads unstrobed. The next vector strobes them 37.5 ns after the
change. No expected value depends on state left by the scan patterns.

Views
=====

The chip is handed over as a set of views of the final layout. ``make
views`` builds them into ``build/views`` from the final database and from
the sign-off run of the same layout, and then reads each one back with the
open tool that would use it. A view whose reading fails, or that comes from
a sign-off run of another layout, fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - view
     - files
     - use
   * - layout with seal ring and fill
     - aucuba_chip.gds
     - mask data, and the reference for DRC and LVS
   * - abstract
     - aucuba_chip.lef
     - outline and pin shapes, for a package or module layout that
       places the die
   * - timing model at each corner
     - aucuba_chip_slow_1p08V_125C.lib, aucuba_chip_typ_1p20V_25C.lib,
       aucuba_chip_fast_1p32V_m40C.lib
     - timing at the pins in operation, for the module's and the FPGA's
       timing budgets
   * - gate netlist with the scan chains
     - aucuba_chip.v
     - gate-level simulation, equivalence checks and test patterns
   * - scan chains
     - scan_chains.csv, scan_chains_summary.csv, scan_spares.csv
     - each chain's scan-in and scan-out pad, its length and the order of
       its flops, for the tester's patterns, and the unused spare flops,
       which are on no chain
   * - parasitics at each corner
     - slow_1p08V_125C.spef, typ_1p20V_25C.spef, fast_1p32V_m40C.spef
     - timing and power of the netlist with its extracted wires
   * - constraints of each mode
     - func.sdc, shift.sdc, capture.sdc
     - operation, and scan shift and capture at 20 MHz from the core_clk
       pad
   * - tester program and fault report
     - test/aucuba.stil, test/test_time.txt, test/coverage.txt,
       test/coverage.tsv, test/coverage.log
     - the production test in STIL (IEEE 1450), its length, and the class
       of every fault with both coverage figures
   * - pinout
     - pinout.csv, and the document *Aucuba-SPP pinout*
     - bonding diagram and board layout
   * - IR maps and their workload
     - ir/VDD.voltage.csv, ir/VSS.voltage.csv, ir/VDD.png, ir/VSS.png,
       ir/virus_activity.tcl
     - static drop of each rail under the power-virus workload, for the
       supply and decoupling design

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). Each corner's timing model is written in a session of its
own, because with several corners loaded the fast model takes the slow
corner's clock-to-output and would hide hold misses at the next level. The
reading check therefore also requires the clock-to-output of out_data[0] to
fall from the slow model to the fast one.

The timing models cover operation only. Scan shift is timed on the netlist
with shift.sdc and the SPEF, not through a model.

The deep-buffer derivative Aucuba-SPP-D
=======================================

Aucuba-SPP-D fits the same board as the chip. Its pads, their order and
sides, the supplies, clocks, resets, command packets, registers and
records are the chip's, and every timing budget at the pins is met as on
the chip (*Aucuba-SPP design plan*, Deep-buffer derivative). What differs
for the module and the FPGA:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - item
     - Aucuba-SPP
     - Aucuba-SPP-D
   * - VERSION (register 0x000)
     - 0x0B00
     - 0x0B80
   * - event ring of each pipeline
     - 1,024 words
     - 2,048 words
   * - back-to-back parts of 128 words held
     - 8, the ninth refused by busy, or accepted and overflowed at
       LATENCY 255
     - 16, busy refuses the next trigger
   * - die
     - 2,396 um square
     - 2,536 um square, pads at a pitch of 100 um
   * - BIST run (busy high after the start packet)
     - about 5,130 core_clk cycles
     - about 10,250 core_clk cycles
   * - functional block of the tester program
     - 5,608 vectors
     - 10,726 vectors
   * - tester program, stuck-at patterns (release 2.5)
     - 1,927 patterns, 253.1 ms
     - 1,854 patterns, 243.7 ms
   * - tester program with the transition patterns (release 2.5)
     - 23,386,574 cycles, 1,168.5 ms, 6,962 more patterns
     - 21,604,126 cycles, 1,079.3 ms, 6,349 more patterns
   * - scan data per scan pin (release 2.5)
     - 2,847.9 KiB (loads of 2,624 shifts)
     - 2,630.2 KiB (loads of 2,626 shifts)
   * - hand-off views
     - aucuba_chip.*
     - aucuba_deep_chip.*

With alternating hits the derivative never flags an overflowed part: a
part starts with at most 15 parts of 128 words stored, 1,920 of the 2,048
words, so busy rises because the trigger FIFO is full before the ring runs
short. Software tells the two dies apart by VERSION. The tables must be
loaded again after a BIST run on both chips.

The derivative's views are built by ``make deep-views`` into
``build/deep/views`` under the cell name aucuba_deep_chip. The GDS top
cell, every structure of the layout that is not a kit cell (seal ring,
fill and vias carry the prefix aucuba_deep_chip\_), the LEF macro, the
Liberty cell and library and the netlist module all carry that name, so
that the two dies can share one shuttle or one library. ``make gds-names``
checks that the two GDS files share no structure name but the kit's cells.
The tester program is ``test/aucuba_deep.stil``.
