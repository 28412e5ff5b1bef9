=============
Design review
=============

The plan was reviewed before any design work, by reviewers who had only the
requirements and the plan, and again after each change to the architecture,
by a reviewer who had only the requirements and the change. Each row gives
the failing case that was worked through, its severity, the fix taken into
the specification, and the test or run that covers it. Bench runs are named
by their plusargs as in *Aucuba-SPP verification plan*.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Power virus with one event per bank chosen at the trigger: 33-word
       events take 132 bus cycles against a 128-cycle frame, so every third
       event of pipeline 1 finds no bank and the bus idles 52 of 384 cycles.
       With alternating hits, header-only events have no bank at all.
     - critical
     - Banks take whole events while room remains for a worst-case part;
       headers live in a trigger FIFO; room is decided at the frame's first
       strip; one overflow flag per pipeline. Superseded in part by C3 below.
     - test=virus (out_cycles_per_word), test=overflow (every header and
       flag)
   * - R2
     - A group with a +20 common-mode shift and thresholds of 10: every strip
       reads 20, all 32 are left out on the raw value, the common mode is
       taken as 0 and two false 16-strip clusters are sent.
     - major
     - Strips are left out on their value minus a first estimate of the
       group, in a second pass over the held group.
     - test=cmode (shift alone and with a 3-strip cluster)
   * - R3
     - A BIST packet 40 cycles after a trigger accept: BIST_EN rises next to
       pedestal accesses, stale words go out under a valid header, the event
       is lost and the tables hold March patterns.
     - major
     - busy at once; BIST starts only with no frame in flight and every event
       sent; functional MEN low one cycle around each BIST_EN change; tables
       undefined afterwards.
     - test=bist (mid-frame, mid-event, during a table load, full pass,
       and a stuck-at, address or coupling fault in each macro)
   * - R4
     - core_rst_n pulses after word 12 of a 33-word event while the chip holds
       the bus: the system side waits for word 13 forever with the bus driven
       and the grant held. A sys reset mid-event loses the grant and leaves a
       bank that is never freed.
     - major
     - Each domain sees the other's synchronized reset; a core reset ends the
       record with the truncation word, releases the bus and passes the
       token; a sys reset makes the core drop its event data.
     - test=resets
   * - R5
     - core_rst_n asserted asynchronously inside the setup and hold window of
       a pedestal write changes address or enable while the macro samples
       them and overwrites another strip's pedestal.
     - major
     - The reset pads reach only two-stage synchronizers whose outputs assert
       and release on the clock.
     - test=resets (resets in every core phase, tables read back)
   * - R6
     - A BIST on one chip refuses about 13 back-to-back triggers that the
       other chips accept, so its event numbers run 13 behind for good.
     - minor
     - Every trigger symbol advances the event number, accepted or refused.
     - test=refused
   * - R7
     - With the platform's 70 um bond pads and 70 um seal ring offset, a
       1,870 um die leaves 1,230 um between the corners, room for 15 pads a
       side, not 18.
     - critical
     - Die = core + 720 um, about 2,150 um for a 1,430 um core.
     - floorplan script, ``make check-floorplan`` in CI, and the sign-off
       goal on die area (run release_1_0)
   * - R8
     - Four 512x32 banks and two 256x16 tables stacked in one 1,430 um column
       allow 68 um channels at most, and 40 um channels failed global route
       on this kit.
     - major
     - Pipeline 1's tables move to the south side (MX); the four banks stand
       in a 1,085 um east column with 80 um channels.
     - routing check of the sign-off (run release_1_0), no overflow on
       every global route since the first full pass
   * - R9
     - ADC data arrives 2.1 ns after the pad clock edge against about 3.2 ns
       of insertion, so hold at the pads fails by about 1.1 ns, and by 3.1 to
       3.6 ns on cmd_in and tok_in.
     - minor
     - About 1.7 ns of delay on each ADC bit and 3.7 ns on cmd_in and tok_in,
       paid from their setup slack; the crossing budget carries the 0.3 ns of
       derate.
     - hold slack at both corners in func and shift (run release_1_0)
   * - R10
     - 192 of the 232 VDD! ports of the macros are stubs within 39 um (47 um
       on the two-port) of the pin edge, where the plan allowed no strap.
     - minor
     - A Metal5 VDD/VSS pair over that band of every macro, and no strap over
       the pin channel outside it.
     - macros and grid checks of the sign-off, IR hot spots in the record
       *Power virus* (run release_1_0)

Second review of the plan
=========================

A second reading of the plan found five more cases. Each held for the plan,
and each fix is now in *Aucuba-SPP interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Chips A and B share the bus under a level grant and A's tok_in is
       high. A has nothing to send and raises tok_out, B starts a 132-cycle
       event, and twenty cycles later A completes an event while still
       granted, so both drive the bus. A chip with a standing backlog also
       never passes a level grant on.
     - critical
     - The grant is a one-cycle token pulse that buys one turn: waiting
       read-backs, then at most one event record, then a tok_out pulse. A
       lone chip with tok_in tied high is granted again at each turn's end.
     - test=token
   * - S2
     - The draining banks hold events 11 and 12 and the filling banks 13 and
       the open frame 14. A sys reset alone clears the header FIFO but the
       core frees only the open frame, so the next header goes out with event
       11's clusters, and every later event is paired wrongly.
     - major
     - Either reset discards every stored part, the whole trigger FIFO,
       queued read-backs and the frame in flight, and busy stays high until
       both domains are out of reset.
     - test=resets (headers and parts checked after each reset)
   * - S3
     - Whole-event bank swapping under the power virus: a bank that still
       drains can't be swapped, and the bank being filled can't be read, so
       the bus idles for 124 cycles at a time; 198 words take 1,036 cycles,
       5.2 cycles a word against the limit of 4.0.
     - major
     - A pipeline's two banks form one ring of 1,024 words. Cluster words are
       written only in core phases 0 and 1, and the builder reads completed
       parts in phase 2 from either bank.
     - test=virus (out_cycles_per_word)
   * - S4
     - Other modules hold the bus while empty events arrive every 128
       cycles. The banks accept 384 count-only parts before busy rises, and
       the 17th header overflows a 16-entry FIFO with busy low and no flag.
     - major
     - An entry of the 16-entry trigger FIFO is reserved at each accept and
       freed when the record has been sent; busy is high while all are in
       use.
     - test=refused (tok_in held low, busy and every header checked)
   * - S5
     - Threshold 30, a group with 4 strips at 200, 4 at 40, one at 33 and 23
       at 0. The plain mean is 31, so only the 200s are left out; the second
       mean is 6.9, the 40s lose 17% of their charge and the 33 is lost.
     - major
     - The first estimate is the group's lower median (0 here), so all nine
       hits are left out, the common mode is 0 and all nine are found.
     - test=cmode (this group)

Review of the changes
=====================

