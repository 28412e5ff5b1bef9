Power virus: power by unit and static IR
========================================

Power is computed by the sign-off command from the activity of bench run
test=virus at the typical corner, and the IR drop of each rail from the
four core supply pads of that rail. The scripts below read only a sign-off
run's folder (``make power-virus POWER_RUN=folder``). The first part gives
the release layout (run release_1_0, commit 3cab700), the part after it the
first analysis, on the layout of run signoff_second, before the clock tree
matching, the full-adder popcount and the new virus codes.

==================================  ===========================================
script                              result
==================================  ===========================================
``scripts/virus_activity.py``       bench figures, annotation share, toggle
                                    rates by pin group
``scripts/power_by_unit.py``        power by design unit beside a hand
                                    estimate
``scripts/corner_power_ir.sh``      power at the three corners (with
                                    ``scripts/corner_power.tcl``) and static
                                    IR at 1.25 times the typical power and at
                                    the slow and fast corners (with
                                    ``scripts/ir_deck.py``)
``scripts/exclusive_power_lib.py``  a standard cell Liberty whose default
                                    internal power groups apply only where no
                                    state-dependent group does
``scripts/ir_hotspots.py``          the five worst hot spots of each rail
``scripts/ir_maps.py``              the maps ``power_virus_vdd.png`` and
                                    ``power_virus_vss.png`` in this folder
==================================  ===========================================

Release layout (run release_1_0)
--------------------------------

The virus now drives codes 0x55 and 0xAA, so all 32 ADC pins change on
every sample (0.99 transitions per sample). Every pin had an activity from
the simulation (156,339 of 156,339). All 48 triggers were accepted and none
refused (``FIGURE triggers_accepted 48``, ``FIGURE triggers_refused 0``),
with strip_msps 160.0 and out_cycles_per_word 4.000.

=================================  =====  ======  ============  ===========
pin group                          pins   active  mean (1/s)    per edge
=================================  =====  ======  ============  ===========
ADC pins                           32     32      39.7 M        0.99
FIR multiplier outputs             320    292     54.6 M        0.46
common-mode delay lines (Q)        6,656  5,760   15.8 M        0.79
common-mode delay lines (clock)    6,656  6,656   40 M          1/3 of cycles
readout data pads                  8      5       11.2 M        0.28
=================================  =====  ======  ============  ===========

The power is 62.39 mW (47.48 internal, 14.90 switching, 0.01 leakage),
7.31 mW of it in the pads. By unit, with the same rules and estimate as
below: common-mode stages 9.40 and 9.31 mW (ratio 0.95 and 0.94), clock
trees 9.52 mW, SRAMs 8.96 mW (1.08), pads 7.31 mW (0.84), link_fir 4.20
and 4.29 mW (0.88 and 0.89), pedestal and threshold stages 0.62 to 0.67 mW
(0.65 to 0.73). No unit is far below its estimate.

=========================  =======  ========  =========  =======  =========
case                       supply   power     rail       drop     of supply
=========================  =======  ========  =========  =======  =========
typical (the run)          1.20 V   55.1 mW   VDD        4.00 mV  0.33%
typical (the run)          1.20 V   55.1 mW   VSS        4.65 mV  0.39%
typical, 1.25 times        1.20 V   68.8 mW   VDD        5.00 mV  0.42%
typical, 1.25 times        1.20 V   68.8 mW   VSS        5.81 mV  0.48%
slow_1p08V_125C            1.08 V   46.2 mW   VDD        3.73 mV  0.35%
slow_1p08V_125C            1.08 V   46.2 mW   VSS        4.34 mV  0.40%
fast_1p32V_m40C            1.32 V   67.8 mW   VDD        4.46 mV  0.34%
fast_1p32V_m40C            1.32 V   67.8 mW   VSS        5.19 mV  0.39%
=========================  =======  ========  =========  =======  =========

The requirement is 24 mV (2%) per rail at 1.25 times the virus power. The
worst case, VSS at 1.25 times, is 5.81 mV, 0.48%. With the pads, the
corners draw 52.14 mW (slow), 62.39 mW (typical) and 76.74 mW (fast). The
Liberty copy with limited unconditional groups gives 51.80 mW at the
typical corner, as below.

Hot spots, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No grid change was made, because the worst drop uses a quarter of the
limit. Between the two layouts the clock trees were matched on the global
route and the RTL changed in the common-mode engine. The hot spots stay on
the two FIR arrays and the pedestal stages beside them, and none lies
within 100 um of a macro.

