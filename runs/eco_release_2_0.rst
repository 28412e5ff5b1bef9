Metal-only ECO on release 2.0
=============================

Release 2.0's base layers are new, so the ECO stage and its cases were run
again on its routed DEF (record *Metal-only ECO, first trial* for the
stage itself). The layout was built with ``THREADS=8`` from commit
fa29746 in a working tree, and its DEF's COMPONENTS section hashes to
``66d82504221efb219a5c80f141eb52b05c282715f25454b2f02555b88595a0f9``, the
same as the layout of run release_2_0. The three patches of
``tests/cases/eco`` name that hash.

The patches
-----------

The spare groups keep their mix and share: 50 groups of 632 cells, one of
them a flop in each of 32 groups. Only the extra groups at the control
units move with their units' cells: release 2.0 has cmd2, cfg2, trig2,
mbist2 and mbist3, where release 1.3 had cfg2, cfg3, cfg4, trig2, evt2
and mbist2. The register file now fits two groups, since its gates
replaced about 3,300 um2 of multiplexers, so the tie refusal case moved
from group cfg3 to cfg2.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - patch
     - result
   * - trial (eco_trial)
     - the two inverters of spare group evt into ``_13493_``, between
       ``_33534_/Y`` (an AOI22) and ``_33535_/A`` (an inverter of the event
       builder), chosen by ``make eco-slack`` among the two-pin nets beside
       each group. On the released layout it lies 19.9 um from the group,
       with +3.64 ns of setup slack at the slow corner and +0.29 ns of hold
       at the fast one in func
     - built: 12 edits, 4 nets routed, every other net's wiring kept
   * - moved cell (eco_move)
     - ``_28130_`` two sites to the right, swapped with the two-site fill
       cell beside it
     - built, and refused by the frozen check
   * - refused start (eco_refuse)
     - the release DEF with one inverter moved a site
     - refused at apply, exit 1
   * - tie rule (eco_refuse_tie)
     - the flop and the XOR of group cfg2 take every load of
       ``spare_cfg2_lo1``
     - refused at apply, exit 1

The first pick for the moved cell, ``_28712_``, stopped the router with
DRT-0073: its input A had no access point at the new site. That is the
stage reporting a placement it cannot route, not a fault of the stage.

The stage's own lines for the trial::

  eco: start build/flow/results/ihp-sg13g2/aucuba/base/6_final.def is release base (components 66d82504221efb21)
  eco: 12 edits, 0 cells moved, 4 nets to route: _13493_ spare_evt_lo0 eco_evt_inv_mid eco_evt_inv_out
  eco: 0 lines differ outside the NETS section
  eco: 4 nets with other wiring than the start, 0 of them outside the patch
  eco: spacing: 20 wires of 4 touched nets measured, every rule kept

and for the refusals::

  eco: refused: build/eco/refuse_start.def is not release base: its components hash to
  fc1c1ca0..., and tests/cases/eco/inv_pair.eco was written for 66d82504...
  eco: refused: spare tie net spare_cfg2_lo1 would keep its tie cell alone (spare_cfg2_tielo1);
  every tie net keeps one load, so leave a spare input of its group on it

Sign-off of the variants
------------------------

``signoff/aucuba_eco.toml -D variant=eco_trial --only
frozen,equiv,rtl,routing,slack,clocks,electrical -j 4``::

  PASS  equiv        6 of 6 items passed, 55 s
  PASS  frozen       10 of 10 items passed, 84 s
  OPEN  electrical   13 of 19 items passed, 91 s
  PASS  slack        42 of 42 items passed, 92 s
  PASS  clocks       10 of 10 items passed, 174 s
  PASS  routing      6 of 6 items passed, 193 s
  PASS  rtl          6 of 6 items passed, 196 s

The open items are the readout pad load (row
``aucuba_eco:electrical:capacitance/*``). Setup and hold stay at +0.099
ns, as on the release. The frozen check of eco_move fails as it must::

  FAIL  frozen       8 of 10 items passed, 50 s
        fail placement: 1 changes: _28130_ (was 529.44 1326.78 MX, is 530.4 1326.78 MX)

.. list-table:: Frozen figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - eco_trial
     - eco_move
   * - cells_added, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - cells_moved
     - 0
     - 1
   * - nets_rerouted
     - 4
     - 3

Not run
-------

DRC, LVS and antenna were not run on the variants of release 2.0. The
stage's steps up to the GDS ran for both (8.1 minutes together, most of it
in fill).
