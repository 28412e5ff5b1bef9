Read path of the derivative's 1,024-word banks
==============================================

The derivative's event banks are RM_IHPSG13_1P_1024x32_c2_bm_bist. Their
slow-corner access is 7.30 to 7.32 ns at 0.1 to 0.2 ns of clock slew and
5 fF (7.55 ns at the table's far corner), against the 7.19 ns that the
chip's read budget leaves, and the wrapper's read register takes the
BIST's reads as well as the builder's. We judged the read on the first
placement and then on the tree stage, with the choice of design in the
plan (Deep-buffer derivative, Read path of the 1,024-word bank).

Placement (run deep_first)
--------------------------

With ideal clocks the four reads are the only failing paths, 128
endpoints at -0.045 to -0.048 ns and TNS -4.31 ns
(``make deep-place-timing``, slow corner, func):

.. code-block:: text

   u_core.u_pipe1.u_evtb.u_ram.u_ram/A_CLK (RM_IHPSG13_1P_1024x32_c2_bm_bist)   0.000
   u_core.u_pipe1.u_evtb.u_ram.u_ram/A_DOUT[0]                          7.630   7.630
   _33025_/X (sg13g2_a21o_1)                                            0.168   7.798
   u_core.u_pipe1.u_evtb.u_ram.dout[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)           7.798
   clock uncertainty                                                   -0.250
   library setup time                                                  -0.332   7.751
   slack (VIOLATED)                                                            -0.048

The access is derated by 5% (7.27 x 1.05 = 7.63 ns), and the read
register's load enable is an a21o of 0.17 ns. A tree that lands the bank
clock a little after its read flops, as the chip's does by up to 0.05 ns,
makes this worse. The path starts at the macro's clock pin and has no
logic to size, so repair cannot close it, and a two-cycle read would need
an idle cycle after every BIST read and an exception that also covers the
BIST's reads (R67). We took the early bank clock.

Tree stage
----------

``flow/macro_clock.tcl`` runs after the trees are built. For each bank it
puts a sg13g2_buf_8 at the clock pins, moves A_CLK and A_BIST_CLK onto it,
and tries each level of the tree above the leaf as its input, on
placement's estimate. The first version took a fixed advance of 0.2 ns,
which the review found short by about 0.15 ns (R71); the hook now takes
the level nearest the leaf that leaves 0.15 ns of read slack, within
0.4 ns of the tree. The tree builder had also put A_BIST_CLK on another
leaf than A_CLK, so the first run stopped at the hook's check that both
pins share a net; both now move to the new buffer. From the log of
u_core.u_pipe1.u_evta:

.. code-block:: text

   from clknet_leaf_192, -0.126 ns early, read slack -0.318 ns, input slack 4.606 ns.
   from clknet_9_25__f,   0.017 ns early, read slack -0.175 ns, input slack 4.477 ns.
   from clknet_8_28_0,    0.150 ns early, read slack -0.042 ns, input slack 4.356 ns.
   from clknet_7_9_0,     0.315 ns early, read slack  0.122 ns, input slack 4.207 ns.
   from clknet_6_2_0,     0.472 ns early, read slack  0.280 ns, input slack 4.064 ns.

The level at 0.472 ns lies past the 0.4 ns cap, so this bank takes the one
at 0.315 ns with 0.122 ns. The others reached 0.15 ns within the cap:

================  ============  ======  ==========================
bank              fed from      early   read slack, placement
================  ============  ======  ==========================
u_pipe0.u_evta    clknet_7_8_0  0.293   0.216
u_pipe0.u_evtb    clknet_7_9_0  0.343   0.267
u_pipe1.u_evta    clknet_7_9_0  0.315   0.122
u_pipe1.u_evtb    clknet_7_7_0  0.295   0.261
================  ============  ======  ==========================

Routed layout
-------------

On the routed layout with the sign-off's parasitics
(``signoff run signoff/aucuba_deep.toml --only slack,electrical``, then
``make deep-bank-reads``), every mode and corner is met, and the reads
are the worst setup paths of the chip:

.. code-block:: text

   bank                                     A_CLK   reg_CLK     early     slack
   u_core.u_pipe0.u_evta.u_ram.u_ram        2.204     2.564     0.360     0.217
   u_core.u_pipe0.u_evtb.u_ram.u_ram        2.227     2.633     0.406     0.269
   u_core.u_pipe1.u_evta.u_ram.u_ram        2.232     2.588     0.356     0.087
   u_core.u_pipe1.u_evtb.u_ram.u_ram        2.194     2.564     0.370     0.266
   BANK READS PASS: every read at least 0 ns

The chip's banks, on release 2.0's layout, sit within 0.05 ns of their
read registers with +0.68 to +0.80 ns. The derivative's worst setup is
+0.087 ns (func, slow corner) and its worst hold +0.098 ns (fast corner).
The core_clk tree's skew with the bank clock pins counted is 0.442 ns at
the slow corner, against 0.6 ns, and its insertion at most 2.53 ns
(``make deep-clock-tree``). The inputs of the banks lost 0.3 to 0.4 ns
of their 4 ns of setup slack, and their hold improved by as much.

Not done: the hook's choice rests on placement's wire estimate, and the
worst bank kept 0.087 ns after routing where the estimate gave 0.122 ns.
No corner but slow was used to choose, and the fast corner's hold at the
bank inputs was read only from the sign-off's worst hold.