====  ====================================  ====================================
rail  signoff_second (before)               release_1_0 (after)
====  ====================================  ====================================
VDD   3.78 mV at (686, 1084), pipe1 FIR     4.00 mV at (933, 1145), pipe1 FIR
VDD   3.76 mV at (840, 1085)                3.97 mV at (759, 1145), pipe1 FIR
VDD   3.76 mV at (512, 1403)                3.87 mV at (1149, 1229), pipe0 FIR
VDD   3.72 mV at (1006, 1062)               3.81 mV at (611, 1123), pipe1 FIR
VDD   3.70 mV at (701, 1379)                3.80 mV at (1052, 1048), pipe1 FIR
VSS   4.69 mV at (429, 1406), pipe0 FIR     4.65 mV at (639, 1338), pipe0 FIR
VSS   4.68 mV at (582, 1414)                4.63 mV at (807, 1126), pipe1 FIR
VSS   4.54 mV at (742, 1376)                4.61 mV at (964, 1149), pipe1 FIR
VSS   4.42 mV at (896, 1384)                4.56 mV at (489, 1338), pipe0 FIR
VSS   4.39 mV at (783, 1104)                4.56 mV at (806, 1338), pipe0 ped
====  ====================================  ====================================

.. image:: power_virus_vdd.png

.. image:: power_virus_vss.png

The maps are those of run release_1_0. They show the worst drop in each
5 um pixel, over the standard cells' range (first percentile to worst),
with the macros outlined in white and the rail's four core pads in
magenta, drawn by ``scripts/ir_maps.py`` from the run's voltage files and
DEF.

Layout signoff_second
---------------------

Workload
~~~~~~~~

The virus is described in *Aucuba-SPP verification plan* (test=virus) and
its throughput in *Aucuba-SPP design plan*, Throughput. The bench log of the
activity run ends with::

  FIGURE strip_msps 160.0
  FIGURE out_cycles_per_word 4.000
  FIGURE window_start_ns 48758
  FIGURE window_end_ns 202370
  virus: 48 triggers, 48 accepted, 48 event records checked, 0 parts overflowed, 0 read-backs, 0 truncations, 8489 cycles
  BENCH PASS

The power window is 153.6 us, exactly the 48 frames. Every pin that the
power run looked at had an activity from the simulation (156,994 of 156,994,
the list of unannotated pins is empty). All 48 triggers were accepted and
none refused, since the bench prints sent and accepted triggers and the two
counts agree. busy never rose in the window.

Toggle rates, from the run's ``activity/activity.tcl``:

