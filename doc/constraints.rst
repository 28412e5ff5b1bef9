Constraints
===========

The chip is timed in three modes, each with an SDC file of its own:
``constraints/func.sdc`` for operation, ``constraints/shift.sdc`` for scan
shift and ``constraints/capture.sdc`` for the capture cycles of the
production test patterns. Synthesis, floorplan, placement and the clock
tree read the func file, and sign-off reads all three on the flat layout
with propagated clocks. Each file
is laid out by clock and then by interface, and uses only OpenSTA commands.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 18 18 22

   * - mode
     - clock
     - source
     - period (ns)
     - setup / hold uncertainty (ns)
     - case analysis
   * - func
     - core_clk
     - core_clk port
     - 8.333
     - 0.25 / 0.05
     - test_mode = 0, scan_en = 0
   * - func
     - sys_clk
     - sys_clk port
     - 24.999
     - 0.75 / 0.05
     - test_mode = 0, scan_en = 0
   * - shift
     - scan_clk
     - core_clk port
     - 50.0
     - 0.25 / 0.05
     - test_mode = 1, scan_en = 1
   * - capture
     - test_clk
     - core_clk port
     - 50.0
     - 0.25 / 0.05
     - test_mode = 1, scan_en = 0

Both clocks are created on their ports, so the pad cell and the root mux
count in the insertion. sys_clk is declared as exactly three core periods,
24.999 ns rather than 25 ns. With 25 ns the timer puts a core edge 1 ps ahead
of every third sys edge, and a core to sys path is then checked against 1 ps
instead of a core period. The 1 ps is far inside the board's 0.3 ns
alignment, so nothing real is lost.

Between core_clk and sys_clk the board's 0.3 ns alignment is added to the
capturing clock's setup figure, which gives 0.55 ns from sys_clk to core_clk
and 1.05 ns from core_clk to sys_clk. Hold between them is 0.35 ns in both
directions. No exception is placed between the clocks, so every crossing is
a register to register path of one core period. In shift the muxes at both
tree roots take the core_clk pad, and the one 50 ns clock reaches every
register.

Both modes derate cells and nets by 5%, early and late. Once the clock tree
is built (``::clock_tree_built`` set to 1 before the file is read) the
clocks are propagated.

Port budgets
------------

Port delays are given against the clock at the pad, as the bus partners
count them, so they need no correction for the tree.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - func (min / max, ns)
     - shift and capture (min / max, ns)
   * - adc0_data .. adc3_data
     - sys_clk
     - 2.0 / 12.0 in
     - 0 / 10.0 in
   * - cmd_in
     - sys_clk
     - 0 / 10.0 in
     - 0 / 10.0 in
   * - tok_in
     - sys_clk
     - 0 / 13.0 in
     - 0 / 10.0 in
   * - core_rst_n, sys_rst_n, chip_id
     - none in func
     - bounded, see below
     - 0 / 10.0 in
   * - out_data, out_valid, out_sof, tok_out, busy
     - sys_clk
     - 0 / 13.0 out, 10 pF
     - 0 / 10.0 out, 10 pF

In shift every delay is taken against scan_clk, and in capture against
test_clk, with the same budgets. The board edges are given as
an input transition of 1.0 ns on every input and 0.5 ns on the clock pads,
since the specification names no driving cell.

The 10 pF board load is far above the output pads' own Liberty limits, which
are 0.7 pF for sg13g2_IOPadTriOut30mA (readout bus) and 2.6 pF for
sg13g2_IOPadOut30mA (tok_out, busy), with a 1.2 ns slew limit on both. The
sign-off configuration lists these pad pins as macro pins, so that their
load is held to the range of their delay tables instead. The tables of
sg13g2_IOPadOut30mA reach 30 pF. Those of the tri-state pad end at 10 pF, and
the pad's own 0.33 to 0.35 pF of pin capacitance puts the total load about
3.5% past that, so the timer extrapolates there. At the slow corner the
readout pads then take about 4.2 ns with a 4 ns edge.

Hold at the pads
----------------

