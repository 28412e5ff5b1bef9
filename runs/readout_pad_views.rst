Readout pad views
=================

This is the third attempt at the readout pad load (record *Readout pad
load* has the first two). The ten readout pads, sg13g2_IOPadTriOut30mA,
drive the specification's 10 pF and their own pin, and the kit's view of
the pad ends its tables at 10 pF. The plan was to characterize that one
cell from the kit's SPICE netlist and device models with a load index to
15 pF, as the level ``aucuba_io`` (*Aucuba-SPP design plan*, Readout pad
views). The characterization could not be run. In every output edge,
ngspice stops on a step in the kit's antenna diode model, at all three
corners and under every solver setting that was tried. No view was made,
and the chip still reads the kit's pad library.

One grid point
--------------

The first point was timed with the sign-off command's own simulation set-up
(``signoff sim signoff/aucuba_io.toml one_point --corner slow_1p08V_125C``,
the bench ``pad/benches/one_point.sp``: c2p rising with a 20 ps edge, the
pad enabled into 10 pF, solver options ``method=gear reltol=1e-3``). It
ended::

  one_point slow_1p08V_125C: ngspice had not finished after 10 minutes
  (patience = 3 triples every time-out)

The characterizer (``make pad-views``, ``pad/characterize.py``) ran the
three decks of the same point (slew 0.02 ns, 10 pF) with a limit of 300 s
each, and wrote no Liberty::

  FAILED slow_1p08V_125C slew 0.02 ns load 10.0 pF deck A: timed out after
    300 s; last line: no error line, simulated time reached 5.03 ns
  FAILED ... deck B: ... simulated time reached 4.997 ns
  FAILED ... deck C: ... simulated time reached 3.975 ns

Each deck needs 42 ns. About 750 points at that rate, over three corners,
can't be run at all.

Solver settings
---------------

Before the cause was found, the same point (slow corner, c2p rising into
10 pF) was run in scratch decks with these settings, each for 90 to 300 s.
None ended.

=====================================================  ===================================================
settings                                               outcome
=====================================================  ===================================================
method gear, reltol 1e-3                               time step too small at 4.39 ns after 750 s
gear or trap, reltol 1e-3 to 1e-2, abstol 1e-9 to      crawled to 3.9 to 4.4 ns
1e-4, vntol 1e-4 to 1e-2, chgtol 1e-13 to 1e-11
maxord 1, itl4 4 to 100, trtol 7 to 40, xmu 0.5        crawled to about 3.85 ns
gmin 1e-15 to 1e-8, rshunt 1e8 and 1e10                crawled to 3.9 to 4.1 ns
cshunt 1e-16 to 1e-14                                  crawled; at 1e-14 past the rising edge, then
                                                       stopped at 5.47 ns
klu, convlimit, pivrel 1e-2, noopiter                  crawled to about 3.85 ns
reltol 0.1, abstol 1e-4                                time step too small at 4.39 ns
typical corner, gear, reltol 1e-2                      time step too small at 3.08 ns
fast corner, gear, reltol 1e-2                         time step too small at 2.75 ns
=====================================================  ===================================================

A run that crawls takes about 27 Newton iterations for each time point and
has a quarter of its points rejected. The trouble is in convergence, not in
the step control, so the tolerances make no difference.

Cause
-----

The failures name the internal node of a diode, for example
``d.x1.xnclamp.xdgate.d1#internal``, the gate protection diode of the
n-channel driver. That diode, and the pad's two large diodes (DCNDiode and
DCPDiode, 2 x 35 um2 each), are the kit's ``dantenna`` and ``dpantenna``.
Their area model has soft breakdown (bv 11.64 V with nbv 48.9) and a
transit time of 700 ns. In ngspice its current steps at -3 n Vt, the edge
between the forward and the reverse equations. ``make pad-diode-step``
shows it on one diode of the clamp gate's size at the slow corner::

  DC  vd   -0.110 V  id   3.799e-10 A
  DC  vd   -0.100 V  id   1.098e-13 A
  TRAN TRAN:  Timestep too small; time = 2.84287e-09, timestep = 1.25e-24:
       trouble with node "d.xdiode.d1#internal"

