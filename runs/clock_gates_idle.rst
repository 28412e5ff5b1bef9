Clock gates on idle register groups
===================================

The kit has no enable flop, so synthesis builds every register with an
enable as a flop and a multiplexer that feeds its own output back. Release
2.0 needs room for the selects of the banked common-mode delay lines, and
the control units hold many such registers that load once in a while and
hold for the rest of the time. We moved these groups onto clock gates: one
``clk_gate`` per group of about eight or more flops that share one enable,
with scan_en as the test enable so that shift still clocks every flop. The
multiplexers go, and the group's clock stops while it holds.

Groups on gates
---------------

=========== ==================================== ===== ============================================ =======================
unit        group                                flops enable                                       enabled in virus window
=========== ==================================== ===== ============================================ =======================
cfg_regs    LATENCY, PED_STEP, 16 FIR_COEF, one  144   register write to that address               never
            gate each (8 flops per gate)
cfg_regs    tbl_write, tbl_sel, tbl_addr,        26    fill step, fill start or table request       never
            tbl_wdata
cfg_regs    fill_sel, fill_data                  17    fill start                                   never
cfg_regs    fill_running, fill_index             9     fill start or fill step                      never
cfg_regs    read_pipe, read_addr                 13    table read taken                             never
cfg_regs    stage_word                           28    register read or table read data, sys_up     never
trig_ctrl   event_number                         12    trigger or event number reset symbol         1 in 128 sys cycles
trig_ctrl   trigger FIFO, 16 entries, one gate   192   accept and write pointer at the entry        1 in 2,048 sys
            each
trig_ctrl   slot_count, two slots                16    slot running or loaded, core_up              about 8 in 128 sys cycles
evt_builder header_count0/1, header_ovf0/1       18    header latch, no clear                       once per event
evt_builder left                                 8     clear, latch, word request or part switch    1 in 12 core cycles
evt_builder transfer_word                        32    FIFO pop, no clear                           1 in 12 core cycles
mbist       address                              9     HOLD_IN or a March step that moves it        never
mbist       bist_addr, bist_data                 41    issue                                        never
adc_capture smp_lane, smp_index, smp_data0/1     24    phase 2 or phase 0                           2 in 3 core cycles
=========== ==================================== ===== ============================================ =======================

That is 589 flops behind 48 gates, which replace the register file's one
gate, so the chip goes from 43 to 90 gates. trig_ctrl's 19 gates are on
sys_clk and the others on core_clk. Each enable is formed from
registers of the gate's own clock, or from crossing registers whose paths
are timed as synchronous paths, and a synchronous clear (evt_builder's
clear, cfg_regs' sys_up) is part of it. Gates in front of registers with
an asynchronous reset are also open while the reset is asserted, as the
register file's gate was, because the testbench's simulator starts with
the reset already low and would otherwise never load the reset values (a
trial without it failed 10 of the 12 bench runs).

smp_index needed an enable of its own (phase 2 only) and was moved onto
the phase 2 or 0 gate of the other sample registers. It reloads the same
value at the phase 0 edge, because hold_index changes only at phase 0 edges
and a phase 2 edge always lies between two of them.

These were left on the plain clock:

* adc_capture's holding stage and the serializer's buffer_word and
  words_left, which are the first stage of a crossing
* trig_ctrl's latency copy (a crossing stage, enabled whenever no slot
  runs), since_accept, the frame counter and the serializer's byte
  registers, which move on nearly every cycle under the power virus
* the pointers and counts of trig_ctrl, the builder's state and the rest,
  in groups under eight flops
* the storage of the two sync_fifo instances (112 flops in the read-back
  queue and 64 in the word FIFO) and cmd_rx's 47 enabled registers, whose
  files were not part of this change

Area
----

Both syntheses read the RTL of commit 060aaaf, which already holds the
banked delay lines, from a scratch copy given as RTL_FILES, and differ only
in the six files of this change::

  make synth SYNTH_DIR=build/gates/synth_before THREADS=4 RTL_FILES="$HEAD_COPY"
  make synth SYNTH_DIR=build/gates/synth_after THREADS=4 RTL_FILES="$CHANGED_COPY"

================================ ============= ============= ========
figure                           before        after         change
================================ ============= ============= ========
cells                            32,509        31,041        -1,468
registers                        10,490        10,490        0
area with pads and macros, um2   2,246,513     2,236,399     -10,114
================================ ============= ============= ========