An input register sees the pad clock edge about 3 ns late, after the tree,
while new data may reach its pad 2 ns after that edge on the ADC lanes and
at once on cmd_in and tok_in. The input paths therefore need delay for hold:
about 1.7 ns on each ADC bit and 3.7 ns on cmd_in and tok_in, sized against
the 3.5 ns insertion cap in *I/O timing*. It is paid from setup slack,
which is 12.9 ns or more on these pins before the delay is added. In shift
the scan inputs on adc{k}_data[0] have a 0 ns hold against the 50 ns clock,
so they need about 3.7 ns as well. The reset pads in shift and capture
reach the D logic of every reset register through the bypass mux, and their
hold checks may need some delay too. The constraints keep every pad's hold check and leave
the delay to hold repair in the flow. Hold across the crossing is covered by
the 0.35 ns of uncertainty and by matching the two trees (*Clock trees*).

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - mode
     - exception
     - reason
   * - func
     - case analysis test_mode = 0, scan_en = 0
     - operation: the clock roots take their own pads, the synchronizers are
       in the reset path, and scan flops and clock gates work as in use
   * - func
     - set_max_delay 5 ns -ignore_clock_latency and a false hold path from
       core_rst_n and sys_rst_n to the first stage of their synchronizers
     - The resets are asynchronous and reach nothing else. The bound keeps
       the pad to first stage wire short, so an assertion is seen at the
       next edge of the faster clock.
   * - func
     - set_max_delay 20 ns -ignore_clock_latency and a false hold path from
       chip_id
     - The strap is fixed on the board and read only after a reset of at
       least 8 sys_clk cycles, so it has no clock. The bound stays under one
       sys_clk period.
   * - shift
     - case analysis test_mode = 1, scan_en = 1
     - both trees on the core_clk pad, resets straight from their pads,
       readout pads driven, scan flops on their scan inputs and clock gates
       open
   * - capture
     - case analysis test_mode = 1, scan_en = 0
     - both trees on the core_clk pad, resets straight from their pads,
       readout pads driven, scan flops on D and clock gates following their
       enables

There is no false path, multicycle path or clock group between the clocks,
and none inside either clock. In shift and capture the reset pads are timed
against the test clock like any other input, because the tester drives them
directly. Every register takes its reset at D, so these are setup and hold
checks like those of the other inputs.

Capture and shift
-----------------

The kit's scan flop and clock gate give their D and GATE setup and hold
arcs no scan-enable condition, so shift already times the functional paths
and capture times the scan paths too. The two modes differ only in the
scan-enable conditions of some clock-to-output arcs, and on release 2.0's
layout their 200 worst endpoints per check agree within 0.2 ps
(``make mode-compare``). What neither mode times is scan_en itself, which
both hold by case analysis. The tester changes scan_en, test_mode and the
reset pads only in a cycle without a clock pulse (*Aucuba-SPP integration
notes*, Production test program), so scan_en has one test clock period from
its pad to every SCE pin. ``make scan-enable-timing`` times it as a tester
input with the 10 ns budget: 37.9 ns of setup slack at the slow corner on
release 2.0's layout, worst at a clock gate of the FIR datapath.

At-speed bursts
---------------

The transition patterns of release 2.3 load and unload in test mode and
capture in a short burst of functional pulses. No mode is added for the
burst, because during it the chip is in exactly the configuration that
func describes. After the load, with both clock pads low, scan_en falls in
one dead cycle and test_mode in the next. Through the burst both stay at 0,
as func's case analysis holds them, so each tree runs from its own pad, the
synchronizers drive the resets and every scan flop and clock gate works as
in operation.

The root muxes switch while both of their inputs are low, so the switch
itself makes no clock edge. ``make mode-switch`` shows this on the routed
netlist in two ways. A three-valued analysis on the kit's Liberty functions
holds both clock pads at 0 and leaves scan_en, test_mode, every other input
and every flop, latch and macro output unknown, and every clock pin must
come out 0. A four-state simulation then switches scan_en and test_mode in
that order and back, each through X, with a monitor on every net that
reaches a clock pin. Between the test_mode fall and its rise it pulses each
clock pad alone, with the monitor off, and each pulse must reach its own
tree and nothing of the other. ``make mode-switch-refuse`` runs both checks
with sys_clk high through the switch, and on a copy of the netlist with the
core_clk root mux's functional input on a tie-high cell. Each must fail,
the simulation at the test_mode fall, and both on the same clock pins. A
third copy puts the sys_clk root mux's functional input on the core_clk
pad. Its switch is clean, but the sys_clk pulse must find no net.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - netlist
     - clock pins at 0
     - nets monitored
     - nets pulsed, core_clk / sys_clk
     - bad inputs refused (clock pins)
   * - chip, release 2.3 run
     - 10,642
     - 1,453
     - 1,340 / 81
     - sys_clk high 462, tied mux 10,148
   * - derivative, release 2.3 run
     - 10,648
     - 1,493
     - 1,375 / 86
     - sys_clk high 462, tied mux 10,154