With the 700 ns transit time, the stored charge steps too. Every diode of
the pad sits at 0 V once its node reaches a rail, so each edge has to cross
the step, and Newton's method finds no solution across it. In scratch
copies of the models, used only to find the cause, the point ended in
about 2 s with nbv removed, with the transit time set to 0, or with bv
raised to 50 V. Its delays then hardly moved (c2p to pad 3.865 ns rising
and 3.682 ns falling, against 3.855 and 3.673 ns with the three diode
subcircuits removed). The step is a property of the kit's model in this
simulator, and no solver option removes it.

The sign-off command's own checks meet the same step. A scratch
configuration gave the slow corner the kit's own view of the cell
(``pad/liberty_cell.py``). Its liberty check passed there, and reference
printed::

  N/A   reference    corner slow_1p08V_125C was not compared: the kit ships
        none of its cells at ss, 1.08 V, 125 C, res wcs, cap wcs; no table
        was compared with the kit's

Its logic simulation stopped after 16 minutes, 189 ns into the vectors,
with::

  doAnalyses: TRAN:  Timestep too small; time = 1.88827e-07, timestep =
  6.46765e-21: trouble with node "d.xdut.xdcndiode.xdcdiode[1].d1#internal"

which is one of the pad's large diodes, and its first arcs simulation had
not ended after 35 minutes, when the run was stopped.

What a view would have shown
----------------------------

To check the characterizer end to end, ``make pad-diagnostic`` ran the
whole grid with a run-time copy of the diode models without nbv. It is not
a view of the kit's pad and is never written to ``pad/``. It took 10.9 s
of CPU for each of the 168 points and 240 s at 8 threads, and OpenSTA and
Yosys read its Liberty files cleanly. Against the kit's view
(``pad/compare_views.py``, 42 shared grid points for each table), in
percent:

======================================  ===============  ===============  ===============
arc and table                           slow             typ              fast
                                        median / worst   median / worst   median / worst
======================================  ===============  ===============  ===============
c2p to pad, cell_rise                   -9.3 / -11.0     -8.8 / -10.6     -8.7 / -10.7
c2p to pad, cell_fall                   -9.7 / -11.2     -10.2 / -12.1    -10.9 / -13.1
enable, cell_rise                       -9.2 / -10.7     -9.5 / -10.7     -8.9 / -10.2
enable, cell_fall                       -10.9 / -11.8    -12.8 / -13.8    -14.2 / -15.3
disable, cell_rise (0 to Z)             -14.1 / -14.6    -15.8 / -16.7    -18.0 / -19.0
disable, cell_fall (1 to Z)             -7.2 / -8.5      -7.8 / -8.3      -9.0 / -9.6
pad pin capacitance (pF)                0.228 (0.345)    0.216 (0.332)    0.206 (0.321)
late derate that would follow           1.229            1.260            1.296
======================================  ===============  ===============  ===============

Into the readout load of 10.35 pF at the slow corner, at the input slew
(0.42 ns) at which the kit's tables extrapolate to the 4.336 ns of record
*Readout pad load*, the diagnostic view gives c2p to pad 3.982 ns rising
and 3.824 ns falling, inside its tables, against the kit's extrapolated
4.336 and 4.189 ns. The netlist gives every arc about 10% faster than the
kit's view, and a pad pin about a third smaller. The kit's view was evidently made from the
extracted layout, which the SPICE netlist lacks. A view from this netlist
would need a late derate of about 1.3 on the readout pads, and it would
fail the plan's capacitance rule (at least the kit's pin) outright. A
fourth attempt therefore needs a diode model that ngspice can carry through
0 V and a characterization of the kit's extracted layout (``parasitics =
"c"``), not of the netlist. Neither is in the project's hands.

Outcome
-------

The pending row ``aucuba:electrical:capacitance/*`` stays, with this record
added to its reason. The level ``aucuba_io`` has no Liberty at any corner,
and its liberty, logic, arcs and reference checks stand as pending rows.
Its spec check prints the one-point bench as a row that binds nothing and
was not measured. The pad comparison check (``pad/compare_views.py``) is
written and seen to fail a pad pin of 0.1 pF and disable arcs 30% fast
(``make checks-refuse``), but it has no view to judge in ``make signoff``.