The five changes above (S1 to S5) were reviewed together by a reviewer who
had only the requirements and the changes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Chain FPGA, A, B, C. C takes a sys reset while B sends; if the bus
       owner reissues the token at once, A drives while B is still sending.
       A token dropped by a reset is seen only by a time-out, and the change
       gave no bound for one.
     - major
     - A turn is bounded (1,046 cycles, *Aucuba-SPP interface*, Readout
       bus); the owner reissues a token only after the sum of all chips'
       turns has passed.
     - test=token (turn length and pulse rules)
   * - C2
     - Four chips share cmd_in; chip C alone takes a 300-cycle sys reset over
       two trigger symbols and its event number restarts at 0, so its
       clusters are filed under the wrong events for good.
     - major
     - A new event number reset symbol (``1 10``) sets every chip's number to
       0; the owner sends it after resetting any chip.
     - test=refused (numbers after the reset symbol)
   * - C3
     - Threshold 30, 17 strips at 100 and 15 at 0: the lower median is 100,
       every strip is included, the common mode is 53 and the hits lose 53%
       of their charge.
     - major
     - The first estimate is the 8th smallest value, which stays on the
       baseline with up to 24 hits in a group (24 at 100 and 8 at 0 give a
       common mode of 0).
     - test=cmode (17-hit and 24-hit groups)
   * - C4
     - A fill that starts right after a trigger accept writes strip s in the
       idle slot between its read and its write-back, so s ends up as the old
       pedestal plus one step.
     - major
     - A fill write is a table write, and the collision rule drops the
       write-back in flight, so the written value stands.
     - test=collide
   * - C5
     - The next turn starts at once after tok_in, which could make a path
       from the tok_in pin to the bus output within one cycle.
     - minor
     - No fault in the design as built: tok_in reaches the turn logic, not
       the bus pads, and the path into the registers is held to its 13 ns
       input budget, which leaves about 11 ns of the 25 ns cycle.
     - slack check of the sign-off, func, both corners (run release_1_0)
   * - C6
     - 31 strips at 0 and one masked noisy strip at -100: the masked strip is
       included and shifts every good strip by 4.
     - minor
     - Masked strips never enter the common-mode mean.
     - test=cmode (masked strip in a group)
   * - C7
     - With thresholds of 0 or more at most 31 strips of a group can be hits,
       so the power virus needs signed thresholds.
     - minor
     - Thresholds are two's complement; the power virus uses -2048.
     - test=virus
   * - C8
     - The truncation word must never equal a real word; the ring must still
       alternate the banks; a reset during a fill or BIST needs an outcome.
     - minor
     - No real word equals 0xFFFFFFFF (a cluster at strip 511 has width 1);
       the ring fills bank a then bank b; outcomes of resets during a fill
       or BIST are stated.
     - test=resets

Review of the readout pad views
===============================

Release 1.1 was planned to carry a second level, ``aucuba_io``, with the
readout pad sg13g2_IOPadTriOut30mA characterized past 10 pF (*Aucuba-SPP
design plan*, Readout pad views). The plan of that level was reviewed in
the same way, and five cases were found. The characterization could not be
run (record *Readout pad views*), so no view was made and the chip still
reads the kit's pad library. The last column says for each row what that
leaves covered.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The chip's corners read the kit's pad library, which defines
       sg13g2_IOPadTriOut30mA, and the characterized library beside it. The
       cell is then defined twice, the corners check fails at all three
       corners, and an integrator's timer takes one view by read order.
     - major
     - make builds, at each corner, the kit's pad library without that cell,
       and the chip reads it with the characterized one.
     - Not built, since there is no characterized view. The chip reads the
       kit's library alone, and the corners check of run release_1_1 passes
       on it.
   * - R12
     - A pad derate of 1.03 meant to cover a characterization 3% faster
       than the kit replaces the design's 1.05 instead of multiplying it.
       c2p to pad is then timed at the kit's bare 4.336 ns and not at
       4.553 ns, and an early derate above 1 weakens hold at the fast corner.
     - major
     - Late derate 1.05 times the largest ratio of the kit's delay to the
       characterized one (at least 1.05), early derate 0.95 times the
       smallest (at most 0.95).
     - Not needed yet, since the chip is timed on the kit's tables with the
       design's 1.05 and 0.95 on every instance (sdc and slack checks of run
       release_1_1).
   * - R13
     - Once the chip reads tables that reach 15 pF its capacitance items
       pass, and the pending row of the readout pad load then fails the run,
       so a rule of keeping the row until a whole run passes can never be
       met.
     - major
     - Remove the row in the change that points the chip at the new view.
       The chip is signed off only when both levels pass.
     - The row stays, because the chip was not pointed at a new view. Whole
       runs of both levels, run release_1_1.
   * - R14
     - One grid point of the pad (slow models, 125 C, 3.0 V I/O, 10 pF) ran
       only 5.4 ns in 300 s of CPU, stepping 0.5 ps through the output edge.
       About 750 points at that rate can't run in CI or in a session, and a
       chip whose corner names a missing library stops CI's early check.
     - major
     - Time one point with the sign-off command's simulation first, set the
       solver options, state the run time, and commit the characterized
       Liberty with a rebuilt check.
     - The point was timed and does not end under any solver setting that
       was tried (record *Readout pad views*). No Liberty is committed, so
       no corner names a missing file and CI reads only the kit's views.
   * - R15
     - The command's reference check compares only with the kit's
       standard-cell libraries, its arcs check does not simulate the
       three-state disable arcs, and it measures capacitance on input pins
       only. A view with a pad pin of 0.1 pF or a disable arc 30% fast would
       pass. With no schematic named, logic and arcs stop on a missing
       subcircuit.
     - major
     - Name the kit's pad netlist as the schematic, and add a project check
       to make signoff that holds every shared delay, times its late derate,
       to at least the kit's times 1.05, and the pad pin's capacitance to at
       least the kit's. It must be seen to fail once on a bad input.
     - The schematic is named in the configuration of ``aucuba_io``. The
       comparison check (``pad/compare_views.py``) is in ``make
       checks-refuse``, where it passes the kit's own view and fails a
       0.1 pF pad pin and disable arcs 30% fast. It is not in ``make
       signoff``, since there is no view to compare.

Review of the spare cells
=========================

