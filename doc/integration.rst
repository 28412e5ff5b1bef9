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
minimum length of each reset and the cycles after release are specified in
*Aucuba-SPP interface*, Resets. At power-up we suggest this order:

#. Hold both resets low with both clocks running for at least the minimum
   length.
#. Release them, in either order, and wait for busy to fall.
#. Load the configuration registers and fill or write the pedestal and
   threshold tables, which are undefined after power-up.
#. Send an event number reset symbol, so that all chips on the line count
   from the same trigger, and issue the token.

A reset of one chip alone is allowed. A sys_rst_n alone restarts the chip's
event number at 0 and drops the token, and a record on the bus stops without
a truncation word. The FPGA then sends an event number reset to all chips on
the line and reissues the token as described below. A core_rst_n alone
returns the configuration registers to their reset values, and they must be
loaded again, and the tables too if a fill or BIST was running. A record on
the bus then ends with the truncation word 0xFFFFFFFF and the token is
passed on. The FPGA's decoder must accept both kinds of cut record. A record
cut by a sys_rst_n has fewer words than its header counts and is followed by
an undriven bus.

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
strap only after a reset, and a change takes effect at the next one.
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
that receives it sends its waiting read-back records and at most one event
record, then pulses tok_out for one cycle. A chip with nothing to send
passes the pulse on one cycle after it arrives. When the pulse comes back,
the FPGA may issue the next one at once. A lone chip can have tok_in tied
high, and it then sends record after record with no idle cycle.

Only one token may circulate. A chip that is not in a turn takes any pulse
it sees, so a second token would let two chips drive the bus at once. A
token lost to a sys_rst_n is reissued only after the turns of all chips on
the bus have had time to pass, that is N x 1,049 sys_clk cycles for N chips
(*Aucuba-SPP interface*, Readout bus).

Between two turns the bus is undriven for at least one cycle, the cycle in
which tok_out is high. out_valid and out_sof therefore need weak pull-downs
on the board so that they read low while no chip drives them.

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

The chains of release 2.0 hold 2,621, 2,623, 2,623 and 2,623 flops
(10,490). The base layers hold 32 spare flops besides the chains, listed
in scan_spares.csv. They are held in reset with their clock tied low and
never change. Test patterns made for release 1.3, whose chains held 2,617,
2,619, 2,619 and 2,619 flops, do not fit release 2.0, and software tells
the two dies apart by VERSION (0x0A52 and 0x0B00).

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
     - func.sdc, shift.sdc
     - operation, and scan shift at 20 MHz from the core_clk pad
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
