Equivalence of the netlists with the RTL
========================================

The chip's netlists are compared with the RTL in two ways. The project's
own proof (``make equivalence``) runs the equivalence checker in two steps:
the RTL against the synthesized netlist, with synthesis' inner stages as
hints, and then the synthesized netlist against the placed, scan-stitched
one. The sign-off command's rtl check compares the final layout's netlist
with the RTL by its own proof, and runs 64 random runs of 20,000 cycles
over the compare points that its proof leaves open. Both hold scan_en and
test_mode at 0.

The common-mode search step now writes the estimate bit through a decoder
(commit 3024a9d). The first step of the project's proof has since run
without the setting that let an x of the reference take any value.

Runs
----

"Before" is the RTL of commit 8d4ee1f, synthesized again with the current
script, and the sign-off run of the signoff_second layout. "After" is the
current RTL, its synthesis and the layout made from it. In the first step the reference counts a register
word as one compare point (1,299), while the netlist has 32,718.

===================================  =====================  =================  ===========  ===========  =======
Run                                  x of the reference     proved             open         verdict      time
===================================  =====================  =================  ===========  ===========  =======
RTL against synthesis, before        any value              1,299 of 1,299     0            equivalent   5.6 s
RTL against synthesis, before        free                   1,299 of 1,299     0            equivalent   6.0 s
RTL against synthesis, after         free                   1,299 of 1,299     0            equivalent   6.2 s
Synthesis against placement, before  free                   33,970 of 33,970   0            equivalent   1.1 s
Synthesis against placement, after   free                   32,674 of 32,674   0            equivalent   0.7 s
Sign-off rtl check, before           matches either value   32,263 of 32,577   314 (sim.)   pass, note   673 s
Sign-off rtl check, after            matches either value   32,385 of 32,583   198 (sim.)   pass, note   278 s
===================================  =====================  =================  ===========  ===========  =======

The "before" placement step is the log of the 14:35 run, whose RTL still
had six FIR taps. No placement of commit 8d4ee1f was kept, so that step
was not repeated for it. The whole ``make equivalence`` now takes 7.4 s,
reference and netlist export included.

The reference and its x
-----------------------