Release 1.2 adds spare cells to the base layers and a metal-only ECO stage
(*Aucuba-SPP design plan*, Spare cells). The plan of both was reviewed
before the layout, and five failing cases were found (R16 to R20). Row S1
is the case that the spare plan itself answers. Each row gives the test or
run that covers it on the layout of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A fix after the masks finds no cell of the kind it needs within
       reach, or repair has resized, buffered or clocked the spare it
       meant to use.
     - major
     - Spare groups of inverters, a buffer, NAND2, NOR2, AOI21, OAI21,
       MUX2, XOR2, the design's scan flop and tie cells on a 6 x 6 grid,
       with more groups at the control logic. Every logic cell within
       300 um of a group, every control cell within 200 um. Gates and ties
       dont_touch, flops free with every pin tied.
     - The floorplan check on the placed and the routed layout (groups,
       masters, ties, reach, no spare flop clocked), in CI and in ``make
       signoff``. Run spare_cells.
   * - R16
     - A dont_touch spare flop stops the tree builder (ODB-0370).
     - major
     - Only the spare gates and ties are dont_touch. The spare flops are
       left free with all pins tied, and the floorplan check confirms
       after the trees and repair that none was resized, moved into a
       tree or clocked.
     - The tree stage runs with the spares in (run spare_cells). The
       floorplan check on the routed layout passes, and its refusal case
       with a spare flop on a clock net fails as it should.
   * - R17
     - Spare flops outside the chains fail the floorplan check's scan
       count and the scan shift bench's total, and spares made before
       stitching stop the stitcher on a tied clock.
     - major
     - Spares are made after stitching. Both checks count spares apart
       and report them as their own figure.
     - Both checks pass with the spares counted apart (run spare_cells),
       and the refusal case with a real flop left off a chain fails.
   * - R18
     - A tightened utilization bound on the placed DEF fails CI, since
       that DEF comes before the clock trees and repair.
     - minor
     - The placed DEF keeps its own target (50.7% within 2 points). The
       specification's 52% within half a point is held on the routed DEF
       by a project check in ``make signoff``.
     - ``make check-routed`` in ``make signoff``. Its refusal case, a
       layout at 52.86% with every AOI22 twinned, fails as it should.
   * - R19
     - Sign-off cannot read the router's database, and a start rebuilt
       from the same files may differ from the release.
     - major
     - The ECO stage starts from the release's routed DEF and refuses a
       start whose component hash differs from the one that the patch
       names.
     - ``make eco-refuse``: a copy of the release DEF with one inverter
       moved a site is refused at the stage's first step.
   * - R20
     - An incremental route moves neighbours and clock trunks, so "only
       the touched nets" would be an untrue claim, and the clocks targets
       could move unseen.
     - major
     - The stage routes the patched nets alone in a scratch view that
       holds every other net as special wiring, and compares every net's
       wiring with the start afterwards.
     - Run eco_trial: the stage's comparison, the frozen figure
       nets_rerouted, the sign-off clocks check and the project's clock
       tree check on the variant.

Review of the read-back lost fix
================================

Release 1.3 adds the read-back lost flag and VERSION 0x0A52 in metal alone,
on the spare cells of release 1.2 (*Aucuba-SPP interface*, Changes in
release 1.3, and *Aucuba-SPP design plan*, Read-back lost fix). Rows R21 to
R25 are the hazards that the fix was planned against. The change and its
RTL patch were then given to a reviewer with the requirements and the plan
alone, before the netlist patch was written. Rows R26 to R30 are what that
review found, with the fix that followed. Each row names the test or run
that covers it on the fix's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R21
     - A fix run under a file that includes the chip's configuration keeps
       logic and compares against the base synthesis, RTL and testbench,
       and setting those again is refused.
     - major
     - The chip's implementation settings moved into an include that sets
       no design, files or frozen layout. The fix has its own sign-off
       file with its own design description, synthesis and frozen table.
     - The fix's own sign-off file and its full run (release_1_3).
   * - R22
     - A flop off every chain breaks full scan unseen, since spares are
       counted apart. A flop on chain 1 or 3 unbalances the chains, and a
       ninth load on a clock leaf, scan_en group or reset net fails
       fanout.
     - major
     - The flag's flop is stitched at the end of chain 2 (2,618 flops, now
       2,619 like chains 1 and 3). Its clock leaf had 7 loads and its
       reset net 6, and the full scan_en net gave a load to a spare
       buffer.
     - The scan check and scan shift on the fix's netlist, and the
       electrical check of the full run.
   * - R23
     - Cases that only read the flag with room in the queue pass with the
       fill and BIST exemption left out or applied to register reads too,
       and the base cases still expect 0x0A51.
     - major
     - Every flag case first leaves four records waiting with tok_in low.
       The cases are generated again from the patched model.
     - The fix's bench on the patched RTL and on the fix's netlist
       (gatesim), and the ten faults of the new logic.
   * - R24
     - The stage stops when a used spare empties its tie net.
     - minor
     - Every tie net keeps at least one load. The stage refuses a patch
       that would leave a tie cell alone on its net.
     - ``make eco-refuse-tie``, in the fix's own checks of ``make
       signoff``.
   * - R25
     - The new paths from the sys domain need hold through the
       inter-clock uncertainty, which spares give only in small steps.
     - major
     - The hold of each new endpoint was budgeted from the release's
       sign-off SPEF before the patch. The table decode is taken behind
       its existing hold delay cell, and no spare delay was needed.
     - Slack at the fast corner in both modes (run readback_lost_fix).
   * - R26
     - The patched RTL alone fails the bench, since the model still
       expects VERSION 0x0A51. The config case already drops a read with
       four waiting but never reads 0x003 afterwards, so a flag stuck at
       0 would pass.
     - major
     - Model and case generator patched with the RTL, and cases that read
       0x003 after each drop.
     - The fix's bench, and the faults set_stuck_0 and read_stuck_0.
   * - R27
     - The project's scan and floorplan checks stop on a spare flop that
       sits on a chain, and the scan shift bench counts it apart from
       the chain it is on.
     - major
     - The checks read the used spares from the patch, so a used flop may
       be clocked and on a chain, and an unused one still fails.
     - The checks on the fix's layout, and the refusal case with a
       clocked unused spare.
   * - R28
     - "A register read" leaves reads of unused addresses and of
       coefficients at or above FIR_TAPS open, although each queues a
       record of 0 and so can be lost.
     - minor
     - The interface states that a read of any address outside the two
       tables sets the flag when it is dropped.
     - No case of its own. The RTL and the model set the flag for every
       read outside the tables by one term.
   * - R29
     - The specification does not say at which edge a record stops
       counting as waiting, so a bench cannot predict the flag for a read
       at that edge.
     - minor
     - The interface states that a record stops counting at the edge that
       puts its first byte on out_data.
     - No case at that exact edge. The cases drop reads well before a
       turn.
   * - R30
     - The rules leave open what the resets do to the flag, and whether a
       queued read of 0x003 whose record is then discarded has cleared it.
     - minor
     - The interface states that discarded records never set the flag and
       that such a read has cleared it.
     - The resets cases (both seeds) and the faults
       cleared_by_sys_reset and kept_through_core_reset.

Review of the power recovery
============================