=================================  =====  ======  ============  ===========
pin group                          pins   active  mean (1/s)    per edge
=================================  =====  ======  ============  ===========
ADC pins                           32     20      24.8 M        0.99 [#]_
FIR multiplier outputs             320    256     51 M          0.43
common-mode delay lines (Q)        6,656  6,144   18 M          0.90
common-mode delay lines (clock)    6,656  6,656   40 M          1/6 [#]_
readout data pads                  8      5       11.2 M        0.28 [#]_
bus control and token pads [#]_    5      2       0.24 M
=================================  =====  ======  ============  ===========

.. [#] Transitions per sample on the 20 pins that move. Codes of +100 and
   -100 (0x64 and 0x9C) leave bits 0 and 1 at zero and bit 2 at one on every
   lane, so 12 of the 32 ADC pins never toggle.
.. [#] Rising edges per core_clk cycle. Each line moves for every other
   32-strip group of its lane, 20 MHz, as designed.
.. [#] Transitions per sys_clk cycle. Bits 3 to 6 toggle at about 20 M/s,
   bit 7 at 10 M/s, but bits 0 to 2 only at 0.3 to 0.6 M/s.
.. [#] out_valid, out_sof, tok_out, tok_in and busy. tok_in is held high and
   busy never rises.

The bus is saturated in time (4.0 cycles per word, out_valid high 97% of
the window) but not in its bits, because bits 0 to 2 of every byte of the
virus's words hardly change. Three of the eight data pads are nearly idle.
The pads' power is left out of the core rails' IR analysis, so this does
not change the drop, but the pads' own figure is about 1.5 mW below that of
a random bus.

Power by unit
~~~~~~~~~~~~~

The run's power is 62.57 mW in all, 47.70 mW internal, 14.85 mW switching
and 0.01 mW leakage. Of this, 7.26 mW is in the pads, so the core rails
carry 55.31 mW. Instances with a hierarchical name are grouped by their
prefix (``u_core.u_pipe0.u_fir`` and so on, the two event banks and the ring
together). Cells that the flow added (``_NNNNN_``, ``rebuffer*``,
``split*``, ``hold*``, ``fanout*``, ``load_slew*``) carry no hierarchy. They
are given the unit of the named nets on their data pins, or else the unit
that most of the already assigned cells on those nets belong to, repeated
until nothing changes. Clock, scan and reset pins do not vote. Only four
inverters were left over, at 0.4 nW. CTS buffers (``clkbuf_*``), the clock
gates and the clock muxes form the clock trees.

The hand estimate counts, for each register, its clock pin's edges at the
design rate (120 MHz, 40 MHz on sys_clk, or the clock gate's duty) times
21.2 fJ per cycle, plus data toggles times 61.5 fJ (CLK-to-Q arc, and the D
and SCD pins, since the scan input follows a neighbour's data). These come
from the typical Liberty of sg13g2_sdfrbpq_1 at 0.1 ns slew. Datapath
registers were given 0.9 toggles per edge, because the sample sign flips on
every sample, and control registers 0.1. The SRAMs use the energy per access
of their typical Liberty (14.2 pJ read and 18.5 pJ write on the 256x16
macros, 36.0 and 42.3 pJ on the 512x32) at 80 M reads per second on each
pedestal and threshold table, 80 M writes per second on each pedestal table
and 5 M accesses per second on each event bank.

=================  ======  =========  ========  ==========  ========  =====
unit               cells   registers  total mW  regs. mW    estimate  ratio
=================  ======  =========  ========  ==========  ========  =====
pipe0 cm_sub       9,554   3,743      9.94      9.33        9.29      1.00
pipe1 cm_sub       9,499   3,743      10.01     9.40        9.29      1.01
clock trees        2,020              9.26                  4.24      1.13
SRAMs (8)          8                  8.96                  8.28      1.08
pads               206                7.26                  8.71      0.83
pipe0 link_fir     2,284   422        3.92      3.10        3.74      0.83
pipe1 link_fir     2,185   422        3.99      3.14        3.74      0.84
cfg_regs           2,333   361        1.26      1.15        0.72      1.59
evt_builder        1,355   224        0.92      0.85        0.55      1.54
adc_capture        592     97         0.78      0.51        0.25      2.03
pipe0 clus_enc     622     109        0.76      0.59        0.53      1.12
pipe1 clus_enc     628     109        0.77      0.59        0.53      1.11
pipe0 ped_sub      610     82         0.63      0.52        0.79      0.66
pipe1 ped_sub      666     82         0.70      0.55        0.79      0.69
pipe0 hit_thr      351     81         0.61      0.55        0.78      0.71
pipe1 hit_thr      347     81         0.64      0.57        0.78      0.73
pipe0 event ring   1,473   246        0.51      0.49        0.50      0.98
pipe1 event ring   1,479   246        0.51      0.49        0.50      0.97
trig_ctrl          1,512   267        0.46      0.45        0.30      1.51
mbist              1,008   82         0.45      0.44        0.27      1.60
the rest           2,029   74         0.26      0.22        0.13      1.71
=================  ======  =========  ========  ==========  ========  =====

The ratio compares the registers' power with the estimate, and for the
SRAMs and pads the whole power. For the clock trees it compares their
switching power (4.80 mW) with the flop clock pins and 3 fF of wire per
sink, because the buffers' own internal power is not in the estimate. The
pads are estimated as eight data bits toggling every other sys_clk cycle
into the 10 pF board load at 3.3 V.

No unit is far below its estimate. The annotated clock edges of every unit
are 0.94 to 1.00 of the design rate (the common-mode engine is busy 78% of
the cycles, the rest run as designed), so the activity reached every unit.
The pedestal and threshold stages come out lowest, at 0.66 to 0.73, because
their registers hold table values that hardly move under the virus (one
threshold of -2048 for every strip, pedestal steps of 16), so they toggle
0.2 to 0.3 times per edge, not 0.9.

The units whose registers mostly hold still (cfg_regs, trig_ctrl, mbist,
evt_builder) come out 1.5 to 1.6 times their estimate, and this points at
the power run itself. An idle register on the full core clock
(``u_core.u_cfg.fill_index[4]``, D and Q constant at zero) costs 5.16 uW, or
43 fJ per cycle, twice the 21.2 fJ of the flop's clock pin tables. With its
D pin held at one instead, the same register costs 2.60 uW. The timer adds
the pin's unconditional internal_power group on top of the conditional group
that matches the state (here ``!D * RESET_B * !SCE * !Q``), while the
Liberty gives the unconditional group for the states that no condition
covers. We repeated the typical power run with a copy of the standard cell
Liberty in which every unconditional group is limited to those states
(``scripts/exclusive_power_lib.py``, 91 groups, run as case typ_exclusive of
``scripts/corner_power_ir.sh``). The virus power then falls from 62.57 to
51.77 mW, nearly all of it in the registers (sequential internal power 30.7
to 19.9 mW), and the core rails carry 44.5 mW instead of 55.3 mW. The unit
ratios then lie between 0.45 and 1.4, with the idle control units at 0.8.
The signed-off power is therefore 21% and the drop 24% above what the
Liberty gives, which errs on the safe side. The sign-off command was not
changed.

The event banks are uneven (0.36 mW for bank A, 0.21 mW for bank B in each
pipeline). In 48 events a pipeline writes 768 of the ring's 1,024 words, so
one bank holds twice as many of them as the other. A longer run would even
them out. The two together come to about what the estimate expects once the
macros' idle clock energy (0.54 pJ per cycle) is added.

Static IR
~~~~~~~~~

The grid is fed only from the four VDD and four VSS core pads, one on each
side. The 1.25 times case is a real run of the sign-off's own IR deck,
copied to ``build/h_pwr/corners/typ_x1.25`` with every instance power scaled
by 1.25. The slow and fast cases use the power of their own corner (the
corner's standard cell, pad and SRAM Liberty and the run's SPEF of that
corner, same activity) and their own supply. The layer resistances are the
deck's at every corner.

=========================  =======  ========  =========  =======  =========
case                       supply   power     rail       drop     of supply
=========================  =======  ========  =========  =======  =========
typical (the run)          1.20 V   55.3 mW   VDD        3.78 mV  0.32%
typical (the run)          1.20 V   55.3 mW   VSS        4.69 mV  0.39%
typical, 1.25 times        1.20 V   69.1 mW   VDD        4.73 mV  0.39%
typical, 1.25 times        1.20 V   69.1 mW   VSS        5.87 mV  0.49%
slow_1p08V_125C            1.08 V   46.5 mW   VDD        3.54 mV  0.33%
slow_1p08V_125C            1.08 V   46.5 mW   VSS        4.39 mV  0.41%
fast_1p32V_m40C            1.32 V   68.0 mW   VDD        4.22 mV  0.32%
fast_1p32V_m40C            1.32 V   68.0 mW   VSS        5.24 mV  0.40%
=========================  =======  ========  =========  =======  =========

The power column is what the core rails carry, the pads left out. With pads,
the corners draw 52.35 mW (slow), 62.57 mW (typical) and 76.95 mW (fast).
Our typical power run gave 62.567 mW, the same as the sign-off's for every
instance, which checks the corner script. The 1.25 times run gave 1.249 to
1.251 times the drop of every node, which is 1.25 to the precision of the
voltage file, as a linear network must (4.728 against 3.782 mV and 5.868
against 4.694 mV at the worst nodes). The requirement is 24 mV (2%) at 1.25
times the virus power, and 19.2 mV (1.6%) at the virus power itself. The
worst case, VSS at 1.25 times, uses a quarter of it.

Hot spots
~~~~~~~~~

Five worst places of each rail, at least 150 um apart, with the power of the
cells within 25 um. No macro lies within 100 um of any of them. The nearest
core pad of the rail is the west one in every case.

====  ====  ================  =======  =======  ==============================
rail  rank  place (um)        drop     local    what lies there
====  ====  ================  =======  =======  ==============================
VDD   1     (686, 1084)       3.78 mV  0.16 mW  pipe1 link_fir products
VDD   2     (840, 1085)       3.76 mV  0.23 mW  pipe1 hit_thr and ped_sub
VDD   3     (512, 1403)       3.76 mV  0.22 mW  pipe0 link_fir, a clock buffer
VDD   4     (1006, 1062)      3.72 mV  0.16 mW  adc_capture
VDD   5     (701, 1379)       3.70 mV  0.15 mW  pipe0 link_fir and ped_sub
VSS   1     (429, 1406)       4.69 mV  0.25 mW  pipe0 link_fir
VSS   2     (582, 1414)       4.68 mV  0.13 mW  pipe0 link_fir
VSS   3     (742, 1376)       4.54 mV  0.14 mW  pipe0 ped_sub and link_fir
VSS   4     (896, 1384)       4.42 mV  0.14 mW  pipe0 ped_sub
VSS   5     (783, 1104)       4.39 mV  0.13 mW  pipe1 ped_sub and link_fir
====  ====  ================  =======  =======  ==============================

The hot spots follow the two FIR arrays and the pedestal stages beside them,
left of the core's middle. The slow, fast and 1.25 times runs put them in
about the same places, within 30 um.


Not checked
-----------

The drop was not recomputed with the lower power of the limited Liberty,
and the slow and fast corners were not repeated with it. The IR at the slow
and fast corners keeps the typical layer resistances.

The trigger FIFO never fills in 48 frames. *Aucuba-SPP design plan*,
Throughput, expects several hundred back-to-back triggers before busy
refuses one, so the virus run never reaches that state. The bench prints no
refused count of its own, so refused triggers are taken as sent less
accepted.

The slow and fast IR runs keep the deck's layer resistances, and the fast
corner uses the SRAMs' -55 C Liberty, since the kit has none at -40 C.