The old job let an x of the reference take any value, because the
search step wrote ``estimate_code[4'(SEARCH_LAST - step)]`` with an index
that could reach 12 to 15. In operation it never did, since search_step
is set only for steps 0 to 11, and the reference builds a write by index
as a decoder that writes nothing out of range. The first step passes with
x free on the old RTL as well, so the setting was never needed.

The references of both RTL versions hold the same x and nothing else that
can leave a word:

- 44 reads by index. 42 read arrays of two entries with a one-bit lane
  or parity index, and two read the 16-bit reference_code of each engine
  with the 4-bit excess_position, so all stay in range.
- 18 multiplexer defaults of if and else-if chains inside registers (the
  trigger spacing and hold flags, the ADC sample registers, the table
  write and fill registers, the event builder's state, both FIFO counts
  and the serializer's word count). Each lies behind the register's
  enable, which holds the register when no branch is taken, so the x is
  never chosen.

The first step now runs with x free, where any x of the reference has to
leave every compare point unchanged whatever value it takes. No RTL
change beyond the decoded write was needed.

Points left open by the sign-off check
--------------------------------------

The check proves most points itself and hands the rest to ABC in two
passes, 100 conflicts a node for 3 minutes and then 3,000 for 2 minutes.
A pass that runs out of time leaves all its points to the random runs.

Before, 314 points went to simulation. 116 of them were the link FIR's
half products (product_high and product_low of both pipes, 8 x 4 and
8 x 5 bits) and 198 the common-mode engine's registers. The second pass
of that run left an empty log and no result file, which is what a pass
that runs out of time leaves, and the whole check took 673 s against 278 s
after. Run again by hand on the same input, the pass proves the 116
products and leaves the 198 engine points, in 4.5 minutes. After, the
second pass finished in 112 s and proved the products::

  PASS  rtl          7 of 7 items passed, 278 s
        note: not a full proof: 198 of 32583 compare points rest on 20000 random cycles
        (u_core.u_pipe0.u_cm.u_engine.equal[0], ... and 195 more)

The products are therefore provable, but only 8 s inside the pass's time
limit, and a sign-off run beside other jobs can lose them again. The trial
check of the next section did exactly that (313 points open). Its ABC job,
run again by hand, took 241 s and left the same 198 engine points. The
sign-off run should have the machine to itself.

The 198 points are, in each pipe, equal[31:0], less[31:0],
estimate_code[11:0], five of the six bits of included_count and the 18
bits of sum. All of them take the 32-bit popcount total of the engine or
its compare total < 8. Synthesis builds the popcount as one carry-save
tree of full adders with a single carry network at its end. The check
reads the RTL's pairwise tree of adders through Yosys and maps each adder
its own way. The two trees share few inner signals besides the parity bit
(total[0], which is proved), so ABC's SAT sweeping finds few places to cut
at, and a SAT proof that two popcounts of different form are equal grows
very quickly with the width. A probe of the popcount and compare alone,
synthesized on its own and read as the check reads it, shows the same
thing: six of its seven outputs stay open at 3,000 conflicts, and they
were still open after 10 minutes at 10 million conflicts a point. A run of
the check's own remainder at 200,000 conflicts a point had not finished
after 20 minutes.

Synthesis settings
------------------

Synthesis offers no setting that picks the form of a sum, and the
option that leaves out the rewrites hardest to prove gave the same
popcount netlist in the probe. On the chip that option gave 31,737 cells
against 32,053 and cut the estimated slack at 8.33 ns from 0.32 ns to
0.02 ns (ideal clocks -1.61 ns against -1.33 ns). The sign-off rtl check
on its own placed and routed layout still left the same 198 engine points
open. Kept wires on each level of the popcount, tried on the probe, left
six of its seven outputs open as before. The synthesis script is
therefore unchanged.

==================================  ======  =========  ============  ==================  ============
Synthesis                           cells   registers  area (um2)    estimated slack     ideal clock
==================================  ======  =========  ============  ==================  ============
current script, RTL of 8d4ee1f      31,777  10,471     2,237,626     0.09 ns             -1.45 ns
current script, current RTL         32,053  10,473     2,240,926     0.32 ns             -1.33 ns
hardest rewrites left out           31,737  10,473     2,236,928     0.02 ns             -1.61 ns
==================================  ======  =========  ============  ==================  ============

Popcount written as full adders
-------------------------------

The common-mode engine's popcount is now written as a carry-save tree of
full adders (sum a ^ b ^ c, carry the majority) in eight levels, ending in
a ripple adder, with no ``+`` operator. The compare ``total < 8`` is taken
from the count's upper bits. Synthesis keeps this tree, and so does the
check's reading of the RTL, so the proof finds their inner signals in
common. On a trial netlist (the RTL copy with the new popcount, compared
against its floorplan) the sign-off rtl check proved all 10,469 registers
and left no point to the random runs, in 121 s. 2,000,000 random vectors
in Verilator gave the same count and compare as ``$countones`` for every
count from 0 to 32. Synthesis gives 31,798 cells against 32,053, and the
worst slack with ideal clocks is -1.42 ns against -1.33 ns. All 12 bench
runs pass with unchanged figures, and the first step of the project's
proof is equivalent.

========================================  ============================  ======  =======
run                                       registers proved              open    time
========================================  ============================  ======  =======
sign-off rtl check, adder popcount        10,271 of 10,469              198     278 s
sign-off rtl check, full-adder popcount   10,469 of 10,469              0       121 s
========================================  ============================  ======  =======

On the routed layout of this RTL the whole sign-off run of the release
(run release_1_0) gave ``PASS rtl 6 of 6 items passed``: every register
and output proved, and no item of random runs, so nothing rests on
simulation. ``make equivalence`` proved both steps EQUIVALENT with the
reference's x left free.

What rests on simulation
------------------------

Since the full-adder popcount, nothing in the RTL check of the release.
Before it, the 198 common-mode engine points rested on the 64
random runs of 20,000 cycles, which found no difference, while the
project's proof covered the same registers formally. Scan shift (scan_en
at 1) and test_mode are outside both proofs. The scan shift simulation
and the bench's test-mode section cover them in part.