Release 2.0 changes the base layers for power (*Aucuba-SPP design plan*,
Power recovery on new base layers). Each common-mode delay line becomes four
banks of eight entries written in turn, register groups that are idle most
of the time get clock gates in place of their enable multiplexers, and the
power virus gives strips four apart different values. Rows R31 to R38 are
the hazards that the change was planned against. The change was then given
to a reviewer with the requirements and the plan alone, before the RTL was
changed. Rows R39 to R48 are what that review found, with the fix that
followed. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R31
     - Banks chosen by strip index leave a group out of order after a
       drain cut short by a new frame (two triggers 131 sys_clk cycles
       apart: strips 67 to 95 leave one place off).
     - critical
     - A 2-bit count of the line's own pushes, samples and drains alike,
       picks the written bank and the exit. The engine is order-free.
     - The bench on the RTL and the netlist (run release_2_0). The fault
       ``bank_from_strip_index`` fails the frames, cmode, refused and token
       runs, so no further case was needed.
   * - R32
     - Bank gates without the test enable leave three banks of each line
       unclocked in scan shift and break the chains.
     - critical
     - Every bank gate is the clock gate wrapper with scan_en as its test
       enable.
     - The scan shift simulation through every chain on the final netlist
       (run release_2_0: 10,490 flops).
   * - R33
     - Power compared unlike for like claims a gain the design didn't make.
     - major
     - The goal stands on the sign-off's own ``power_mw`` of a whole run.
       Trials of both releases are taken by one script.
     - The ``power_mw`` goal in the chip's sign-off file (51.28 mW in run
       release_2_0); the trial tables in the record *Power recovery*.
   * - R34
     - The selects and gates add 0.2 to 0.3 points against 0.22 left.
     - major
     - Area is found in the design and judged at placement, projected to
       routed.
     - Area at placement in the record *Power recovery*, and the routed
       utilization check in ``make signoff`` (52.33% in run release_2_0).
   * - R35
     - A hand-edited model that drops the fill and BIST exemption agrees
       with an equally wrong RTL.
     - major
     - Release 1.3's patches applied as they are, and the cases compared
       word by word with release 1.3's.
     - ``make compare-cases`` (only VERSION words differ) and the ten
       faults of the flag carried over.
   * - R36
     - A tree measure judged at placement shows nothing.
     - major
     - Gates, bank count and trees are judged on trials through the clock
       trees of both releases.
     - The clock-tree trials in the record *Power recovery*.
   * - R37
     - A virus with equal values four strips apart under-states the banked
       lines' power.
     - major
     - A new virus with strips four apart different.
     - The virus run's toggle table (bank Q toggles 0.72 to 0.81 per bank
       clock edge) and the power by unit under both viruses on release
       2.0's layout (record *Release 2.0*).
   * - R38
     - The clock tree buffer count moves with placement, so its area can't
       be counted on.
     - minor
     - No area is counted from the trees.
     - The trials' buffer counts and the routed utilization check; the
       record *Growth of the core_clk tree at release 1.2*.
   * - R39
     - Every ADC bit changing on every sample forces code(s+2) = code(s),
       so no set of ADC codes in strip order can make strips four apart
       differ. A FIR keeps that period.
     - major
     - The ADC codes stay as today's and per-strip pedestals make the
       values entering the lines differ four strips apart.
     - ``make virus-properties`` (and its refusal of the old virus), and
       the bank Q toggles in the virus run's toggle table.
   * - R40
     - Against release 1.3's own virus, a new virus that changes the data
       moves release 1.3's line power too, so a comparison across viruses
       is not like for like.
     - major
     - Release 2.0 is also measured under the old virus, and release 1.3's
       trials are taken under the same script.
     - The power by unit under both viruses on both releases' layouts
       (record *Release 2.0*) and the trials of both releases under both
       viruses (record *Power recovery*).
   * - R41
     - By estimate the banks save about 8.7 mW, short of the 10.3 mW that
       the target needs, since the lines' data toggles 0.79 per edge, not
       0.9.
     - major
     - Clock gates on idle register groups add their clock and tree power
       to the saving, each measured through the clock trees.
     - The trials through the clock trees (record *Power recovery*) and
       the ``power_mw`` goal, met in run release_2_0.
   * - R42
     - The selects as mux4 cells, the gates and the counts add about 9,980
       um2 (0.36 points, 52.64% against a bound of 52.5%). A gate shared by
       registers with different write strobes removes no multiplexer.
     - major
     - The exit is an AND-OR of the bank tails under the one-hot bank
       pushes. Gates are placed per register with its own write strobe.
     - Area at placement and the routed utilization check.
   * - R43
     - The ADC capture's registers load in different phases; one gate on
       "phase not 1" keeps ``smp_valid`` high through phase 1, which makes
       a phantom sample.
     - major
     - One gate per identical enable, with ``smp_valid`` left ungated.
     - The bench on the RTL and the netlist, and the sign-off's RTL check.
   * - R44
     - A gate whose enable leaves out a clear branch (the trigger FIFO's
       pointers cleared while the core is down) never clocks the clear, so
       a stale header goes out after a core reset alone.
     - major
     - Every synchronous clear or flush is part of its gate's enable.
     - The resets runs of the bench, and the sign-off's RTL check.
   * - R45
     - A register with an asynchronous reset behind a gate that is closed
       in reset stays X in a four-state simulation that starts in reset,
       and the X reaches busy.
     - minor
     - The domain's reset is part of each new gate's enable, as the
       register file's gate already has it.
     - The four-state bench.
   * - R46
     - Gates on sys_clk sit at the 3:1 crossing and add 0.26 to 0.43 ns to
       their branch, against a hold budget that carries 0.35 ns of
       uncertainty.
     - major
     - The tree builder balances the gated branches. Hold across the
       crossing is checked at the fast corner in both modes.
     - Slack at the fast corner and the clock tree check on the final
       layout.
   * - R47
     - Frame-gap cases added inside an existing run shift every later word
       and random draw, which defeats the word-by-word comparison.
     - minor
     - No case was added, since the existing runs catch the strip-index
       fault (R31). VERSION words are told apart by their position.
     - ``make compare-cases``.
   * - R48
     - Gating the register file rewrites ``cfg_regs`` and changes the fault
       patches' context, so a patch fails or lands on the wrong line.
     - minor
     - The fault patches are written again against the gated register
       file and applied without fuzz by the sign-off.
     - The sign-off's faults check: all eleven faults caught (run
       release_2_0).

Review of release 2.1 (production test patterns)
================================================

