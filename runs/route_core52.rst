Routed chip in the 52% outline
==============================

This run takes the 52% placement through the clock trees, repair,
global and detailed routing, fill cells, the final database and the GDS
with seal ring and fill. It is the layout that sign-off reads
(``6_final.def`` and ``6_final.gds``). The trees are built as in
cts_trees.rst, and the pad feed cuts as fixed in route_first.rst.

Flow
----

From the tree on, the flow times both of sign-off's modes at both
corners in one session (flow/modes.tcl), so repair sees operation and
scan shift together. Each mode reads its own constraints through a flow
file that changes only hold targets:

* pad inputs are repaired for hold as if the tree were at its 3.5 ns
  cap, 0.5 ns over the plan's 3.0 ns (ADC bits, cmd_in, tok_in, chip_id
  and, in shift, scan-in on adc{k}_data[0]);
* the reset pads keep 0 ns in shift, because operation bounds the same
  path to the first synchronizer stage at 5 ns and the two meet there;
* the SRAM clock pins get 0.1 ns more hold uncertainty (see below).

The route itself takes a few seconds. The stages from ``make cts`` to
the end of ``make finish`` took 7.5 minutes, of which the clock tree was
44 s, global route with repair 15 s, detailed route 3 s, and the GDS
merge and fill most of the rest.

Timing
------

Sign-off's slack and electrical checks on the extracted layout, 5% OCV,
the committed constraints (ns):

======  ======  ==============  =============  =================  ===========
mode    corner  core_clk setup  sys_clk setup  reset bound setup  worst hold
======  ======  ==============  =============  =================  ===========
func    slow    +0.676          +0.712         +0.105             +0.327
func    typ     +2.204          +3.224         +1.648             +0.184
func    fast    +2.578          +4.625         +2.546             +0.099
shift   slow    +22.692         +22.692        \-                 +0.327
shift   fast    +23.708         +23.708        \-                 +0.099
======  ======  ==============  =============  =================  ===========

In shift both trees run on scan_clk, whose worst path is given for
both. TNS is 0 in every mode and corner. Recovery and removal pass as well;
the closest is removal in shift at the fast corner, +0.403 ns from
sys_rst_n through the bypass mux. The closest setup path is the 5 ns
bound from sys_rst_n to its first synchronizer stage, which carries
the hold delay that shift needs on the same pin::

  setup/func/slow_1p08V_125C   0.10481 ns, sys_rst_n to u_sys_rst_sync.stage1_n$_DFF_P_/D

The run before this one (route_feeds) had the same layout with a 0.1 ns
hold margin everywhere, and its SRAM inputs came out at the edge::

  hold/func/fast_1p32V_m40C    0.001618 ns, u_core.u_mbist.bist_data[27]$_DFFE_PN0P_/Q
                               to u_core.u_pipe0.u_evtb.u_ram.u_ram/A_BIST_DIN[27]

The flow's global-route estimate had given that pin +0.10 ns, so the
extraction at the fast corner took 0.1 ns from it. With 0.1 ns more hold
uncertainty on the SRAM clock pins the worst hold is now +0.099 ns,
away from the SRAMs.

==================  ===========  ===========
item                route_feeds  route_core52
==================  ===========  ===========
worst setup         +0.105       +0.105
worst hold (fast)   +0.002       +0.099
hold buffers        1,210        1,408
==================  ===========  ===========

Electrical fails only on the ten tri-state readout pads, whose pad pin
sees 10.35 pF against the 10 pF end of the pad's delay tables: the
board's 10 pF plus the pad's own 0.35 pF. The constraints give the
board load, so this stays with them.

Clock trees
-----------

From the project's clock tree script on the final DEF with the flow's
SPEF (one nominal extraction for both corners, no derate), in ns from
the pad:

=====  ======  ========  =====  =====  =====  =====
mode   corner  tree      min    mean   max    skew
=====  ======  ========  =====  =====  =====  =====
func   slow    core_clk  2.145  2.236  2.296  0.151
func   slow    sys_clk   2.374  2.462  2.528  0.155
func   fast    core_clk  0.925  0.959  0.981  0.057
func   fast    sys_clk   1.011  1.050  1.078  0.067
shift  slow    core_clk  2.146  2.237  2.297  0.151
shift  slow    sys_clk   2.381  2.470  2.536  0.155
=====  ======  ========  =====  =====  =====  =====

