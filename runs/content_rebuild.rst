Stages rebuilt by content
=========================

Synthesis and the layout stages used to be chained by file dates. A
touched source redid every stage after it, and a build folder restored
with new dates redid whichever stages happened to be copied before their
inputs, or kept stale ones. Each stage result now has a stamp beside it
(``3_place.def.inputs`` beside ``3_place.def``) with the SHA-256 of every
file the stage reads: the database and SDC of the stage before, the
layout settings, the hooks of that stage and its command-line settings.
The stamp is written again only when that list changes, and the result is
removed at the same time, so the stage runs. An unchanged stamp takes the
result's date, so make's date check has nothing to act on. A stage that
runs again and writes the same database leaves the later stages alone.

All runs were made in a clone of main at 5768cae with ``THREADS=4``. The
times are those of ``time make finish THREADS=4``, and the stages are
those whose stamp reported a change. Make prints a line for each such
stamp, for example::

  build/flow/results/ihp-sg13g2/aucuba/base/4_cts.def out of date: flow/modes.tcl
  build/flow/results/ihp-sg13g2/aucuba/base/5_route.def out of date: flow/modes.tcl

Results
-------

====================================================  ==============================  =========
step                                                  stages run                      time
====================================================  ==============================  =========
empty build folder                                    synthesis to finish (all six)   4 m 24 s
``touch`` on four sources (below)                     none                            0.26 s
comment line added to ``flow/modes.tcl``              cts, route                      1 m 09 s
comment removed again                                 cts, route                      1 m 05 s
``CTS_ARGS`` with ``-max_skew 0.25`` (not 0.3)        cts, route, finish              3 m 52 s
``CTS_ARGS`` back to its default                      cts, route, finish              4 m 17 s
build folder copied with ``cp -r`` into a new clone   none                            0.26 s
====================================================  ==============================  =========

The touched files were ``rtl/cm_engine.sv``, ``flow/modes.tcl``,
``flow/floorplan.tcl`` and ``constraints/func.sdc``. In the full build the
stages took 4 s (synthesis), 10 s (floorplan), 17 s (place), 38 s (cts),
26 s (route) and 2 m 48 s (finish, mostly the GDS merge and fill).

``flow/modes.tcl`` is read by the clock tree repair and as the global
route's hook, so both stages ran for the comment. Floorplan and place did
not. Finish did not run either, because the routed database came out the
same to the byte and finish reads nothing else that changed. With a real
change (the tree's skew bound) the new clock tree database made route run,
and the new routed database made finish run. After the bound was set back,
every database, DEF and SDC had the same hash as after the full build.
Only ``6_final.gds`` differs from run to run, because GDS carries the date
it was written, and no stamp reads it.

The copy was made with ``cp -r`` (no ``-p``), and its files got new dates
in the order they were copied, so several stamps and results came out
newer than the results that follow them. For comparison, the date-based
rules of the previous Makefile on the same copy, with ``make -n``:

==========================================  ==========================================
case                                        date-based rules would run
==========================================  ==========================================
copied build folder                         cts, route, finish
``touch flow/modes.tcl``                    floorplan, place, cts, route, finish
``touch rtl/cm_engine.sv``                  synthesis and every layout stage
==========================================  ==========================================

Two more cases came up along the way. Once, while the stamps were being
written, their layout changed for the stages without command-line
settings, so synthesis, place, route and finish found their stamps
changed. Synthesis and place wrote the same netlist and database as
before, so floorplan and cts were skipped. A clone of a later main, whose
``rtl/cm_engine.sv`` differs, was given a copy of the same build folder.
There synthesis ran for that file, and every stage after it ran because
the netlist and then each database changed (4 m 20 s).

``make equivalence THREADS=4`` passed both proofs after these runs
(7.6 s). ``make ci THREADS=4`` in the clone of the later main, with its
build folder complete, gave ``10 passed, 0 failed`` in 4 m 52 s, and its
synth, floorplan and place steps ran nothing.

Not checked
-----------

``make signoff`` was not run, because it is a whole sign-off run. Its
first step is ``finish``, which is shown above. Updates of the tools or
the kit are not in the stamps, so after one a stamp (or the result) must
be removed by hand to run its stage again. A hook added to
``flow/config.mk`` must also be listed with its stage in the make rules,
or its edits will not redo the stage.
