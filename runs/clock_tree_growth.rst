Growth of the core_clk tree at release 1.2
==========================================

core_clk reaches 10,054 clock pins from its root mux (the 10,044 of the
clock tree check, plus the SRAMs' BIST clock pins). Nineteen clock gates
hang in the tree, and eight of them are the line clocks of the two
common-mode engines, each with 832 registers. Release 1.1 built the tree
with 1,722 buffers below the root mux and release 1.2 with 1,902. The
tree builder's log counts three more each time (1,725 and 1,905), which
sit on the core_clk pad net ahead of the mux. Release 1.3 keeps release
1.2's layout, so its tree is the same.

We read the logs of placement and of the tree stage of both releases,
counted the trees in their 4_cts and 6_final DEFs, and reran the tree
stage on both placed databases and on three changed copies. The count
moves with placement alone. No change of setting or constraint, no spare
cell on a clock net and no repair step accounts for the extra buffers.

Builds read
-----------

The build on disk for release_1_1 was made at commit 3cab700 (run
release_1_0), with the same flow and settings. Every stage's database in
it equals the one that the release 1.1 run logged (the tree stage's
4_1_cts.odb starts with bb2bb8cd in both), so its figures are those of
release_1_1. The base layers of release_1_3 equal release_1_2's
from placement on, DEFs included, and add no second sample.

Settings and placement
----------------------

From 3a14770 to 0911818 the layout settings change two hooks. Placement
now adds the spare groups after scan stitching, and the global route ends
with the area recovery. The tree stage's stamp lists the same hooks,
modes and constraints in both releases, and the same tree options
(``-sink_clustering_size 8 -max_skew 0.3 -no_inverters
-no_gate_clones``). Only 3_place.odb and the settings file differ.

Global placement ran the same in both releases and wrote the same report
(sha256 e433d2b1...). The spare stage then added 632 cells, and resizing
did the same work in both (44,893 cells before and 37,386 after in
release 1.1, and 632 more of each in release 1.2). Detailed placement
had to fit the spare groups in, which moved almost every cell a
little::

  release_1_1   total displacement     100926.2 u    legalized HPWL  2116709.3 u
  release_1_2   total displacement     103798.9 u    legalized HPWL  2120575.7 u

Of the 37,386 cells in both placements, 2,785 kept their place. Of the
10,054 clock pins, 9,127 moved, by 3.8 um on average and 33 um at most.
Each line clock's registers spread over the same box, within 3 um, and
the free row space near them is the same (about 20 um within 10 um of a
register, in its row and the two beside it, for every line clock in both
releases).

The 32 spare flops have their clock pins on tie-low nets, no spare cell
pin is on a clock net, and the tree builder counts 10,056 core_clk sinks
in both releases. Hold repair and the area recovery add no clock buffer
either, since 4_cts.def and 6_final.def hold the same 1,722 and 1,902
buffers.

Where the buffers went
----------------------

The tree stage logged::

  release_1_1  [INFO CTS-0018]     Created 1725 clock buffers.
               [INFO CTS-0016]     Fanout distribution for the current clock = 1:8, 2:7, 3:15, 4:41, 5:86, 6:201, 7:133, 8:907..
               [INFO CTS-0100]  Leaf buffers 1411
               [INFO CTS-0901]  Latency 389.1 - 2253.2 ps, skew 1864.1 ps, largest slew at a register 85.9 ps, wire 213673 um

  release_1_2  [INFO CTS-0018]     Created 1905 clock buffers.
               [INFO CTS-0016]     Fanout distribution for the current clock = 1:8, 2:18, 3:38, 4:224, 5:143, 6:147, 7:277, 8:683..
               [INFO CTS-0100]  Leaf buffers 1554
               [INFO CTS-0901]  Latency 480.2 - 2471.3 ps, skew 1991.2 ps, largest slew at a register 85.4 ps, wire 215420 um

The sys_clk tree logged 99 buffers in release 1.1 and 105 in release
1.2, and the matching loop added 10 and 11 at its root (FLW-0953).

Most of the growth is in two line clocks, lane 0 parity 0 of both
engines. In release 1.1 their leaves were sg13g2_buf_4 and sg13g2_buf_8
cells with eight registers each. In release 1.2 they are mostly
sg13g2_buf_2 cells with four or five, so each of these lines needs about
twice the leaves. The other six lines moved by less, and the rest of the
tree lost 57 buffers. The counts below come from the 4_cts DEFs, walking
from the root mux output through buffers and clock gates. A leaf is a
buffer that drives registers.

==============================  ===========  ===========  ===========  ===========
core_clk part                   buffers                   sg13g2_buf_2 leaves
------------------------------  ------------------------  ------------------------
\                               release_1_1  release_1_2  release_1_1  release_1_2
==============================  ===========  ===========  ===========  ===========
u_pipe0.u_cm lane 0 parity 0    124          246          0            180
u_pipe1.u_cm lane 0 parity 0    142          227          0            145
u_pipe0.u_cm lane 0 parity 1    126          158          0            1
u_pipe0.u_cm lane 1 parity 0    124          139          0            0
u_pipe0.u_cm lane 1 parity 1    125          126          0            0
u_pipe1.u_cm lane 0 parity 1    144          148          2            6
u_pipe1.u_cm lane 1 parity 1    140          124          1            0
u_pipe1.u_cm lane 1 parity 0    129          123          0            0
rest of the tree                668          611          26           7
total                           1,722        1,902        29           339
==============================  ===========  ===========  ===========  ===========

The longer trees come from above the gates. The eight line gates sat
three buffers below the root mux in release 1.1 and sit five below it in
release 1.2, each with a driver of its own beside it. The ungated
registers are now ten buffers deep instead of nine, and most gated ones
nine instead of seven. With the placement estimate at the slow corner,
the line gates' clock pins arrive about 0.3 ns later in release 1.2
(1.85 to 1.89 ns against 1.55 to 1.59 ns), while the time from a gate to
its registers stays between 0.91 and 1.00 ns in both. We did not time
the extracted layouts pin by pin, but the clock tree check's 0.15 to
0.24 ns fit this shift.

The level of a buffer in the table counts the buffers from the root mux
down to it, and clock gates are not counted. The last three columns are
the tree stage runs below.

=====  ===========  ===========  ============  ==============  =============
level  release_1_1  release_1_2  r12_nospares  r11_line_moved  r12_line_back
=====  ===========  ===========  ============  ==============  =============
1      1            1            1             1               1
2      1            1            1             1               1
3      4            2            3             4               3
4      16           3            14            19              12
5      47           12           16            43              16
6      179          16           47            182             70
7      1,019        71           214           1,099           307
8      145          312          1,183         265             1,271
9      310          1,271        206           213             213
10     0            213          213           0               0
total  1,722        1,902        1,898         1,827           1,894
=====  ===========  ===========  ============  ==============  =============

The extra buffers take 1,016 um2 (0.1% of the cell area), and the record
*Release 1.2* gives the clock trees 9.48 mW against 9.52 mW, so the
growth costs no power.

Tree stage runs
---------------

We ran the tree stage alone (``make flow-cts FLOW_VARIANT=NAME
THREADS=4``) in a build folder of its own, from a clean checkout of
3493fff. Each run took 24 to 38 s. The first two reproduce the releases'
4_1_cts.odb byte for byte with 4 threads, where the releases used 8.
The other three start from changed copies of a release's 3_place.odb.

==============  ========================================  ========  =======  ===========  ===========
run             placement                                 buffers   leaves   u_pipe0      mean (ns)
                                                                             lane 0
                                                                             parity 0
==============  ========================================  ========  =======  ===========  ===========
r11_same        release_1_1                               1,722     1,411    124          2.358
r12_same        release_1_2                               1,902     1,554    246          2.605
r12_nospares    release_1_2 less its 632 spare cells      1,898     1,545    246          2.468
r11_line_moved  release_1_1, that line's 832 registers    1,827     1,493    246          2.326
                at their release_1_2 places
r12_line_back   release_1_2, the same registers at        1,894     1,554    240          2.396
                their release_1_1 places
==============  ========================================  ========  =======  ===========  ===========

Buffers are those below the root mux in the 4_cts DEF, leaves are from
the CTS-0100 line, and the mean is core_clk's mean arrival on the global
route from the matching loop (FLW-0952, slow corner). The three changed
placements logged::

  r12_nospares    [INFO CTS-0018]     Created 1901 clock buffers.
                  [INFO FLW-0952] Mean clock arrival on the global route: core_clk 2.468 ns, sys_clk 1.208 ns.
  r11_line_moved  [INFO CTS-0018]     Created 1830 clock buffers.
                  [INFO FLW-0952] Mean clock arrival on the global route: core_clk 2.326 ns, sys_clk 1.180 ns.
  r12_line_back   [INFO CTS-0018]     Created 1897 clock buffers.
                  [INFO FLW-0952] Mean clock arrival on the global route: core_clk 2.396 ns, sys_clk 1.204 ns.

Without the spare
cells release 1.2's placement still gives 1,898 buffers and the same
line clocks, so the spares act on the tree only through the cells they
moved. Moving one line's registers by their few microns in release 1.1
turns that line into release 1.2's shape (246 buffers) and adds 105 in
all. Moving them back in release 1.2 does not turn it back. The shape of
a line's leaves thus depends on the placement around it too, and small
moves switch it either way. The depth above the gates and the mean
arrival move in the same way, from 2.326 to 2.605 ns over these five
placements.

Finding
-------

The 180 buffers and the longer trees come from the placement, which the
spare cells changed by a few microns almost everywhere. The same settings
on these placements give between 1,722 and 1,902 buffers, as earlier
layouts gave 1,930 (record *Clock trees matched on the global route*)
and run spare_cells_b gave 1,738. We therefore change no setting for
it. When two layouts are compared, tree counts within about 10% and
latencies within about 0.25 ns of each other should be read as the same
tree.

Not run
-------

None of the tree stage runs went on to the route or sign-off, so their
figures are placement and global route estimates. We did not find what
makes the tree builder choose four-register leaves for a line, and we
changed none of its options. The two runs that move one line's registers
started from placements with 374 and 363 overlapping cells, which the
tree stage legalized itself, so they show how sensitive the tree is and
do not stand for a real placement. The sys_clk tree also changed in
r11_line_moved (82 buffers against 99) and was not followed further.