R49 to R53 come with the change. R54 to R66 were found by the reviewer of
the change, who had the requirements, the plan and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R49
     - BIST cannot start in test mode: with both trees on the core_clk pad,
       ``core_phase`` never finds the sys_clk phase (its toggle changes on
       every edge, so the phase stays at 2), and no packet is accepted. A
       program that keeps test_mode high loses the memory test.
     - major
     - The tester program ends with a functional block at 3:1 that starts
       the BIST, waits for busy to fall and reads BIST_STATUS back.
     - The functional block replayed from the STIL file through the final
       netlist (``make pattern-replay``), and ``make functional-check``
       on the RTL and the netlist.
   * - R50
     - bist_en, one scan flop on every macro's BIST_EN, changes at the last
       shift edge on about half of random-fill patterns. The kit forbids an
       access next to that change, and the models don't show it.
     - major
     - The generator takes a macro's contents and outputs as unknown after
       such an access and loads bist_en's downstream neighbour at its
       value. A monitor on the macro pins fails the replay on such an
       access.
     - The BIST_EN rule checked on every pattern (``make atpg-checks``)
       and the replay's macro monitor (``make pattern-replay``), with
       their bad inputs (``make atpg-checks-refuse``,
       ``make pattern-refuse``).
   * - R51
     - About 62,000 faults show only in shift (scan inputs and enables,
       clock pins, the scan_en tree). Classed untestable they cap the
       coverage (near 79%, R56), and classed redundant they inflate it.
     - major
     - They are fault-simulated through the chain test and every pattern's
       shifts and counted in a row of their own.
     - The shift fault simulation (``make shift-faults``) and its row in
       the class table (``make coverage``).
   * - R52
     - test_mode forces the readout output enable on, so a stuck-at-1 that
       drives the shared bus at all times changes no strobe in the scan
       patterns.
     - major
     - The functional block strobes the ten readout pads at high impedance
       whenever the chip is not granted. Faults that test_mode hides count
       against the coverage in a row of their own.
     - The functional block's Z strobes and its bad input with the
       enables forced on (``make functional-check-refuse``), the hidden
       row of ``make coverage``, and the named injection of the enable
       buffer stuck at 1 (``make fault-injection``).
   * - R53
     - 200 random injections miss a 1% class of over-claims 13% of the
       time.
     - major
     - Injections are drawn by detection route, and the claimed coverage
       less the rule-of-three bound must still reach 97%.
     - ``make fault-injection``: the draw by route and the coverage less
       its bound.
   * - R54
     - scan_en and the reset pads switch between shift and capture, but no
       mode times their change. A capture cycle that drops scan_en with the
       clock pulse shifts instead of capturing on silicon, while a
       zero-delay replay passes.
     - major
     - scan_en, test_mode and the resets change only in cycles without a
       pulse, one on each side of every capture. A lint of the STIL file
       fails a cycle that changes them with a pulse.
     - The STIL lint (``make stil``) and its bad input (``make
       pattern-refuse``), and ``make scan-enable-timing``.
   * - R55
     - The flops' and gates' setup and hold arcs carry no scan-enable
       condition, so shift already times the functional paths and capture
       repeats its figures. A plan that expects new hold misses in capture
       looks at the wrong hole (R54 is the hole).
     - minor
     - The capture record compares capture with shift and func path by
       path.
     - ``make mode-compare`` (record *Capture mode on release 2.0's
       layout*).
   * - R56
     - A shift row defined by pin type takes about 13,600 stuck-at-1 faults
       on the scan_en nets, which only capture can show, and the scan-enable
       faults of flops whose D and scan input carry one signal, which
       nothing can show. R51's cap is about 79%, not 89%.
     - major
     - Every fault is tried in capture and simulated in shift, and enters
       the shift row only when a shift detects it. The scan-enable faults
       of those flops are redundant by proof.
     - The scan_en stuck-at-1 row of ``make coverage``, the proved SCE
       faults in its redundant class, and the SCE stuck-at-1 sample that
       the chain test alone must not detect (``make shift-checks``).
   * - R57
     - Patterns that load the BIST controller idle leave the BIST ports'
       logic (about 3,100 faults) untestable.
     - major
     - Patterns through a macro may also load the controller running with
       bist_en and its downstream neighbour at 1.
     - The BIST-port row of ``make coverage`` and the macro route of the
       generator.
   * - R58
     - Faults seen only through a macro (about 6,800) classed blocked, or a
       good value known against a faulty unknown counted as detected,
       overstate the coverage.
     - major
     - A fault whose paths all cross a macro is never structurally
       undetectable. Known against unknown is not a detection and has a
       row of its own.
     - The rows of the logic around the macros and of the possible
       detections in ``make coverage``.
   * - R59
     - Without a capture with a reset pad asserted, about 1,600 stuck-at-1
       faults on the reset paths are never detected.
     - moderate
     - Patterns may hold a reset pad low in the capture window, with
       bist_en at 0.
     - The patterns with a reset pad low and the reset tree row of
       ``make coverage``.
   * - R60
     - A passing BIST_STATUS word never puts a 1 on some readout lanes, so
       the scan-out muxes' functional inputs of those lanes are not
       exercised.
     - moderate
     - The functional block also reads a register whose word has a 1 and a
       0 on every lane.
     - ``make functional-check`` and the named injection of a scan-out
       mux's functional input stuck at 0 (``make fault-injection``).
   * - R61
     - A two-state replay reads an undriven pad as 0, so a high-impedance
       strobe passes whatever the enable does.
     - moderate
     - The replay compares each readout pad's output enable at a Z strobe.
     - The replay's and the functional bench's enable compare, with the
       bad inputs of ``make functional-check-refuse`` and
       ``make pattern-refuse``.
   * - R62
     - With 100 injections per route the bound is 3% of the detections,
       so coverage after the bound reaches 97% only if the claim is 100%.
     - moderate
     - The sample of each route is sized from the claimed coverage, routes
       partition the detections, and the undetectable sample is drawn from
       the proved classes.
     - ``make fault-injection``: sample sizes from the claimed coverage,
       undetectable sample from the proved classes.
   * - R63
     - In shift every bank gate of the delay lines is open, so the line
       flops clock at 20 MHz against 5 MHz per bank under the virus, and a
       quieter fill removes only the data part.
     - moderate
     - Shift power is measured with the fill as generated and with a quiet
       fill, and the drop is judged against the virus's hot spots, with a
       10 MHz shift as the second fallback.
     - ``make shift-power`` and ``make shift-power-compare`` (record
       *Scan shift: power by unit and static drop*).
   * - R64
     - Chain 0 is two flops shorter than the others. A replay that reads
       the STIL with the writer's own code passes a padding error that
       every tester pattern would then show.
     - moderate
     - The replay's reader shares no code with the writer, and pads chain
       0 as IEEE 1450 does. A file padded at the other end must fail.
     - The separate reader of ``atpg/stil_read.py`` and the bad input
       with chain 0 padded at the other end (``make pattern-refuse``).
   * - R65
     - bist_en changes at the last shift edge exactly when it differs from
       its downstream neighbour. A monitor that fails any access next to a
       change fails every pattern (BIST_EN toggles in every shift), and one
       that ignores shift misses the case of R50.
     - minor
     - The monitor ignores shift edges but the last, and fails a capture
       access after a change at the last shift edge and a change at a
       capture edge next to an access.
     - The replay's macro monitor with its bad input (``make
       pattern-refuse``) and the generator's rule (``make
       atpg-checks-refuse``).
   * - R66
     - The program lacks the test setup, the final unload, and the steps
       between scan and function: clocks stopped and resets low while
       test_mode falls (else rst_n takes a synchronizer stage that holds
       scan data), chip_id before the reset release, resets released away
       from edges, the two clocks aligned.
     - minor
     - These steps are in the program and in the integration notes, and
       the functional block runs from an unknown start in the four-state
       simulator.
     - The program's steps (*Aucuba-SPP integration notes*, Production
       test program) and the functional block from an unknown start in
       the four-state simulator (``make pattern-4state``).

Review of release 2.2 (deep-buffer derivative Aucuba-SPP-D)
===========================================================

