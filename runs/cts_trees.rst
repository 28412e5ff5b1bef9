Clock trees from the root muxes
===============================

The first tree runs started from the 52% placement (place_core52.rst)
with the tree builder's defaults, fanout 8 at the leaves and a skew bound
of 0.3 ns. Each run takes under a minute, so the tree was judged on its
own log and on the project's clock tree script with placement
estimates.

One tree over both clocks
-------------------------

The first run built a single tree for core_clk over every register of
the chip, sys_clk ones included, and left sys_clk with two sinks::

  [WARNING CTS-9354] Clock net core_clk gets no tree: it leads to a pad.
  [INFO CTS-0010]  Clock net "core_clk" has 10931 sinks.
  [INFO CTS-0017]     Max level of the clock tree: 18.
  [INFO CTS-0901]  Latency 324.6 - 2552.0 ps, skew 2227.4 ps
  [INFO CTS-0010]  Clock net "sys_clk" has 2 sinks.

The sys_clk root mux takes the core_clk pad on its test input, and the
builder follows that input whatever the case analysis says. The tree
hook (flow/cts_roots.tcl) now opens that input while the trees are built
and joins it again before repair. The next run gave two trees, 10,488
sinks on core_clk and 444 on sys_clk.

Copies of the root mux
----------------------

That run measured only 143 of the 443 sys_clk registers below the root
mux. The builder had copied the mux to drive part of the tree, and the
copy was made while the test input was open, so it would have left those
registers without a clock in shift. The builder also put single
inverters between the pads and the muxes. The tree is now built with
-no_gate_clones and -no_inverters (tools/tools.mk), and every sys_clk
register hangs below the one root mux.

Matching the trees
------------------

The sys_clk tree came out 1.2 ns ahead of the core_clk tree, whose clock
gates add a level::

  [INFO FLW-0952] Mean clock arrival before matching: core_clk 2.615 ns, sys_clk 1.274 ns.
  [INFO FLW-0953] Mean clock arrival after 11 buffers: core_clk 2.673 ns, sys_clk 2.649 ns.

The tree hook now adds sg13g2_buf_4 cells at the sys_clk root until the
mean arrivals agree within half a buffer. A first version of the loop
read stale arrivals and added 31 buffers, which put the sys_clk tree at
4.9 ns. With the mux copies gone the loop settles after 10 to 11
buffers.

Repair and the scan enable
--------------------------

Repair after the tree rebuilt the scan_en tree, which is untimed in
operation, into 19 levels of sg13g2_buf_1 and sg13g2_inv_1. Its buffers
and nets are now dont_touch during repair, and the tree keeps its 4
levels.

Figures of the kept run, from the project's clock tree script on the
placed layout (estimated wires, no derate), in ns from the pad:

=========  ======  =====  =====  =====  =====
tree       corner  min    mean   max    skew
=========  ======  =====  =====  =====  =====
core_clk   slow    1.911  2.025  2.122  0.211
sys_clk    slow    2.200  2.272  2.320  0.120
core_clk   fast    0.817  0.869  0.914  0.097
sys_clk    fast    0.931  0.963  0.982  0.052
=========  ======  =====  =====  =====  =====

The routed figures are in route_core52.rst.
