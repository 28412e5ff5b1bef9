Readout pad load
================

The readout bus (out_data[7:0], out_valid and out_sof) leaves the chip
through ten sg13g2_IOPadTriOut30mA pads, the only tri-state outputs of the
ring. tok_out and busy use the push-pull sg13g2_IOPadOut30mA. The
constraints load every output with the specification's 10 pF, and the
timer adds the pad pin's own capacitance, so each readout pad drives 10.32
to 10.35 pF. The sign-off command holds these pad pins to the range of
their delay tables, and its electrical check fails on all ten in both modes
at every corner (run signoff_second)::

  fail capacitance/func/slow_1p08V_125C: 10 pins over; worst
       g_out_pad[0].u_pad/pad 1.035e+04 fF (at most 1e+04)
  fail capacitance/func/fast_1p32V_m40C: 10 pins over; worst
       g_out_pad[0].u_pad/pad 1.032e+04 fF (at most 1.008e+04)

The tables end at 10 pF at every corner. The limit of 10.08 pF at the
fast corner is the pad pin's own max_capacitance there (10.076 pF), which
is larger than the table end.

The kit's output pads
---------------------

The table below was made by ``python3 scripts/pad_tables.py`` from the
kit's I/O Liberty at the slow, typical and fast corners. "own" is the
capacitance of the pad pin, "table end" the largest load index of the delay
tables of every arc into the pad pin (from c2p and from c2p_en), and
max_capacitance the pin's Liberty limit.

=========================  ===  ==========================  ==================  ====================  ========
pad                        OE   own (pF)                    table end (pF)      max_capacitance       in range
                                slow / typ / fast           slow / typ / fast   slow / typ / fast
=========================  ===  ==========================  ==================  ====================  ========
sg13g2_IOPadTriOut4mA      yes  0.166 / 0.163 / 0.160       10 / 10 / 10        0.66 / 1.11 / 1.69    no
sg13g2_IOPadTriOut16mA     yes  0.249 / 0.241 / 0.235       10 / 10 / 10        2.22 / 4.21 / 6.50    no
sg13g2_IOPadTriOut30mA     yes  0.345 / 0.332 / 0.321       10 / 10 / 10        0.70 / 4.86 / 10.08   no
sg13g2_IOPadInOut4mA       yes  0.190 / 0.189 / 0.187       10 / 10 / 10        0.60 / 1.08 / 1.65    no
sg13g2_IOPadInOut16mA      yes  0.272 / 0.265 / 0.260       10 / 10 / 10        2.19 / 4.20 / 6.47    no
sg13g2_IOPadInOut30mA      yes  0.366 / 0.354 / 0.345       10 / 10 / 10        0.67 / 4.83 / 10.00   no
sg13g2_IOPadOut30mA        no   0.000 / 0.000 / 0.000 (1)   30 / 30 / 30        2.63 / 4.53 / 9.69    yes
=========================  ===  ==========================  ==================  ====================  ========

"in range" means that 10 pF plus the pin's own capacitance lies within every
delay table of the pin at all three corners, and OE that the pad has an
output enable. (1) The Liberty gives the push-pull pad pin no capacitance,
so the library's default of 0 stands.

Every tri-state and bidirectional pad of the kit ends its tables at 10 pF,
and each adds at least 0.16 pF of its own, so none of them carries the
board load within its tables. A weaker pad only trades a smaller pin for a
slower edge. The 4 mA pad, with the smallest pin, would still sit 0.17 pF
past its tables and take 8.9 ns with a 14 ns edge at the slow corner.

The push-pull sg13g2_IOPadOut30mA reaches 30 pF but has no output enable.
Its pad pin has no three-state function and the cell has no c2p_en pin, so
it drives the line in every cycle. On the shared bus, every chip that does
not hold the token would then drive against the one that does, and
out_valid and out_sof could never float between turns, when the board's
pull-downs must hold them low (*Aucuba-SPP integration notes*, Readout bus
and token). It stays on tok_out and busy, which each chip owns alone.

Clock-to-out
------------

We timed the readout paths again in a session of our own at the slow
corner, on the sign-off command's database of the signoff_second layout
with its slow SPEF and the committed functional constraints
(``report_checks`` to the readout ports, ``report_dcalc`` on the pad
arcs). The constraints' load gives the same slacks as the sign-off run. A
second pass trimmed the load to 9.655 pF, so that the pad pin sees the
10 pF table end.
Times are from the sys_clk pad pin to the readout pin, with the 5% late
derate of the constraints.

======================  ==========  ==================  =================
load on the pad pin     c2p to pad  worst clock-to-out  slack (13 ns out)
======================  ==========  ==================  =================
10.34 pF (constraints)  4.553 ns    8.145 ns            +3.104 ns
10.00 pF (table end)    4.513 ns    8.105 ns            +3.144 ns
======================  ==========  ==================  =================

The ten readout pins lie between 8.04 and 8.15 ns with the constraints'
load, and the worst is out_data[3]::

  2.677 ns  sys_clk pad pin to u_core.u_evt.u_serializer.out_data[3]$_DFF_PN0_/CLK
  0.436 ns  flop, CLK to Q
  0.479 ns  scan output mux g_scan_out[3] and the wires to the pad
  4.553 ns  g_out_pad[3].u_pad, c2p to pad into 10.34 pF (slew 2.51 ns)
  8.145 ns  at out_data[3]

The other chips on the bus assume at most 12 ns (*Aucuba-SPP design plan*,
I/O timing), so the readout bus keeps 3.85 ns. At the typical and fast
corners the sign-off's output slacks (+6.20 and +7.74 ns) put the worst
clock-to-out at 5.05 and 3.51 ns.

The timer's delay calculation on that pad arc reads the input slew at c2p
(0.4288 ns) and a load of 10.3432 pF for the rising edge, and extrapolates
from the 7 and 10 pF columns to 4.3363 ns. ``python3 scripts/pad_tables.py
--arc sg13g2_IOPadTriOut30mA --corner slow --slew 0.4288`` repeats that
lookup from the Liberty, without derate:

====  ==========  ==========  =========
edge  load (pF)   delay (ns)  slew (ns)
====  ==========  ==========  =========
rise  10.0000     4.2985      2.4442
rise  10.3432     4.3363      2.5043
fall  10.0000     4.1589      2.4930
fall  10.3466     4.1905      2.5407
====  ==========  ==========  =========

The lookup runs 0.35 pF past the end, which is 11% of the last table step,
and the extrapolated part is 38 ps of the rising delay (40 ps with derate)
and 32 ps of the falling one. In the two table rows around this slew
(0.33 and 0.64 ns) the rising delay grows by 0.126 to 0.127 ns per pF
between 4 and 7 pF and by 0.110 ns per pF between 7 and 10 pF, so a
straight line through the last two points should not understate it while
that trend holds.

What stays open
---------------

No pad of the kit carries the board load within its tables, so the row
``aucuba:electrical:capacitance/*`` stays in ``signoff/pending``. The
constraints and the design are unchanged. The readout bus meets its 13 ns
output budget and the 12 ns clock-to-out with 3.1 ns and 3.85 ns to spare,
of which the extrapolation takes about 40 ps.

Not checked: the pad's own behaviour past 10 pF, which only a
transistor-level simulation of the pad could show, and the layout that is
being rebuilt after the change to the common-mode engine, which was not
timed here.

A transistor-level characterization of the pad past 10 pF was the third
attempt, in release 1.1. It could not be run, and the record *Readout pad
views* gives the cause.