R67 to R70 come with the change. R71 to R74 were found by the reviewer of
the change, who had the requirements, the plan and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R67
     - A two-cycle read with a multicycle exception on the wrapper's read
       register also covers the BIST's reads, which the same register
       takes one edge after the access. The BIST read then misses by 0.1
       to 0.36 ns at the slow corner behind the exception. "No access in
       between" is also false, because the ring writes the bank that
       phase 2 reads in phases 0 and 1.
     - major
     - The read stays single-cycle for both kinds of read. Each bank's
       clock pins are taken early from the tree (``flow/macro_clock.tcl``),
       A_BIST_CLK on the same buffer as A_CLK, the macro pins counted in
       the skew. No exception is written.
     - The read budget table (plan, Deep-buffer derivative), the slack and
       exceptions checks of the derivative's sign-off, the clock tree
       check with the macro pins, and the bist run on its final netlist.
   * - R68
     - The tables take the BIST port on address bit 8 low, so a 10-bit
       March reads them again at 512 to 767 against the wrong expectation
       and fails every good die.
     - major
     - On the derivative the tables and mbist's check of their data decode
       on bits 9 and 8 both low, and the March ends at 1,023.
     - The bist run on the derivative (all eight pass bits), its
       ``tables_bit8_only`` fault, and the functional block's replay.
   * - R69
     - The chip keeps 0.014 points over 97% after its injection bound, so
       the same draw leaves the derivative no margin.
     - major
     - The derivative's injection sample is sized before the run for a
       bound of about 0.6%.
     - The derivative's injection record, with routes, sample sizes and
       bound: 1,740 sampled detections all miscompared, bound 0.599%,
       97.797% after it (run release_2_2_deep).
   * - R70
     - Two dies under the cell name aucuba_chip collide in a shuttle merge
       and in an integrator's libraries.
     - major
     - The derivative's views carry the name aucuba_deep_chip.
     - ``make deep-views`` and the structure name check with its bad input
       (``make gds-names``, ``make gds-names-refuse``).
   * - R71
     - The plan's read budget leaves out the bank's clock landing late
       against its read flops (0.10 ns on the chip's tree), the enable mux
       as synthesized (a21o, 0.17 to 0.22 ns) and CRPR. On a tree like the
       chip's the four banks would sit at -0.12 to -0.24 ns, and an early
       clock of 0.15 to 0.20 ns leaves the worst bank at -0.05 to 0.00 ns.
     - major
     - The hook chooses each bank's feed by the read slack of that bank
       (0.15 ns at placement's estimate, at most 0.4 ns early), and the
       skew is quoted with the macro pins.
     - The derivative's routed timing (worst read +0.087 ns at the slow
       corner, ``make deep-bank-reads``) and the clock tree check (core_clk
       skew 0.442 ns with the macro pins), runs deep_first and
       release_2_2_deep.
   * - R72
     - On the derivative the ring never runs out of room before the
       trigger FIFO is full: every stored part belongs to a held event of
       at most 128 words, so at a part start at most 15 x 128 = 1,920
       words are used. The chip's "room at its edge" case then fails, and
       mutants that only widen the room test change no reachable output.
     - major
     - The cases are made for each chip. On the derivative the edge case
       fills one pipeline to exactly 1,920 words with 16 back-to-back
       alternating-hit triggers, with no overflow and busy from the
       trigger FIFO alone. The bound is stated in the interface.
     - The overflow run on the derivative and the derivative's mutants
       check.
   * - R73
     - Renaming the top cell alone leaves the seal ring, fill and via
       structures (40 of them on the chip) under the same names in both
       GDS files, so a merge gives one die the other's seal ring.
     - major
     - Every structure of the derivative's GDS that is not a kit cell gets
       the prefix aucuba_deep_chip\_. The Liberty library and cell and the
       LEF macro and FOREIGN follow the name, and the view read-back
       compares the renamed GDS with the flow's shape for shape.
     - ``make deep-views`` (the read-back's names and layout steps) and
       ``make gds-names-refuse`` (a top-only rename must fail).
   * - R74
     - A 6 x 6 spare grid on the 1,811 um core leaves a corner cell 302 um
       from every group, over the 300 um reach.
     - minor
     - Seven groups a row and six a column (280 um at most by the grid),
       53 groups, 668 cells, 1.66% of the placed cells (the chip has
       1.55%).
     - The floorplan check on the derivative's placed and routed layouts
       (worst 293 um, a grid point moved off a bank).

Review of release 2.3 (at-speed transition test)
================================================

R75 to R78 come with the change. R79 to R83 were found by the reviewer of
the change, who had the requirements, the plan and the change alone. R84
to R87 were found by a second reviewer, who had the requirements, the plan
and the proof pass that classes faults redundant at speed, which the
first results called for.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R75
     - Crediting the scan path's transition faults to the chain test
       claims 48,348 faults that nothing detects: a slow scan enable pin
       never reaches a strobe, since scan_en changes only in dead cycles,
       and a slow scan data pin is still sampled right 50 ns later.
       Counted against, they hold the coverage near 83%.
     - major
     - The scan path's faults form a class of their own outside the
       at-speed figure (static in operation); clock pins stay in.
     - The transition classes report (``make transition-coverage``) and
       the injection record, which samples no scan path fault.
   * - R76
     - With zero-delay macros the derivative's early bank clocks hand the
       read register the next read's word and fail a good netlist, and
       the bank reads, the first paths to fail as the period shrinks, can
       never fail.
     - major
     - The timing simulation takes the macros' Liberty clock-to-output
       delays at the slow corner, the sample has bank reads, and the cut
       period comes from static timing without derate and uncertainty.
     - ``make timing-sim``, ``timing-sim-cut`` and
       ``deep-timing-sim-banks`` (record *Transition patterns at speed
       in the timing simulation*).
   * - R77
     - The STIL reader refuses every test_mode fall with a reset pad high,
       and dropping the rule lets a load with a second synchronizer stage
       at 0 reset a domain.
     - major
     - test_mode may fall with the reset pads high only after a load that
       releases all four stages, or the first stage released and the
       second asserted for a burst that launches a reset release; the
       reader checks it from the loaded values.
     - The reader on both chips' files and its bad inputs (``make
       pattern-refuse``).
   * - R78
     - The reset network, the readout enable and the scan-out muxes'
       functional inputs are not reached by a burst with both
       synchronizers loaded released and the pads unstrobed.
     - major
     - Reset-release launches; what no burst reaches is ATPG untestable
       at speed with its reason and counts against the coverage.
     - The classes report (reasons no launch and pads only).
   * - R79
     - Only the first edge of a burst launches. A core_clk to sys_clk
       crossing, which func times from the third core edge to the sys
       edge 8.333 ns later, is launched at 0 ns in the aligned burst and
       captured at 25 ns, so no crossing fault can be credited, and a
       read of a word written earlier in the burst launches at a later
       edge.
     - major
     - Not made in this release. These paths rest on static timing in
       func at both corners. The injection takes a launch edge from the
       pattern (default the first) for when the generator gives one.
     - Open, listed in the README and in *Aucuba-SPP production test*,
       Not targeted.
   * - R80
     - A clock pin's slow-to-fall injected as "old value held after the
       launch" loses the launch pulse, like its slow-to-rise, while the
       generator loses the next edge; correct claims would read as
       over-claims.
     - major
     - The injection takes the clock pins and the pulse rules from the
       generator's own burst model, and a slow-to-fall injected as a lost
       launch edge is a bad input.
     - ``make transition-injection-refuse``.
   * - R81
     - The classes move the figure without saying so: clock pins are 12%
       of the denominator, reset assertion is never launched, and about
       1,270 faults lie behind inputs held through a burst.
     - minor
     - The report shows the clock pins by class and rows by site and
       region. The proof model takes the input pads afresh in each frame,
       so paths from the pads stay counted against, and the reset network
       and "no launch" pins are left out of the proof pass.
     - The classes report and the proof pass's canaries (record
       *At-speed transition patterns*).
   * - R82
     - The plan's 216 mW scales scan shift, whose clock gates are all open
       and 9.5 mW of which is pads. From the capture cycles (0.29 to 0.39
       nJ an edge) a burst draws about 35 to 50 mW and drops 5 to 6 mV at
       1.25 times, so the estimate cannot catch a window that missed the
       launch edge.
     - minor
     - The measurement is checked against the band from the capture
       energy.
     - Record *Transition bursts: power and static drop* (core burst 60.6
       mW with pads, worst drop 8.72 and 9.73 mV).
   * - R83
     - The lint checks only the test_mode fall. A test_mode rise with a
       clock pad high makes an extra edge, and the burst tables' periods,
       pulse widths and sys phases are not checked.
     - minor
     - Lint rules for the rises and the burst tables, each with a bad
       input.
     - ``make pattern-refuse``.
   * - R84
     - The proof pass's soundness check draws only detected faults, so it
       cannot see a model that is narrower than operation where the
       bursts are narrow too. The first model held each input pad over
       both frames and classed 1,159 faults on the paths from the ADC,
       cmd_in, tok_in and reset pads redundant, and its sample passed.
     - high
     - The pads are free in each frame, and the check adds 80 canaries
       (the D pins of the first flops behind the data input pads). A model
       with the pads held is refused by it.
     - ``make transition-atpg-checks`` (78 faults without a solution in
       the held model) and record *At-speed transition patterns*.
   * - R85
     - The reset-release routes detect 682 faults and get about one draw
       in a sample of 300.
     - medium
     - At least 30 faults of every route are drawn besides the 300 (597
       faults on the chip, 582 on the derivative). Fixing the model's
       inputs to the detecting pattern was not done.
     - The proof pass's log.
   * - R86
     - The change quoted about 18,368 bank faults, but the first pass
       classed 31,180 redundant and the target rested on the rest.
     - high
     - Both chips rerun on the final model, with the redundant faults by
       unit and pin.
     - Record *At-speed transition patterns*.
   * - R87
     - The pass classed redundant what the plan counts against: faults
       that test_mode hides (the readout enable's input, the scan-out
       muxes' selects), "no launch" pins and the reset network.
     - medium
     - The pass leaves these out, and the class keeps release 2.1's name
       with a reason of its own, shown apart in the table.
     - The classes report, which refuses a hidden fault classed
       undetectable.

Also read and found sound: the mode switch with both clock pads low (the
kit's mux has no opposing drive with equal data inputs); func times every
burst, and its only exceptions are on inputs that hold still; the load
rule is checkable from the chain positions of the four stages; the BIST_EN
rule in the bursts; the kit's SRAM model has a clock-to-output path that
SDF can annotate; the proof model is wider than the bursts and operation
at the flops, pads, clocks and macros, and two edges observe every effect
of a fault that lasts one period; the delay-line banks are never clocked
on consecutive edges from any state.

Review of release 2.4 (repairs at the pins and reset assertion timing)
======================================================================

R88 to R92 come with the change. R93 to R99 were found by the reviewer of
the change, who had the requirements and the change alone, and who ran
directed benches of their own on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R88
     - tok_out was cleared by the synchronized sys reset, so a chip held
       in reset ended every token on the shared bus, not only its own,
       and all chips stopped sending until the owner's time-out.
     - critical
     - tok_out has no reset of its own and takes tok_in while the reset
       is held, the first two edges after the pad rises included.
     - Bench ``+test=resets`` (tok_out checked against the tok_in of the
       edge before at every edge held in reset, grant pulses 7 cycles
       after the fall and at the first and second edge after the rise)
       and ``+test=config`` (test mode).
   * - R89
     - A trigger sampled at the edge after core_rst_n fell, with the pad
       falling more than one core period into the cycle, was taken,
       started the 128-cycle spacing and was cleared an edge later, so
       the next trigger was refused as well.
     - major
     - Acceptance also needs the core's ready flag one core period before
       the edge, so such a trigger is refused in whichever core period
       the pad falls and starts no spacing.
     - Bench ``+test=refused`` (falls 5, 14.6 and 20 ns after an edge,
       a trigger 80 cycles later accepted).
   * - R90
     - A shorter LATENCY taken while a frame still ran started a frame
       over it: two triggers shared one part, the chip stayed one record
       behind for good and a BIST never ended.
     - critical
     - A LATENCY write takes effect once no trigger waits for its frame
       and no frame runs, so frames never meet.
     - Bench ``+test=collide`` (LATENCY 255, then 4, a trigger at E+315,
       then a BIST start that must end within 3,000 cycles on the chip
       and 5,000 on the derivative).
   * - R91
     - A read completing in the first 15 cycles of a turn joined it,
       giving 262 words and 1,050 cycles against the stated 1,049, and the
       stated terms added up to 1,046.
     - major
     - A turn sends the read-backs waiting at its grant edge. The bound is
       1,046 cycles from the grant cycle to the tok_out cycle, and the
       bus owner's time-out is N x 1,046.
     - Bench ``+test=token`` (a fifth read 0, 7 and 14 edges into a turn
       behind four reads and a 257-word record; turns counted inclusive).
   * - R92
     - No corner or mode timed the reset assertion from the synchronizers
       through the clear arcs into the macro pins and the other clock's
       registers, which the plan's claim for assertion (R5) rests on.
     - major
     - An own check times them at both corners on the sign-off layout
       and parasitics, and ``make signoff`` fails on a negative slack.
       The slow corner misses on both chips, which is not mended.
     - ``make reset-assertion-timing`` and its refusal (record *Reset
       assertion timing*). Mended in release 2.5 by R100.
   * - R93
     - A sys reset that asserts during the chip's own turn, or at the
       edge that takes its grant, still ends that token without a tok_out
       pulse.
     - minor
     - None. This is the specified behaviour (*Aucuba-SPP interface*,
       Resets, sys_rst_n alone), and the owner's time-out reissues the
       token. Passing it on would change what is not part of the repair.
     - Bench ``+test=resets`` (the cut turn gives no tok_out).
   * - R94
     - The reviewer found triggers accepted and their entries cleared when
       the pad falls in the first core period of a cycle.
     - none
     - None. Those triggers were sampled at the edge before the pad fell,
       so they are accepted and then discarded by the reset, and they
       start the spacing as specified.
     - Bench ``+test=refused`` (the trigger sampled before a fall is
       followed 80 cycles later by one that must be refused).
   * - R95
     - Under triggers at the minimum spacing a new LATENCY never takes
       effect, since a trigger always waits or a frame runs, while a read
       returns the written value.
     - minor
     - None. The rule and the read-back are stated in the interface, and
       the README lists the hold-off among the weaknesses. A narrower
       rule (apply a value that cannot meet the running frame) was not
       made.
     - Not covered by a bench run; the model holds the written value back
       by the same rule in every case.
   * - R96
     - The ready flag one core period late is a new core_clk to sys_clk
       path into the acceptance and the trigger FIFO's clock gate
       enables, with an 8.333 ns budget and a same-edge hold check.
     - minor
     - Timed by the sign-off in func at both corners as every related
       crossing.
     - Sign-off slack on both layouts (runs release_2_4 and
       release_2_4_deep: setup +0.132 and +0.063 ns, hold +0.089 and
       +0.078 ns) and the crossings item of the full sign-off.
   * - R97
     - tok_out without a reset is unknown until the first edges after
       power-up, a tok_in level held during a reset now passes
       downstream, and the reset pad in test mode no longer clears it.
     - minor
     - The interface states the grant rule during a reset and in test
       mode. A level held high on tok_in is the bus owner's grant and is
       passed on as such.
     - Four-state bench (``make bench-4state``: tok_out never unknown
       once the reset has acted) and the test-mode steps of
       ``+test=config``.
   * - R98
     - With the read-back rule a read that completes during a turn waits
       up to one token rotation, and a burst of reads reaches the
       read-back lost flag sooner.
     - none
     - None. The turn bound needs it, and the interface states it.
     - Bench ``+test=token`` and the read-back lost runs of
       ``+test=config``.
   * - R99
     - The change came without the documents' rules for the bound, the
       read-backs of a turn, tok_out in a reset, LATENCY and the refused
       trigger.
     - major
     - The interface and the integration notes state them.
     - *Aucuba-SPP interface*, Resets, Triggers and frames and Readout
       bus.

Also read and found sound: the BIST's idle conditions, the event
numbering, the width of the read-back count, frames after the LATENCY
repair (3,000 random triggers at spacings of 128 to 528 with random
LATENCY writes, no overlap) and idle token passing across every reset
edge (22 offsets of the pad's fall and rise).


Review of release 2.5 (synchronous reset)
=========================================

R100 is the change. R101 to R113 were found by the reviewer of the change,
who had the requirements and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R100
     - With the reset on the clear pins, the assertion ran through reset
       trees of 3.7 to 4.5 ns and the clear arcs, and the cleared outputs
       missed the next capturing edge at the macro pins, the other clock's
       registers, clock gate enables and the readout pads by up to 3.6 ns
       at the slow corner (R92).
     - major
     - Every register takes the synchronized reset at D, and every clear
       and preset pin is tied. The reset nets are ordinary paths that the
       sign-off times. Assertion comes one edge later, which the interface
       states.
     - ``make reset-assertion-timing`` (no clear pin driven, reset paths
       by class) and the sign-off's slack on both layouts (record *Reset
       assertion timing*).
   * - R101
     - phase_ok_late had no reset and fell one core edge after phase_ok.
       With phase_ok cleared an edge later, a trigger sampled at the edge
       after a core reset fall in the last core period of a cycle was taken
       and started the spacing.
     - major
     - phase_ok_late takes the core reset, so it falls at the same edge as
       phase_ok, which is the edge at which it fell before the change.
     - Bench ``+test=refused``: the run with the fall 20 ns after an edge
       failed before the fix. Added runs put the trigger at the second and
       third edge after the fall in each core period, each followed 80
       cycles later by a trigger that must be accepted.
   * - R102
     - A grant taken in the edges before the reset holds starts a turn that
       the reset then cuts without a tok_out pulse.
     - minor
     - None. As R93, this is the specified behaviour, now at the second
       edge after the fall, and the owner's time-out reissues the token.
     - Bench ``+test=resets`` (tok_out against tok_in at every edge held
       in reset, a sys reset at each byte of a word).
   * - R103
     - Exact cycle counts after a pad falls ignore that the first stage may
       take a change one edge late.
     - minor
     - The interface counts from the sys_clk cycle in which the pad
       changes, and says that a change inside the first stage's setup and
       hold window may be taken one edge later.
     - *Aucuba-SPP interface*, Resets. Bench ``+test=resets`` (falls at
       several offsets in the cycle).
   * - R104
     - Every flag that one domain takes from the other now falls an edge
       later, which the minimum reset length must still cover.
     - major
     - The minimum length stays at 8 sys_clk cycles, which covers the extra
       edge.
     - Bench ``+test=resets`` on both chips (each reset alone and both
       together at the minimum length in each core phase and each byte of
       a word, with frames in flight, and resets of random length and time
       after random traffic).
   * - R105
     - With no clear pin acting, the outputs are unknown until both clocks
       have run with the pads low, at power-up too.
     - minor
     - The interface states that both clocks must run while either reset is
       low, at power-up too. The integration notes give the edges.
     - Four-state bench (``make bench-4state``, no control output unknown
       after reset).
   * - R106
     - In test mode the reset pads reach the registers' D logic through the
       bypass muxes, so these paths need constraints in capture, and the
       5 ns bound must name only the first stages.
     - minor
     - None needed. Capture times every input to register path, func holds
       test_mode at 0, and the 5 ns bound names the first stages' D pins
       alone.
     - Sign-off items constrained, exceptions and slack in capture and func
       on both layouts.
   * - R107
     - The at-speed bursts launch only a reset release, not an assertion.
     - minor
     - None. A release launched in a burst is now a data transition from
       the second stage to the registers, and the assertion path is the
       same net, timed by the sign-off.
     - Not covered by a burst. The transition patterns' own figures
       (record *Release 2.5*).
   * - R108
     - In the RTL an unknown reset takes the else branch, while in the
       netlist a reset folded into the D logic stays unknown.
     - minor
     - None. The four-state bench runs the RTL, and the sign-off's gate
       simulation runs the bench on the netlist in two states.
     - Four-state bench on the RTL. No four-state run of the netlist was
       made.
   * - R109
     - A register that takes the reset behind a clock gate that is closed
       during reset is never cleared.
     - major
     - Every gate in front of reset registers has the reset in its enable.
     - ``make reset-assertion-timing``: every gate in front of a register
       that a reset reaches must be reached by that reset (32 on the
       chip), refused with a gate whose enable is cut loose.
   * - R110
     - The sign-off margin was shown only for one trial layout, and the old
       reset trees' hold delay cells now cost setup.
     - minor
     - The trees are built again by the flow as data nets.
     - Sign-off slack of both release layouts (record *Release 2.5*).
   * - R111
     - A metal-only fix that needs a reset now needs a spare gate at the
       spare flop's D.
     - minor
     - The plan's spare table says so. Every spare group has gates beside
       its flop.
     - Not covered by a trial fix.
   * - R112
     - A check of the reset paths' slack repeats the sign-off's own timing.
     - minor
     - The project's check records those slacks and fails only on its own
       rules (tied clear pins, gates opened by the reset).
     - ``make reset-assertion-timing``.
   * - R113
     - The first stage of a synchronizer must drive only the second, and no
       refusal may read the pad or the first stage.
     - minor
     - None needed. phase_ok_late reads the synchronizer's output.
     - The sign-off's crossings item on both layouts.

Also read and found sound: the clear arcs are gone, so every reset effect
is timed as data. The release timing is unchanged, so the first-access
numbers stand. The bus release now comes from a clock edge and meets the
output budget. Datapath registers keep no reset.