Of the chip's clock pins, 10,610 hang on the trees and 32 belong to spare
cells whose clocks are tied low (10,616 and 32 on the derivative). The 32
tie nets are the ones that neither pulse reaches.

Each burst's edges are clock relations that func already times at both
corners, with its uncertainties, the 5% derate and the 0.3 ns alignment of
the clock pads:

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - burst
     - edges
     - paths and their check in func
   * - core
     - two core_clk pulses 8.333 ns apart, sys_clk low
     - core_clk to core_clk in one period, setup uncertainty 0.25 ns
   * - sys
     - two sys_clk pulses 25 ns apart, core_clk low
     - sys_clk to sys_clk in 24.999 ns, setup uncertainty 0.75 ns
   * - aligned
     - four core_clk pulses 8.333 ns apart, sys_clk rising with the first
       and the fourth
     - as the core burst, and the crossings in one core period: sys_clk
       to core_clk at the next core edge (0.55 ns), core_clk to sys_clk
       from the third core edge to the second sys edge (1.05 ns)

Hold is 50 ps within each clock and 0.35 ns between them, as in operation.
The sys pulses of a burst are three core periods apart, which func declares
as 24.999 ns. A reset release that a burst launches from a synchronizer's
second stage is also a path of operation. The only exceptions in func are
on input ports. These are the 5 ns bound with a false hold path from
core_rst_n and sys_rst_n to the first stage of their synchronizers, and the
20 ns bound with a false hold path from chip_id. The reset pads stay high
and chip_id keeps its pattern value through a burst, so neither exception
covers a path that a burst launches. The other inputs hold still as well,
and no output is strobed, so the port budgets are timed but never used in a
burst.

The tester's two clock channels must therefore give the board's clocks:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requirement
     - value
   * - alignment of the rising edges of core_clk and sys_clk
     - within 0.3 ns, as on the board
   * - core_clk pulses
     - 4.167 ns high in 8.333 ns
   * - sys_clk pulses
     - 12.5 ns high in 25 ns, rising with every third core_clk edge
   * - each phase at each clock pad
     - at least 1.5 ns
   * - dead cycles
     - at least 50 ns, both clock pads low, around every change of
       scan_en, test_mode or a reset pad

The pulse limits come from the kit's minimum pulse widths at the slow
corner. The kit's input pad passes a falling edge about 0.8 ns later than a
rising one there (1.00 against 0.21 ns on the chip's core_clk, 0.87 against
0.11 ns on its sys_clk), and the buffers, muxes and gates of the trees add
little to that. A low pulse therefore reaches the pins narrower and a high
pulse wider. To find by how much, one phase of each clock in func was cut
to 0.3 ns, and the pad then needs that phase at 0.3 ns less the worst slack
of ``report_check_types -min_pulse_width`` on the routed layout at the slow
corner:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - slow corner, with derate
     - chip
     - derivative
   * - core_clk low phase needed at the pad
     - 1.13 ns
     - 1.15 ns
   * - sys_clk low phase needed at the pad
     - 0.97 ns
     - 0.95 ns
   * - slack of a 0.3 ns high phase, worst pin
     - 0.62 ns
     - 0.62 ns
   * - slack of the nominal waveform, worst pin
     - 3.04 ns
     - 3.01 ns

The flops need 0.23 to 0.29 ns low and 0.14 to 0.21 ns high, the lockup
latches 0.18 to 0.21 ns low and the macros 0.40 ns high. Even a 0.3 ns high
phase passes, so the low phase sets the limit. The timer checks no pulse
width at the clock gates. Their Liberty asks 0.45 ns high and 0.29 ns low
at the trees' worst slew of 0.11 ns, and they see the pad's 0.8 ns like the
flops, so their low phase needs about 1.2 ns at the pad. We ask the tester
for 1.5 ns in each phase to leave room for that estimate. The figures are
from each chip's sign-off run of release 2.3, on its layout and slow
parasitics.

The dead cycles are those of release 2.1. Neither test mode times scan_en
or a reset release against a pulse (R54), and the mode switch is shown to
make no edge only with both clock pads low.
