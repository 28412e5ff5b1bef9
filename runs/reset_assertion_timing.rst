Reset assertion timing
======================

Up to release 2.4 the registers took the synchronized resets on their clear
pins, and the assertion paths through the clear arcs missed the next
capturing edge at the slow corner on both chips. Release 2.5 moves every
reset to the registers' D logic, and the check was rewritten for that
design. The newer release comes first.

Release 2.5: the reset taken at D
---------------------------------

Every register takes its domain's synchronized reset at D, at the clock
edge after the synchronizer's stage2_n falls, and every clear and preset
pin is held by a tie cell. A register that the reset clears then changes
only at its own clock edge, and the reset nets are ordinary paths from the
stage2_n clock pin to the registers' D logic and to the enables of the
clock gates in front of them. The sign-off times these paths in every mode
and corner like any other, so the project's check does not judge their
slack again. It checks the two rules that make the design safe and records
the reset paths for this record.

``make reset-assertion-timing`` reads a sign-off run's layout and
parasitics in mode func, at the slow and the fast corner side by side.

- Every RESET_B and SET_B pin must be driven by a cell without inputs, a
  tie cell. The spare flops' clear pins are tied low, the others high.
- Every clock gate between a register that a reset reaches and its clock
  root must have that reset in its enable, or the register would get no
  edge while the reset is held. Each register's clock pin is traced back
  through buffers and inverters, gate by gate.
- The paths from each stage2_n through its bypass mux are sorted by
  endpoint into registers of the reset's own clock, registers of the
  other clock, clock gate enables, macro pins and ports. The own clock's
  registers must be reached. The slacks are written to the log and to a
  table in ``$(BUILD)/reset_assertion_timing``.

The check fails on a clear pin that is not tied, a gate that its reset
does not open, a path in no class, a missing file or a report whose slack
it cannot read back.

Runs
~~~~

The chip's figures come from the layout and parasitics of run release_2_5,
a clean clone in which ``make reset-assertion-timing`` and ``make
own-checks`` ran once its sign-off had written the parasitics. The
derivative's come from the layout of run release_2_5_deep, read with the
parasitics of ``signoff run --only slack,electrical`` in its clone.

At both corners the reset reaches only registers of its own clock and the
clock gates in front of them, and every path meets setup and hold with a
wide margin.

============ ====== ===================== ========= ========== =========
chip         corner class                 endpoints setup (ns) hold (ns)
============ ====== ===================== ========= ========== =========
Aucuba-SPP   slow   core reset, core_clk  778       +2.010     +1.330
Aucuba-SPP   slow   core reset, gates     29        +3.655     +2.050
Aucuba-SPP   slow   sys reset, sys_clk    248       +15.715    +1.888
Aucuba-SPP   slow   sys reset, gates      3         +20.028    +2.960
Aucuba-SPP   fast   core reset, core_clk  778       +5.779     +0.489
Aucuba-SPP   fast   core reset, gates     29        +6.397     +0.749
Aucuba-SPP   fast   sys reset, sys_clk    248       +20.919    +0.643
Aucuba-SPP   fast   sys reset, gates      3         +22.698    +1.042
Aucuba-SPP-D slow   core reset, core_clk  784       +2.735     +1.440
Aucuba-SPP-D slow   core reset, gates     29        +4.742     +1.809
Aucuba-SPP-D slow   sys reset, sys_clk    248       +13.436    +1.883
Aucuba-SPP-D slow   sys reset, gates      3         +19.456    +3.464
Aucuba-SPP-D fast   core reset, core_clk  784       +6.032     +0.520
Aucuba-SPP-D fast   core reset, gates     29        +6.799     +0.654
Aucuba-SPP-D fast   sys reset, sys_clk    248       +19.992    +0.637
Aucuba-SPP-D fast   sys reset, gates      3         +22.509    +1.228
============ ====== ===================== ========= ========== =========

No reset reaches a macro pin, a register of the other clock or a port.
The chip has 10,531 clear pins and the derivative 10,538, all tied, and
each has 32 clock gates in front of reset registers, each opened by its
reset. The worst setup of the core
reset is at ``u_core.u_adc.hold_lane[2][6]``, and its worst hold at
``u_core.u_pipe1.u_cm.remaining[1][1][3]``.

Refusal
~~~~~~~