Both trees stay well under the 3.5 ns cap and the 0.6 ns skew. The
matching buffers bring sys_clk level with core_clk on the flow's own
estimate (2.673 against 2.649 ns with derate), but on the extracted
layout sys_clk arrives 0.23 ns later at the slow corner and 0.09 ns
later at the fast one. That is inside the skew limit, and hold across
the crossing passes.

Hold at the pads
----------------

Delay added between each pad's output and its first register, at the
slow corner on the extracted layout:

==================  ==========  ==========================
ports               added (ns)  hold slack in func (ns)
==================  ==========  ==========================
adc0 .. adc3 bits   3.8 to 4.5  +3.8 to +4.3
cmd_in              4.66        +2.46
tok_in              4.69        +2.51
==================  ==========  ==========================

This is more than the plan's 1.7 ns on the ADC bits, because shift
holds every tester input to 0 ns, and the scan flops' data pins keep
their hold check in shift as well. The ADC bits therefore need about
3.2 ns in shift at the slow corner, and the flow adds the 0.5 ns of
margin on top. The setup slack of these inputs stays large (the worst
sys_clk setup path of the chip has +0.712 ns and is not an input).

Routing and fill
----------------

Global routing had no overflow (12.6% of the resources used), and the
router ended with no marker. Antenna repair after global route and
after detailed route left no violation (21 antenna cells in all). The
TopMetal2 spacing check on the GDS passes.

The kit's Metal fill left 9 of the core's 800 um windows under 25% on
Metal2 to Metal5 (14.8% at the worst), since the routing alone covers 5
to 7% there, and the kit's Activ fill runs far too long on this die.
Without it Activ and GatPoly stayed under their global minimums (32.7%
and 12.5%). flow/fill.py now fills Metal1 to Metal5 with 1 um squares
(2 um first on Metal2) over the whole die but the SRAMs, and Activ and
GatPoly beside the cells. The kit's script still fills TopMetal1 and 2.

The kit's density deck on the final GDS, over the whole die:

==============  ========  ============  ==============
layer           kit fill  flow/fill.py  limit
==============  ========  ============  ==============
Activ           32.7%     36.0%         35 to 55%
GatPoly         12.5%     16.1%         at least 15%
Metal1          40.8%     46.9%         35 to 60%
Metal2          35.6%     49.9%         35 to 60%
Metal3          42.7%     51.3%         35 to 60%
Metal4          42.8%     52.9%         35 to 60%
Metal5          43.3%     51.9%         35 to 60%
TopMetal1       51.1%     51.1%         25 to 70%
TopMetal2       43.6%     43.6%         25 to 70%
800 um windows  37 under  none          25 to 75%
==============  ========  ============  ==============

The deck leaves no marker. Fill took 3 minutes and the density deck
9 minutes.

DRC
---

The kit's main deck (without the extra rules and the density rules)
took 37 minutes with six parts on a first version of the fill. Apart
from fill it found two kinds of marker:

* 848 Pad.fR markers (metal exit length at the bond pads, a recommended
  rule), which come from the kit's bond pad against its pad cell and
  which sign-off notes without counting;
* 2,596 metal1_pin_Offgrid markers inside the four 512x32 SRAMs, on
  pin shapes of the kit's own macro layout at 1 nm, such as an edge at
  x = 1885.149 um.

That fill version also broke the fill spacing rules (AFil.c, AFil.d,
GFil.d, GFil.e and MnFil.c, about 12,000 markers), all in the 10 um
halos round the SRAMs. The script had not read the SRAMs' own shapes
next to the fill. It now reads every layer of the macros where fill
comes within 2 um, and keeps metal fill 1 um off them. The filler tables
of the deck (activfiller, gatpolyfiller, metalnfiller) then found no
marker on the final GDS, and the density deck passed again.

Not checked
-----------

LVS, IR drop and power were not run. The whole DRC deck was not run
again on the final GDS, only its filler and density tables, and the
deck's extra rules were left out. The clock buffers were not moved out
of the FIR and common-mode hot spots. The 0.23 ns between the trees at
the slow corner could be taken back by trimming the matching chain
against the extracted layout.