The netlist is flat and its logic cells carry no unit name, so we split
the area by unit with a short script. A named cell (flop, clock gate,
macro) belongs to its unit, and a logic cell belongs to the units of the
named cells that its fan-out reaches, shared evenly. The flop area of
every unit is unchanged, and the clock gates (30.8 um2 each) count with
the other cells.

========================= ================ =============== ======= ===========
unit                      other cells      other cells     change  clock gates
                          before, um2      after, um2
========================= ================ =============== ======= ===========
u_core.u_cfg              10,573           7,276           -3,297  1 to 23
u_core.u_trig             7,040            3,615           -3,425  0 to 19
u_core.u_evt (core side)  4,958            4,339           -619    0 to 3
u_core.u_mbist            4,941            3,969           -972    0 to 2
u_core.u_adc              1,403            1,206           -197    0 to 1
u_core.u_evt.u_serializer 6,926            6,759           -166    none
u_core.u_evt.u_fifo       2,714            2,599           -116    none
u_core.u_cmd              1,071            1,052           -19     none
u_core.u_pipe0            82,609           82,602          -7      21
u_core.u_pipe1            82,635           81,320          -1,315  21
========================= ================ =============== ======= ===========

The five changed units lose 8,510 um2. The units below them are unchanged
and show how far synthesis moves between runs. The same pair of syntheses
on commit 2d42bba, before the banked lines, gave 10,113 um2 in total and
8,620 um2 in the five units. Every unit fell, so every unit keeps its gates.

The smallest groups were checked one at a time, by building the after RTL
with that one group returned to its multiplexer (folders
build/gates/synth_varA to synth_varE):

=================================== ================= ============
group returned to the multiplexer   unit other cells  gate's gain
=================================== ================= ============
register file on its one old gate   cfg 9,516         2,240
fill_running, fill_index            cfg 7,297         21
slot_count                          trig 3,656        41
left                                evt 4,384         45
address                             mbist 4,207       238
=================================== ================= ============

The gains of the fill index, slot and left gates are within the spread of
untouched units, but they were also positive on 2d42bba (150, 58 and
53 um2), and these registers hold for most cycles, so we kept them.

Checks
------

Lint (all RTL with stub kit cells) gives the same single warning as before
the change, on sram_2p_256x16. The testbench passes all 12 runs, both with
the banked delay lines and with the previous common-mode stage, and the
four-state bench passes all 12 runs. Eleven single faults in the new
gates' enables and loads were tried on the testbench, and eight failed it.
The other three changed only registers whose value cannot reach a port at
that time (the March address after the last step, stage_word while sys_up
is low, the header fields in a cycle that clears the builder), and the RTL
keeps them exact anyway.

Hazards and open points
-----------------------

* sys_clk gets clock gates for the first time, with 220 of its few
  hundred sinks behind trig_ctrl's 19 gates. The tree stage matches the two
  trees on their mean arrival, so a later mean from the gated sinks can
  leave the ungated sys registers early against core_clk, which costs hold
  on the sys to core paths (packet fields, ADC lanes, frame flags). Hold
  across the crossing must be read again at the clock-tree trial.
* cfg_regs' groups take the packet fields straight from cmd_rx's shift
  register, as the register file did before, so they are crossing
  endpoints. Without the multiplexers these paths are shorter. Timing the
  two netlists with ideal clocks and the functional constraints at the fast
  corner, 230 cfg_regs endpoints miss hold where 219 did
  before, and the worst goes from -0.155 to -0.214 ns (read_addr and
  fill_data). Hold repair will add delay cells there, at some cost in area.
* The enables of 32 gates contain the synchronized reset, whose path
  through the reset tree to the gate pins must fit one clock period, as the
  register file gate's already did.
* Power was not measured. The clock gates, their enable duty and the trees
  are judged at the clock-tree trial. The hand estimate in the power split
  by unit still lists only the register file's old gate, and finds the
  clock of a gated sink from the gate's name, so it takes trig_ctrl's gated
  flops as core_clk.
* Placed area, timing after layout and an equivalence proof of the new RTL
  against the old were not run.

The FIFO stores
---------------

The two small FIFOs of the register file (the read-back queue, four
entries of 28 bits) and of the event builder (the word FIFO, two entries of
32 bits) were left on their enable multiplexers in the first pass. Under the
power virus their 176 flops were clocked at 120 MHz with no data moving
(0.645 mW of the register file's 0.861 mW in the clock-tree trial
cts_virus). Each entry now has its own gate, opened by a push into it.
The trial through the clock trees gives the register file 0.302 mW and the
event builder 0.339 mW in place of 0.861 and 0.649 (trial cts_virus2
against cts_virus, record *Power recovery*).