``make reset-assertion-timing-refuse`` runs the fast corner three times
with a bad input, on both chips. Moving the clear pin of ``u_core.u_cfg.latency[0]`` from
its tie cell onto the core reset net must fail on that pin, and it does.
Cutting the enable of ``u_core.u_cfg.u_latency_gate`` loose must fail on
that gate, and it does, naming a latency register behind it. A run without
its SPEF must fail with the missing file, and it does.

Not checked
~~~~~~~~~~~

The typical corner and the test modes are not part of this check. Their
reset paths are the sign-off's. A gate whose enable holds a constant 1
would count as not opened, which no gate of the design does.

Release 2.4: through the clear arcs
-----------------------------------

A reset asserts when the stage2_n flop of its synchronizer (u_core_rst_sync
or u_sys_rst_sync) falls on its own clock edge. The low level then runs
through the bypass mux and the reset tree to the RESET_B pins, and every
cleared flop's Q changes and drives its ordinary fan-out. Those changes must
settle before the next capturing edge, both at the SRAM macro pins and at
the registers of the other clock, or an assertion can land in a macro's
setup and hold window or in the middle of a crossing transfer. The timer
follows these paths only through the preset and clear arcs, which OpenSTA
leaves out unless ``sta_preset_clear_arcs_enabled`` is set, so no corner of
the sign-off bounds them.

Release 2.4's ``make reset-assertion-timing`` timed them in mode func with the arcs
enabled, on a sign-off run's routed layout and parasitics, at the slow and
the fast corner side by side. Only paths that pass a RESET_B or SET_B pin
and then an output of the same flop are taken, so the plain recovery and
removal checks drop out. Each endpoint's worst path falls into one or more
classes.

============================ ==========================================================
class                        endpoints
============================ ==========================================================
macro pins                   input pins of the RM_IHPSG13 macros
core reset to sys_clk regs   registers clocked by sys_clk, from u_core_rst_sync
sys reset to core_clk regs   registers clocked by core_clk, from u_sys_rst_sync
all through the arcs         every endpoint, ports and same-clock registers included
============================ ==========================================================

The class of all endpoints also takes in registers of the same clock
that the same assertion holds in clear, where a late change at D does not
matter, so its figures are conservative. The check fails on a negative
slack in any class, on a class without a
path, on a report whose slack it cannot read back, and on a missing file.
The logs and a table of every endpoint are written to
``$(BUILD)/reset_assertion_timing``.

Runs
~~~~

Both layouts were read with the parasitics of their own sign-off run, in
the clean clones of runs release_2_4 and release_2_4_deep. ``make signoff``
ran the chip's targets, and the derivative's were run by hand in its clone
once its sign-off had written the parasitics::

   make reset-assertion-timing reset-assertion-timing-refuse
   make deep-reset-assertion-timing deep-reset-assertion-timing-refuse

The chip has 10,528 clear pins, the derivative 10,538, and neither has a
SET_B pin. Every path found starts at one of the two stage2_n flops.

Results
~~~~~~~

At the slow corner every class misses its setup on both chips, while every
hold is met. The fast corner passes.

============ ====== ============================ ========= ========== ============= =========
chip         corner class                        endpoints setup (ns) setup failing hold (ns)
============ ====== ============================ ========= ========== ============= =========
Aucuba-SPP   slow   macro pins                   468       -3.098     27            +2.086
Aucuba-SPP   slow   core reset to sys_clk regs   98        -3.635     50            +2.488
Aucuba-SPP   slow   sys reset to core_clk regs   356       -3.082     174           +4.513
Aucuba-SPP   slow   all through the arcs         4,159     -3.635     818           +1.683
Aucuba-SPP   fast   macro pins                   468       +3.563     0             +0.727
Aucuba-SPP   fast   core reset to sys_clk regs   98        +2.958     0             +0.763
Aucuba-SPP   fast   sys reset to core_clk regs   356       +3.520     0             +1.664
Aucuba-SPP   fast   all through the arcs         4,159     +2.958     0             +0.620
Aucuba-SPP-D slow   macro pins                   476       -3.097     29            +1.965
Aucuba-SPP-D slow   core reset to sys_clk regs   98        -1.688     28            +2.462
Aucuba-SPP-D slow   sys reset to core_clk regs   356       -3.402     170           +5.182
Aucuba-SPP-D slow   all through the arcs         4,178     -3.402     718           +1.594
Aucuba-SPP-D fast   macro pins                   476       +3.558     0             +0.665
Aucuba-SPP-D fast   core reset to sys_clk regs   98        +3.675     0             +0.738
Aucuba-SPP-D fast   sys reset to core_clk regs   356       +3.423     0             +1.893
Aucuba-SPP-D fast   all through the arcs         4,178     +3.423     0             +0.588
============ ====== ============================ ========= ========== ============= =========

