Release 2.3
===========

Release 2.3 adds the at-speed transition test to both chips and keeps their
base layers. Two clean clones of commit 6bdcb79 ran with ``THREADS=8``:

- run release_2_3, the chip: ``make signoff``, then ``signoff run
  signoff/aucuba.toml --release`` in the same clone;
- run release_2_3_deep, the derivative: ``make deep-finish`` first, then
  ``make deep-stil`` (the stuck-at patterns, the functional block and the
  STIL file of the production test, ahead of the sign-off so that the
  transition work could start on them), then ``make deep-signoff``, which
  found those stages up to date, and ``signoff run
  signoff/aucuba_deep.toml --release``.

The clones hold the stuck-at production test and every check of release
2.2. The transition targets came later and ran on the clones' own netlists,
chains and fault lists, copied byte for byte (run transition_first). They
were not run again in the clones.

Base layers
-----------

The chip's DEF components hash to ``66d82504...`` and the derivative's to
``e8c0dd3e...``, release 2.0's and release 2.2's, with the hash of the ECO
stage's start check. The stuck-at production test made in the clones gave
release 2.2's figures (1,882 and 1,893 patterns, test coverage 98.475% and
98.386%, 97.014% and 97.797% after the injection bound), and the STIL
writer of release 2.3 without the transition block writes the clones'
STIL files byte for byte.

Verdicts
--------

.. code-block:: text

   aucuba (release_2_3, make signoff)
   OPEN  electrical   19 of 28 items passed, 112 s
   SIGNOFF OPEN aucuba (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 0 passed; open: logic, liberty, arcs, reference; not applicable: lock, spec, rebuilt, goals, faults

   aucuba (release_2_3, --release)
   FAIL  electrical   19 of 28 items passed, 960 s
   SIGNOFF FAIL aucuba (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

   aucuba_deep (release_2_3_deep, make deep-signoff)
   OPEN  electrical   19 of 28 items passed, 184 s
   SIGNOFF OPEN aucuba_deep (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN aucuba_io (not signed off): 1 passed; open: logic, liberty, arcs, reference; not applicable: spec, rebuilt, goals, faults

   aucuba_deep (release_2_3_deep, --release)
   FAIL  electrical   19 of 28 items passed, 230 s
   SIGNOFF FAIL aucuba_deep (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, levels

The chip's clone was made before the copy of the locked limits was laid
beside the clones, so its ``make signoff`` read the lock check as not
applicable. ``signoff run signoff/aucuba.toml --only lock`` in the same
clone passed once the copy was there, and the release run passed it
among its 30. The derivative's goals hold its new die area goal (6,431,296
of 6,432,000 um2). Both ``make signoff`` runs exited 0, with the
production test, the own checks and the shift power passing as in release
2.2 (shift drop at 1.25 times VSS 2.42 mV on the chip and 2.59 mV on the
derivative).

Transition test
---------------

=========================================  ====================  ====================
figure                                     chip                  derivative
=========================================  ====================  ====================
transition patterns                        6,321                 6,487
test coverage claimed                      90.286%               90.462%
injection bound, 1,377 / 1,358 sampled     0.994%                0.998%
test coverage after the bound              89.389%               89.560%
mode switch, clock pins at 0               10,642                10,648
worst burst drop at 1.25 times             8.72 mV               9.73 mV
cut period, miscompares                    6.278 ns, 1,488       6.402 ns, 1,224
timing simulation of every pattern         6 patterns fail       pass
test time                                  1,077.9 ms            1,102.2 ms
=========================================  ====================  ====================

The records *At-speed transition patterns*, *Transition patterns at speed
in the timing simulation* and *Transition bursts: power and static drop*
hold the runs. What stays open: the readout pad load on both chips, the
chip's timing simulation of every pattern (six two-port collisions that
the generator reads as the old word), and the crossings from core_clk to
sys_clk and reads after a write in a burst, which no pattern launches.

Not run
-------

The transition targets were not rerun in the clean clones, and the
generator was not run twice at full size. The stuck-at injection now
replays from the program without the transition block, which the STIL
writer gives byte for byte as the clones' files, on which it passed; it was
not run again through the changed target. Only the mode switch was: both
clones pulled to 743aece, and ``make mode-switch mode-switch-refuse`` (and
its ``deep-`` form) passed there, with 10,642 and 10,648 clock pins at 0
and every bad input refused. The whole-program replay with the
transition block ran once a chip, on the same netlists.