The worst endpoints at the slow corner are these.

============ ============================ ================================================
chip         class                        worst endpoint
============ ============================ ================================================
Aucuba-SPP   macro pins                   ``u_core.u_pipe1.u_ped.u_ram.u_ram/B_DIN[15]``
Aucuba-SPP   core reset to sys_clk regs   ``u_core.u_evt.u_serializer.tok_out$_DFF_P_/D``
Aucuba-SPP   sys reset to core_clk regs   ``u_core.u_cfg.stage_word[5]$_DFF_PN0_/D``
Aucuba-SPP-D macro pins                   ``u_core.u_pipe1.u_ped.u_ram.u_ram/B_DIN[15]``
Aucuba-SPP-D core reset to sys_clk regs   ``u_core.u_evt.u_serializer.rest[6]$_DFFE_PN0P_/D``
Aucuba-SPP-D sys reset to core_clk regs   ``u_core.u_cfg.stage_word[7]$_DFF_PN0_/D``
============ ============================ ================================================

On the chip the failing macro pins are the pedestal tables' write data
(B_DIN, 13 of 16 bits in each pipe) and B_BIST_MEN of
``u_pipe0.u_ped`` (-0.77 ns). On the derivative only B_DIN of the two
pedestal tables misses (14 and 15 bits). The crossings miss in the event serializer (core reset) and in
the configuration registers and their clock gates (sys reset). Clock gate
GATE pins fail at 66 endpoints on the chip and 58 on the derivative, so an
assertion can also upset a gated clock.

Cause
~~~~~

The reset trees are slow. At the slow corner the chip's core reset reaches
the clear pin of ``u_cfg.ped_step[1]`` 3.72 ns after the stage2_n clock
pin, through 14 buffers (mostly sg13g2_buf_1). The sys tree takes 4.47 ns
to ``u_cmd.body[24]``, of which three hold delay cells (sg13g2_dlygate4sd3_1)
take 1.87 ns. The derivative's trees were not traced. The cleared flop's fan-out is sized for a
whole period from its own clock edge, so it now arrives the tree's delay
late. The chip's worst macro path:

.. code-block:: text

   2.217 ^ u_core_rst_sync.stage2_n$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   2.570 v u_core_rst_sync.stage2_n$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   2.755 v u_core_rst_sync.u_bypass.u_cell/X (sg13g2_mux2_1)
   5.936 v rebuffer13740/X (sg13g2_buf_1)
   6.292 v u_core.u_cfg.ped_step[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  13.946 v u_core.u_pipe1.u_ped.u_ram.u_ram/B_DIN[15] (RM_IHPSG13_2P_256x16_c2_bm_bist)
  10.848   data required time
  -3.098   slack (VIOLATED)

Release 2.4 changed nothing. A faster tree alone would not mend it. With every
buffer between the bypass mux and the clear pin taken out, the chip's worst
macro path would keep +0.08 ns and its worst core to sys crossing would
still miss by 0.32 ns. Options are a reset tree built for delay
(strong buffers, no hold delay cells at its root) together with an RTL
change that lets the assertion reach the macros and the crossings only from
a clock edge. For example, the registers that drive the macro pins and send
the crossings can take the synchronized reset synchronously, so that their
change is an ordinary timed path. A timing exception on the macro data
pins would need the reason that the same assertion disables the macro in
time, which was not examined.

Refusal
~~~~~~~

Release 2.4's refusal slowed both reset trees (the bypass mux and the
buffers and inverters behind it) by a late cell derate of 5 at the fast
corner, which passed without it. It had to fail on the macro pins' setup,
and it did, at -1.330 ns on the chip (183 and 57 cells
derated) and -0.796 ns on the derivative (172 and 68). A run without its
SPEF had to fail with the missing file, and it did.

Not checked
~~~~~~~~~~~

The typical corner and the test modes were not run. In test mode the pads
reach the clear pins straight through the bypass muxes and have no clock.
The release of the resets stays with the recovery and removal checks of
the sign-off. Whether a late change at a macro pin matters while the same
assertion disables the macro was not examined, because the macros' Liberty
checks on the data pins hold without regard to the enables. The refusal
does not exercise the branch for a report that cannot be read. A few lines
of the printed paths carry stray characters from the timer's report
writer. The slacks read back from those reports agree with the path
objects to 1.5 ps.
