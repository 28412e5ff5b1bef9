======================
Aucuba-SPP design plan
======================

The design
==========

Aucuba-SPP reads the four 8-bit ADC lanes of one tracker module, 128 strips
per lane, cleans the samples in two strip pipelines and sends clusters of
hit strips to the counting room over an 8-bit readout bus that several
modules share. What is seen at the pins and registers is specified in
*Aucuba-SPP interface*. This plan gives the structure behind it, with the
clocks, memories, floorplan, power grid and budgets.

The chip is built flat, as one level named ``aucuba`` in IHP SG13G2, with its
pad ring, seal ring and fill. The top module ``aucuba_chip`` holds the pad
cells, the two clock-root muxes, the reset synchronizers and the scan-out
muxes, and all logic sits in ``aucuba_core``. We build one level because
31,000 cells and eight SRAMs lay out in minutes. One level also keeps the
whole IR budget in one place, gives one tree per clock and needs no timing
abstracts. Findings of the *Design review* are cited by their number (R1 and
so on).

Data flow
---------

Each trigger symbol on cmd_in advances the event number, and an accepted
trigger starts one frame. After the configured latency each lane delivers
its 128 samples, one per sys_clk cycle in strip order. A frame therefore
lasts 128 sys_clk cycles (384 core cycles). adc_capture registers the lanes
on sys_clk and hands each pair to its pipeline, lanes 0 and 1 to pipeline 0
and lanes 2 and 3 to pipeline 1. Each pipeline filters, subtracts pedestal
and common mode, finds hits and writes cluster words into its event ring.
The event builder reads the rings in the idle core phase, puts a header from
the trigger FIFO in front of each event and sends the words, one per four
sys_clk cycles, whenever the chip holds the bus token.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - unit
     - module
     - clock
     - job
   * - command receiver
     - cmd_rx
     - sys_clk
     - trigger and event number reset symbols, packet decode, chip_id match
   * - trigger control
     - trig_ctrl
     - sys_clk
     - trigger accept, frame timing, event number, trigger FIFO, busy
   * - ADC capture
     - adc_capture
     - sys_clk
     - pad registers, lane pairing, hand-off to core_clk
   * - phase finder
     - core_phase
     - core_clk
     - finds the sys_clk phase, registers the other domain's reset
   * - configuration
     - cfg_regs
     - core_clk
     - registers, table writes, reads and fills, BIST start
   * - strip pipeline (two)
     - strip_pipe
     - core_clk
     - the five stages below and the event ring
   * - event builder
     - evt_builder
     - core_clk, sys_clk
     - headers, ring reads, read-back words, byte serializer, token
   * - memory BIST
     - mbist
     - core_clk
     - March test of the eight macros through their BIST ports

The pipelines are ``u_pipe0`` and ``u_pipe1`` and the BIST controller is
``u_mbist``. These names, and the stage instances below, are fixed because
the floorplan scripts find the macros by them.

Pipeline stages
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - stage
     - module (instance)
     - planned work
   * - link FIR
     - link_fir (u_fir)
     - FIR_TAPS taps per lane (4 as built; 4 to 8 allowed) with 8-bit signed
       coefficients per lane. One multiplier array serves the two
       interleaved lanes, and each lane keeps a separate sample history.
   * - pedestal
     - ped_sub (u_ped)
     - reads the strip's pedestal, subtracts it, tracks it with a clamped
       step and writes it back through port B of the two-port macro
   * - common mode
     - cm_sub (u_cm)
     - a delay line holds each 32-strip group of a lane while its first
       estimate (the 8th smallest value) is found. A second pass averages
       the unmasked strips whose value minus that estimate is under their
       threshold, and the result is subtracted.
   * - threshold
     - hit_thr (u_thr)
     - compares each strip with its threshold unless it is masked, forming
       the hit mask
   * - clusters
     - clus_enc (u_clus)
     - cuts runs of adjacent hits in one lane into clusters of up to 16
       strips and writes one 32-bit word each into the ring (u_ring with
       banks u_evta and u_evtb)

The threshold table is single-port and a sample slot allows one access per
strip. Each strip's threshold and mask are therefore read once, where the
sample enters cm_sub, and travel with the sample. The same threshold decides
whether the strip is left out of the common mode and, after subtraction,
whether it is a hit. The arithmetic of each stage is in *Aucuba-SPP
interface*, Processing.

Core phases
-----------

core_clk runs at three times sys_clk, and each pipeline takes two samples in
every three core cycles. Core phase 0 begins at a sys_clk edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - phase
     - sample
     - memory accesses
   * - 0
     - lane A (lane 0 or 2)
     - pedestal read (port A) and write-back (port B), threshold read and
       ring writes, all for samples
   * - 1
     - lane B (lane 1 or 3)
     - as phase 0
   * - 2
     - none
     - table writes, reads and fills from cfg_regs (a pedestal write goes
       through port B), ring reads by the event builder

No sample access falls in phase 2 and no other access falls in phases 0 and
1. The single-port macros therefore need no arbitration, and a table
access does not delay a sample.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 24 30

   * - clock
     - pad
     - period
     - setup / hold uncertainty
     - tree root
   * - core_clk
     - core_clk
     - 8.333 ns (120 MHz)
     - 0.25 / 0.05 ns
     - u_core_clk_mux
   * - sys_clk
     - sys_clk
     - 25.0 ns (40 MHz)
     - 0.75 / 0.05 ns
     - u_sys_clk_mux

Both clocks come from one board generator with their rising edges aligned,
and each third core_clk edge falls on a sys_clk edge. The clocks are
therefore synchronous, and the paths between them are timed with no
exception. The board's 0.3 ns alignment is added as inter-clock uncertainty.
For setup it comes on top of the capturing clock's figure (0.55 ns into
core_clk, 1.05 ns into sys_clk), and for hold it gives 0.35 ns.

The core learns the phase from a toggle register in the sys domain that
flips at each sys_clk edge. core_phase registers it, derives phase 0 from
its change, keeps a modulo-3 counter and reports the phase as found once it
has seen the same phase consistently. busy stays high until then.

Each crossing is register to register and fits one core period in either
direction. A sys register changes at the start of phase 0, and the core
captures it at the edge that ends phase 0 or phase 1. A core register that a
sys register reads changes only at the edge that ends phase 0 or phase 1,
so it is stable for at least one core period before the sys_clk edge. The
timer checks one core period in both directions, which is the tightest pair
of edges, and no multicycle path is declared.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 38 30

   * - mode
     - test_mode
     - scan_en
     - clocks
     - use
   * - func
     - 0
     - 0
     - core_clk 8.333 ns, sys_clk 25 ns, each from its pad
     - operation
   * - shift
     - 1
     - 1
     - 50 ns (20 MHz) from the core_clk pad on both trees
     - scan load and unload
   * - capture
     - 1
     - 0
     - 50 ns (20 MHz) from the core_clk pad on both trees
     - capture cycles of the production test patterns

Capture uses the clocks of shift with scan_en at 0. In test_mode the mux at
the root of the sys_clk tree takes the core_clk pad. A matching mux on the
core_clk path, with the core_clk pad on both inputs, keeps the two trees
equal in both modes.

Resets
------

Each domain has a reset pad, core_rst_n and sys_rst_n. A pad reaches only a
two-stage synchronizer in its domain (u_core_rst_sync, u_sys_rst_sync),
whose output both asserts and releases the domain's reset on that clock. The
synchronizer is bypassed in test_mode, so that the tester drives the resets
directly. Every register takes the reset synchronously, at the clock edge
after the synchronizer's output falls, and every clear and preset pin is
held by a tie cell. The reset nets are then ordinary data paths from the
second stage's clock pin to the registers' D logic, which the sign-off
times in every mode and corner, and a cleared register changes only at its
clock edge, so an assertion cannot land inside a macro's setup and hold
window or in the middle of a crossing transfer (R5).

Busy and the bus follow a reset pad as given in *Aucuba-SPP interface*,
Resets, and synthesis folds the reset into each register's D logic.

Clock-gated groups that take the reset have the reset in their gate's
enable, so that they are clocked while it is held. The phase flag that the
trigger control reads one core period late (phase_ok_late) takes the core
reset too, so that it falls at the same edge as phase_ok and a trigger after
the core reset pad falls is still refused. ``make reset-assertion-timing``
checks on the sign-off layout that every clear and preset pin is tied and
that every clock gate in front of a register that a reset reaches is opened
by that reset, and records the reset paths' slack by class of endpoint.
Each domain also registers the other's synchronized reset as a ready flag
and takes nothing across the crossing while the other side is in reset.

What a reset of one domain alone does, and each reset's minimum length, are
specified in *Aucuba-SPP interface*, Resets.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - wrapper instance in u_core
     - wrapper
     - macro (LEF size, um)
     - use
   * - u_pipe{0,1}.u_ped.u_ram
     - sram_2p_256x16
     - RM_IHPSG13_2P_256x16_c2_bm_bist (419.95 x 136.97)
     - pedestals, read on port A and written on port B
   * - u_pipe{0,1}.u_thr.u_ram
     - sram_1p_256x16
     - RM_IHPSG13_1P_256x16_c2_bm_bist (236.8 x 118.78)
     - thresholds and masks
   * - u_pipe{0,1}.u_evta.u_ram, u_pipe{0,1}.u_evtb.u_ram
     - sram_1p_512x32
     - RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34)
     - event ring, words 0 to 511 in bank a and 512 to 1,023 in bank b

The macro inside each wrapper is named ``u_ram``. The wrappers tie A_DLY
(and B_DLY) to 1, set the bit masks and pass the BIST ports to mbist. Read
data is registered in the wrapper, right at the macro. A read issued with
MEN and REN high at edge n gives data after edge n+1, usable in the cycle
after that. Address, enable and write data reach the macro straight from a
register.

SRAM read budget
----------------

The access time is read from each macro's slow-corner Liberty (1.08 V,
125 C, A_DOUT against A_CLK, rising) at 0.1 to 0.2 ns
of clock slew and 5 fF of load (the read register's pin and a short
wire).
The 5% derate is charged against the whole period. The read register is a
scan flop (sg13g2_sdfrbpq_1, setup about 0.32 ns from the slow Liberty at
these slews), and its load enable puts a mux (about 0.16 ns) in front of it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ns
     - 1P 512x32
     - 1P 256x16
     - 2P 256x16
   * - period
     - 8.333
     - 8.333
     - 8.333
   * - 5% derate
     - -0.417
     - -0.417
     - -0.417
   * - setup uncertainty
     - -0.25
     - -0.25
     - -0.25
   * - register setup and enable mux
     - -0.48
     - -0.48
     - -0.48
   * - left for the access
     - 7.19
     - 7.19
     - 7.19
   * - access time
     - 6.43 to 6.45
     - 5.05 to 5.07
     - 5.13 to 5.15
   * - margin
     - 0.74
     - 2.12
     - 2.04

At the far corner of the Liberty table (0.6 ns clock slew, 64 fF) the
512x32 takes 6.69 ns and keeps 0.5 ns. No logic is therefore allowed
between a macro and its read register, and the macro clock pins need sharp
edges.

Pedestal loop
-------------

The loop is fixed, and its write-back lands at most six core cycles after
the read is issued. We plan it in four steps, counted in core edges from the
edge that issues the read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - 0
     - port A samples the strip's address in its sample slot
   * - 1
     - the read register captures the pedestal ``p``
   * - 2
     - ``s`` and the difference ``d = 16 y - p`` are registered
   * - 3
     - the clamped step and ``p' = p + step``, formed in one cycle, are
       written through port B

The write lands three edges after its read and in the same phase, which
keeps sample writes out of phase 2. One extra register stage would move it
to six edges, still within the bound. A strip's next read comes a frame
later, so the loop does not race itself. The only race is a table write or
fill in phase 2 to a strip whose update is still in flight. At most four
updates are in flight within the six-cycle bound, and ped_sub compares the
written address with each of them. A match drops that write-back, so the
written value stands (see *Aucuba-SPP interface*, Requests that meet).

Event ring and trigger FIFO
---------------------------

A pipeline's two event banks form one ring of 1,024 words, with bit 9 of the
ring address selecting the bank. clus_enc writes in phases 0 and 1 and the
builder reads in phase 2, from either bank, including completed parts in the
bank that is still being filled. Each pipeline keeps a 16-entry FIFO of its
completed parts (word count and overflow flag).

Room is decided when the first strip of a frame reaches clus_enc. A part has
at most 128 words (64 one-strip clusters in each of two lanes). The pipeline
takes the part only if at least 128 words of the ring are free, counting
words not yet sent. Otherwise it drops the whole part and sets its overflow
flag, and busy is high while either pipeline lacks room.

Headers do not live in the rings. trig_ctrl keeps the event number of each
accepted trigger in a 16-entry trigger FIFO. An entry is reserved at the
accept and freed when the event's record has been sent, and busy is high
while all 16 are in use. Without this, empty events would not fill the
rings and a 17th header could be lost with busy low.

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - derivation
   * - input rate
     - each pipeline takes 2 samples per 3 core cycles at 120 MHz, 80 MS/s,
       and both together 160 MS/s (4 lanes x 40 MS/s)
   * - frame
     - 128 sys_clk cycles, 3.2 us, for 512 strips (160 strips per us)
   * - bus rate
     - one 32-bit word per 4 sys_clk cycles, 10 Mwords/s
   * - power-virus event
     - All strips are hits. A lane gives 8 clusters of 16 strips and a
       pipeline 16 words, so an event is 32 cluster words and a header, 33
       words or 132 bus cycles.
   * - alternating-hit event
     - 64 one-strip clusters per lane, 128 words per part, 257 words or
       1,028 bus cycles

Under the power virus, triggers come 128 cycles apart and each event needs
132 cycles of bus time. The bus saturates (4.0 sys_clk cycles per word) and
the backlog grows by about one word per event. A 16-word part leaves the
ring room for (1,024 - 128) / 16 + 1 = 57 parts, far more than the 16 events
that the trigger FIFO allows. The trigger FIFO fills first. Because each 33
triggers queue about one more event, this takes several hundred back-to-back
triggers. busy then refuses a trigger now and then while the bus stays full.
No part overflows.

With alternating hits, the ring takes (1,024 - 128) / 128 + 1 = 8 parts, and
the bus sends one event in about eight frames. Pipeline 1's ring runs short
first, because its part is sent after pipeline 0's, and overflow starts at
about the ninth back-to-back trigger.

The workload run holds tok_in high and prints ``FIGURE strip_msps`` (strips
that reached the hit mask per microsecond, over whole frames) and ``FIGURE
out_cycles_per_word`` (sys_clk cycles from the first byte of the run to its
last, divided by the words sent). Their limits are the specification's.

Floorplan
=========

Die and core
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - size
     - derivation
   * - macros
     - 490,175 um2
     - 4 x 416.64 x 191.34 + 2 x 419.95 x 136.97 + 2 x 236.8 x 118.78, from
       the LEF SIZE of each macro
   * - placed cells
     - 962,084 um2
     - measured in run place_core52 (6 taps, scan flops and placement
       repair); the plan had assumed 580,000 um2 for about 31,000 cells.
       Nearly all flops are scan flops of 63.5 to 68.9 um2.
   * - core
     - 1,671 um square
     - (490,175 + 962,084) / 0.52 = 2,792,800 um2, a side of 1,671 um, set
       to 442 rows of 3.78 um (52.4%)
   * - die
     - 2,396 um square
     - core + 2 x 360 um (R7), rounded up for the grid
   * - pad row between corners
     - 1,756 um
     - die - 2 x 320 um
   * - one side of pads
     - 1,480 um at most
     - 18 pads of 80 um and up to eight 5 um filler gaps at supply pads

Each side adds 360 um to the core: 40 um for the core ring, the 180 um pad
cells, the 70 um bond pads and the 70 um seal ring offset that the
platform's pad ring uses. The pad cells are 80 x 180 um and the corner cells
180 x 180 um in the kit's I/O LEF. The corners therefore take 320 um at each
end of a side. The kit's supply pads may not abut another pad, and the north
side, with six supply pads, needs the most filler. Its 1,480 um fit in the
1,510 um.

The outline is fixed from the real cell area of the first placement (run
place_core52). The plan's own figure of 580,000 um2 for the cells would
have given a 1,430 um core and a 2,150 um die, which the placed design
filled to 72%. With FIR_TAPS at 4 (run fir_taps) the cells shrink by
about 5%, and the outline is kept, with utilization a few points under
52%.

Pads
----

There are 72 pads, 18 on each side, with one core VDD/VSS pair in the middle
of each side. The ADC lanes 0 and 1 are on the west edge and lanes 2 and 3 on
the south edge. The readout bus, tok_in and tok_out are on the east edge
with two I/O supply pairs. Clocks, resets, cmd_in, busy, chip_id and the two
test pins are on the north edge with the other two I/O supply pairs, and the
two clock pads sit together in the middle, between the core VDD and VSS
pads. Signal ports sit on their pad cells' pad pins at Metal5 or below.

Macro placement
---------------

::

                    north pads: clocks, resets, cmd_in, busy, chip_id, test
   +-----------------------------------------------------------------------+
   | thr0 (R0) | ped0 (R0)      | cmd_rx, cfg_regs,      | evt0a (R0)      |
   +-----------+----------------+ trig_ctrl, clock roots |   channel       |
   |                                                     | evt0b (R0)      |
 W |  pipeline 0: FIR, pedestal, CM, threshold, clusters |   channel       | E
   |                         evt_builder, mbist          |                 |
   |  pipeline 1: FIR, pedestal, CM, threshold, clusters |   channel       |
   |                                                     | evt1a (MX)      |
   +-----------+----------------+                        |   channel       |
   | thr1 (MX) | ped1 (MX)      |                        | evt1b (MX)      |
   +-----------------------------------------------------------------------+
                    south pads: adc2_data, adc3_data

All signal pins of the three macros are on Metal2 along one long edge (the
bottom edge in R0). The macros keep their long side horizontal, in R0 or MX
only, so their vertical Metal4 supply pins stay under horizontal Metal5
straps. The two pipelines mirror each other about the horizontal centre
line.

* Pipeline 0's tables stand at the west end of the north edge in R0, with
  their pins facing its logic. The row is 236.8 + 20 + 419.95 = 677 um long.
* Pipeline 1's tables stand at the west end of the south edge in MX, with
  their pins facing up, and 40 um is left below them for the lane 2 and 3
  pad nets.
* The four event banks form the east column between the pipelines and the
  readout pads, each pipeline's pair level with it. With an 80 um channel
  facing each bank, the column needs 4 x 191.34 + 4 x 80 = 1,085 um of the
  1,631 um above the pad-net strip, and the rest lies between the pairs.
  Stacked SRAMs with 40 um channels have failed global route on this kit
  (R8). The readout nets pass through the channels, which carry soft
  blockages to keep logic out.

A 10 um halo is kept around each macro. The FIR arrays and the cm_sub delay
lines switch hardest and sit next to their tables, where the macros' grid
already blocks the lower metals, so IR hot spots and congestion land in the
same places. The plan kept a density limit and extra straps in reserve for
those regions. The first IR run put both rails at a quarter of their limit
with the hot spots in the FIR arrays (run signoff_second), and global route
had no overflow, so the layout uses neither: the FIR and cm_sub cells are
placed at the core's density, and the grid is uniform over the core.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - layer
     - direction
     - use
   * - TopMetal2
     - horizontal
     - core ring and core straps
   * - TopMetal1
     - vertical
     - core ring and core straps
   * - Metal5
     - horizontal
     - straps over the macros, crossing their Metal4 supply pins
   * - Metal1
     - horizontal
     - standard-cell rails along the rows

Signals use Metal1 to Metal5, and power uses Metal5, TopMetal1 and TopMetal2.
The core ring on TopMetal1 and TopMetal2 is fed only from the four VDD and
four VSS core pads, which are also the only feeds that the IR analysis may
use.

Over each macro, Metal5 straps cross the vertical Metal4 pins VDD!,
VDDARRAY! and VSS!. Most VDD! pins are short stubs along the pin edge
(32 of 36 on the 512x32, 16 of 20 on the 1P 256x16 and 16 of 24 on the 2P
256x16, per the LEFs). They end 38.8 um from the edge (47.0 um on the
two-port), and VDDARRAY! starts above them. Each macro therefore gets a
Metal5 VDD/VSS pair over that band as well as straps over the array (R10).
No strap runs over the pin channel outside a macro, because the pin nets
need its Metal5 tracks. For the same reason, the extra straps over the FIR
and CM regions go on TopMetal1, where they take no signal tracks near the
macro pin edges.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
keep 5 um apart (the kit's TM2.bR). This applies to the straps and to the
ring.

IR budget
---------

The limit is 2% static drop per rail, 24 mV of 1.2 V, at 1.25 times the
power-virus power. Static drop scales with current, so the limit at the
virus power itself is 24 / 1.25 = 19.2 mV, or 1.6%, which is the value
locked for sign-off. Because the chip is one level, the whole budget is this
level's and nothing is shared out. Both rails are analysed with the activity
of the power-virus run, and the worst hot spots are recorded before and
after each grid change.

Clock trees
===========

Both roots start at the same point, next to the clock pads in the middle of
the north edge. Insertion is at most 3.5 ns from the pad and skew
at most 0.6 ns in each tree. We plan 3.0 ns, so that buffers moved out of
the hot spots still fit under the cap.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - stage
     - plan (ns)
     - check against the slow-corner Liberty
   * - pad cell (sg13g2_IOPadIn)
     - 0.4
     - rising p2c 0.13 to 0.37 ns across its table
   * - root mux (sg13g2_mux2_2)
     - 0.3
     - 0.30 to 0.41 ns at 0.1 to 0.17 ns slew into 47 to 78 fF
   * - clock gate (sg13g2_slgcp_1)
     - 0.4
     - 0.26 to 0.36 ns into 23 to 39 fF
   * - five buffer levels
     - 1.9
     - 0.38 ns a level. One sg13g2_buf_8 into 0.19 pF takes 0.24 to 0.28 ns.
   * - total
     - 3.0
     - against the cap of 3.5 ns

Under the fanout limit of 8, five buffer levels reach 8^5 = 32,768 sinks.
Four would reach only 4,096, which the core_clk tree is expected to exceed.

The trees must be matched for the 3:1 crossing. Because they start at
separate pads and share no path, the 5% derate on each adds about 0.15 ns
that no common path takes back. Hold across the crossing then needs about
0.65 ns (0.35 ns of uncertainty and 0.3 ns of derate) plus whatever the two
insertions differ by. The sys_clk tree has far fewer sinks and is built up
to the same insertion as the core_clk tree, within the skew limit. A tree
left short would need hold delay on each crossing path and would take the
difference from the setup of the other direction.

The SRAM clock pins hang on the register tree, not on a separate macro tree,
so each macro and its read register see the same edge. Clock gates are
sg13g2_slgcp_1 behind the clk_gate wrapper, with scan_en on the test enable,
so all gated registers are clocked in shift. They serve register banks that
idle most of the time, such as the configuration registers and the FIR and
CM datapaths between frames.

I/O timing
==========

Port timing is held at the pad, against the pin, because the bus partners
count from the clock at our pads.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - interface
     - ports
     - clock
     - budget in func
   * - ADC lanes
     - adc0_data .. adc3_data
     - sys_clk
     - 12 ns input delay, 2 ns hold
   * - command
     - cmd_in
     - sys_clk
     - 10 ns input delay, 0 ns hold
   * - bus token
     - tok_in
     - sys_clk
     - 13 ns input delay, 0 ns hold (a neighbour's 12 ns clock-to-out plus
       the board)
   * - readout bus
     - out_data, out_valid, out_sof, tok_out
     - sys_clk
     - 13 ns output delay into 10 pF
   * - busy
     - busy
     - sys_clk
     - 13 ns output delay into 10 pF
   * - straps
     - chip_id
     - none
     - static, read only after a reset
   * - test
     - scan_en, test_mode
     - none
     - constant in each mode

In shift the budgets are 10 ns in and out against the 50 ns clock. The board
edges are given as input transitions, since the limits name no driving
cell.

Hold at the input pads
----------------------

New data may reach an input pad soon after a sys_clk edge, while that
edge still travels about 3 ns down the tree to the input register. We size
the delay against the 3.5 ns insertion cap at the slow corner, where the
tree is longest, so that a later clock change does not reopen the hold.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ns
     - ADC bits
     - cmd_in, tok_in
   * - clock at the port register (cap)
     - 3.50
     - 3.50
   * - 5% late derate on it
     - 0.18
     - 0.18
   * - hold uncertainty
     - 0.05
     - 0.05
   * - register hold time (sg13g2_sdfrbpq_1)
     - -0.2
     - -0.2
   * - earliest data at the pad
     - -2.0
     - 0
   * - shortfall
     - 1.53
     - 3.53
   * - delay to add, after the 5% early derate on it
     - 1.6, planned as 1.7
     - 3.7

The delay is paid from setup slack. With 2.85 ns of early insertion, 0.75 ns
of uncertainty, 0.32 ns of setup and about 0.9 ns for the input pad's slow
falling edge, a 25 ns cycle leaves 25.9 ns after the pad edge. That is
13.9 ns of slack on the ADC bits, 15.9 ns on cmd_in and 12.9 ns on tok_in
before the delay is added. In shift, adc{k}_data[0] carries scan-in with a
0 ns hold, so the first flop of each chain needs the 3.7 ns of cmd_in on its
scan input.

Outputs
-------

An output must reach its pin 25 - 13 - 0.75 = 11.25 ns after the pad clock
edge. The path takes about 3.15 ns of late insertion, 0.45 ns in the output
register, a few tenths of a nanosecond of wire and 4.2 to 4.5 ns through
sg13g2_IOPadTriOut30mA into 10 pF (slow Liberty), about 8.5 ns in all. This
is well inside the 12 ns clock-to-out that the other chips assume. The
output registers of the serializer sit near the east pads to keep it so.
The readout pads are tri-state, driven only while this chip holds the bus,
and always in test_mode.

Test
====

All flops become scan flops, swapped in after the floorplan. After the first
global placement the flops are stitched by location into four chains of
equal length. Chain k enters on adc{k}_data[0] and leaves on out_data[k]
through the test mux in aucuba_chip. Each chain takes a quarter of the
sys_clk flops and then a quarter of the core_clk flops. Where a chain passes
from one tree to the other, a lockup latch (sg13g2_dllrq_1, open while the
launching clock is low) holds the bit for half a cycle. A synchronizer's
first stage must drive only its second stage. The second stage therefore
follows it in the chain, and no chain ends on a first stage.

Shift runs at 20 MHz from the core_clk pad with test_mode and scan_en high.
The clock gates are open while scan_en is high, and the resets come straight
from their pads. Our scan shift simulation flushes each chain on the final
netlist.

mbist runs a March test on all eight macros in lockstep through their BIST
ports. A BIST packet starts it, under the rules of *Aucuba-SPP interface*,
Packet operations. The functional MEN pins are held low for one cycle before
BIST_EN rises and one after it falls, since the macro allows no access next
to a BIST_EN change (R3). The pass and fail bits per macro are read back in
BIST_STATUS. BIST is shown by simulation on the final netlist.

Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - unit
     - planned cells
   * - two strip pipelines
     - 19,800 (FIR 3,500, CM 4,100 and the rest 2,300 each)
   * - event builder
     - 1,500
   * - command, configuration, trigger
     - 3,100
   * - memory BIST
     - 1,200
   * - ADC capture, clocks, resets
     - 300
   * - synthesized total
     - about 26,000
   * - placed total
     - about 31,000, with buffers, clock trees and hold delay

The trial synthesis set FIR_TAPS to 4, the value in 4 to 8 that comes
nearest 31,000 placed cells, with no change to throughput (run fir_taps:
31,777 synthesized cells at 4 taps, 34,208 at 6, 36,743 at 8). The common
mode stage is the largest unit as built, since its delay lines hold 3,328
flops in each pipeline, and the design lands above the plan's estimate at
every tap count.

Readout pad views
=================

Each readout pad (sg13g2_IOPadTriOut30mA) drives the specification's 10 pF
board load plus its own pin of 0.32 to 0.35 pF, and the kit's view of the
pad ends its delay tables at 10 pF. Release 1.1 therefore plans a second
level, ``aucuba_io``, of kind models. It holds that one cell, characterized
with ngspice from the kit's SPICE netlist of the pad and the kit's device
models, on the kit's input slews and a load index of 1, 2, 3, 4, 7, 10,
12.5 and 15 pF, with every arc of the kit's view. Its configuration names
the kit's netlist as the schematic and the solver options under
``[spice]``, which the characterizer reads too, and its corners are the
chip's three, with the I/O supply at 3.0, 3.3 and 3.6 V.

With such a view the chip would read, at each corner, the kit's pad
library without that cell and the characterized one, so that no cell is
defined twice. The readout pad instances would get their own derates in
both modes: late at 1.05 times the largest ratio of the kit's delay to the
characterized one over the grid points both views share, never below
1.05, and early at 0.95 times the smallest, never above 0.95, since an
instance derate replaces the design's 5% instead of adding to it. A
project check (``pad/compare_views.py``) holds every shared delay, times
its late derate, to at least the kit's times 1.05, and the pad pin's
capacitance to at least the kit's. The readout load, the 13 ns output
budget and the 12 ns clock-to-out stay as they are.

The characterization could not be run. In every output edge of the pad,
ngspice stops on a step in the kit's antenna diode model at a bias of
-3 n Vt, at all three corners and under every solver setting that was
tried (record *Readout pad views*). No view was made, the chip still reads
the kit's pad library, the pending row of the readout pad load stays, and
the level ``aucuba_io`` carries its checks as pending rows. This is the
third attempt at that item, after the kit's other tri-state and
bidirectional pads and the push-pull pad (record *Readout pad load*).

Spare cells
===========

A fix found after the masks are made must be done in metal alone, so the
base layers carry spare cells that such a fix can wire up. They come in
groups, each a small set of the gates that a late fix in this design is
most likely to need, with its own tie cells. The groups are made by
``flow/spares.tcl`` in the placement stage, right after scan stitching,
and the detailed placer legalizes them with the rest of the cells.

.. list-table:: One group
   :header-rows: 1
   :widths: 14 22 8 56

   * - label
     - cell
     - count
     - use in a fix
   * - inv0, inv1
     - sg13g2_inv_1
     - 2
     - an inverted signal, or as a pair a buffer or a hold delay
   * - buf
     - sg13g2_buf_4
     - 1
     - drive for a long or heavily loaded net, or half of a split fanout
   * - nand
     - sg13g2_nand2_1
     - 1
     - a signal gated by an enable
   * - nor
     - sg13g2_nor2_1
     - 1
     - the same with active-low signals
   * - aoi
     - sg13g2_a21oi_1
     - 1
     - a term added to AND-OR logic, which makes up most of the design's
       gates next to the flops
   * - oai
     - sg13g2_o21ai_1
     - 1
     - a term added to OR-AND logic
   * - mux
     - sg13g2_mux2_1
     - 1
     - a select, bypass or hold in front of a register
   * - xor
     - sg13g2_xor2_1
     - 1
     - a polarity, parity or compare fix
   * - flop
     - sg13g2_sdfrbpq_1
     - 0 or 1
     - a missing register or synchronizer stage. It is the design's own
       scan flop. A fix that needs a reset takes it at D through a spare
       gate, as the design's registers do, and keeps the clear pin tied.
   * - tielo0, tielo1, tiehi0
     - sg13g2_tielo, sg13g2_tiehi
     - 3
     - ties of the group's spares, and a constant for a fix

A group with a flop has 13 cells and 176 um2, one without it 12 cells and
113 um2. The flop is the largest spare by far, so the grid groups carry one
in a checkerboard, and every control group has one.

Placement
---------

The grid has 6 x 6 points at the centres of equal squares of the core, a
pitch of 278.5 um. A point that falls on a macro or its 10 um halo moves
out of it by the shortest way. With that pitch every logic cell has a group
centre within 300 um of Manhattan distance.

The control logic gets more groups, since its fixes are the most likely
and its wires are short. One group stands at the mean place of the cells
of each of the command decoder (u_cmd), the register file (u_cfg), the
trigger control (u_trig), the event builder (u_evt) and the BIST
controller (u_mbist), one between the two clock root muxes, and one at each
reset synchronizer. A unit that still has cells beyond 170 um of every
group after global placement gets another group at the mean place of the
cells around the farthest one, until none is left. The register file
spreads over 860 um and takes four groups, the trigger control, the event
builder and the BIST controller two each. Every cell of these units then
has a group centre within 200 um once placed and repaired.

.. list-table:: Spare figures of the routed layout
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - groups
     - 50 (36 on the grid, 14 at control logic)
   * - cells
     - 632, of them 32 flops and 150 ties
   * - share of the placed cells
     - 1.55% of 40,767
   * - area
     - 7,657 um2, 0.27 points of the core
   * - worst distance of a logic cell to a group
     - 277.8 um (bound 300 um)
   * - worst distance of a control cell to a group
     - 163.5 um (bound 200 um)

These figures come from the floorplan check on the routed layout of run
spare_cells.

Ties
----

Every spare input is tied. The inputs of the NAND2, AOI21 and OAI21 go to
the group's tiehi, eight pins, and the rest to its two tielo, at most eight
pins each, since Liberty's fanout limit of 8 holds for tie cells too. All
five inputs of the spare flop (D, SCD, SCE, CLK and RESET_B) are tied low,
so the flop is held in reset with its clock low. No spare toggles, and the
spares draw leakage alone.

Timing repair, clock trees and scan chains
------------------------------------------

The spare gates and ties are dont_touch, so that repair neither sizes nor
buffers nor removes them. A spare that repair had grown or buffered would
no longer be the planned mix, and a removed tie would leave inputs open.
The spare flop cannot be dont_touch, because the tree builder stops on a
dont_touch flop (ODB-0370). It is left free. With its clock pin on a tie
net it is the sink of no tree, and with every input constant it starts
and ends no timed path, so neither the tree builder nor repair has
anything to do with it. The groups are made after the chains are stitched,
so no spare flop sits in a chain, the chains keep their equal lengths, and
the stitcher never meets a tied clock. The floorplan check confirms on the
routed layout that every spare keeps its planned cell and that no spare
flop was clocked. It and the scan shift simulation count the spare flops
apart from the chains.

Names
-----

Every spare is named ``spare_<group>_<label>``, with the group ``r<row>c<column>``
on the grid (row 0 in the south) or the unit's short name at the control
logic (``cfg``, ``cfg2``, ``clk``, ``rstsys``). Tie nets are
``spare_<group>_lo<n>`` and ``spare_<group>_hi0``. Nothing else in the
design starts with ``spare_``.

Utilization
-----------

The outline stays. The routed layout must stay at 52% of the core within
half a point, spares included, and a project check on the routed DEF holds
it in ``make signoff``. Repair around the clock trees moved that figure by
up to 0.3 points from one placement to the next, with the spares or
without. The global route stage therefore ends with an area recovery that
sizes down gates on paths with more than 0.2 ns of setup slack, and
removes buffers that such paths don't need. Hold buffers and delay cells
are kept out of it, since removing them spends the hold margin that repair
has just bought, and so are the cones into the output pads, whose slack is
the readout bus's clock-to-out budget. In run spare_cells this took the
routed figure from 52.58% to 52.28%.

The placed layout is checked in CI, before the clock trees and repair, and
its figure lies about 1.6 points under the routed one. It is held to its
own target of 50.7% (the placement with spares gives 50.66%) within 2
points, wide enough for changes in placement and repair that the routed
check would still accept.

Using a spare flop
------------------

A fix that needs a register takes the flop of a nearby group. Its CLK is
joined to a leaf net of the right clock tree that drives fewer than eight
sinks, and its RESET_B to the reset net of that domain. The clock tree
check then judges the new sink. For scan, the flop goes into a chain next
to a neighbour on the same tree. Its SCD takes the neighbour's Q, its Q
feeds the scan input that the neighbour fed before, and its SCE joins the
scan_en tree. The chain then grows by one flop, and the scan shift
simulation and the test program must take the new length. Where that
can't be wired, SCE stays tied low and the flop is listed as unscanned.

Metal-only ECO
--------------

A metal-only fix is made by a scripted stage (``make eco``) on the
release's routed DEF, since the sign-off command reads DEF and a start
rebuilt from the same files may differ from the release. The patch file
names the release and the SHA-256 of its DEF's COMPONENTS section as
built with ``THREADS=8``, and the stage refuses any other start. It lists
the spares to use and the pins to disconnect and connect, and may name
new nets. The stage routes the patched nets alone, on Metal2 to Metal5,
while every other net is held as special wiring, splices their wires
into the release DEF and then compares every net's wiring with the
start. It moves no cell, adds no fill, diode or buffer, and writes a new
flow variant with its own DEF, netlist and GDS. The metal fill of the
GDS is made again as for the release.

A variant that keeps the function is signed off by
``signoff/aucuba_eco.toml``, which includes the chip's configuration, with
``-D variant=NAME`` to point it at the variant's layout. Its name is
``aucuba_eco-NAME``, and its pending rows are keyed
``aucuba_eco:CHECK:ITEM`` so that they hold for every variant. Its
``[frozen]`` section takes the release's routed DEF as start and keeps
base_layers, placement, pins, pin_order, outline, logic and the top
metals.

A functional fix cannot use that file, because it compares against the
base's RTL, testbench and synthesis, and the command refuses a file that
sets them again. The chip's implementation settings (views, corners,
modes, crossings, scan and power) therefore stand in
``signoff/aucuba_impl.toml``, which sets no design, files or frozen
layout. The chip's file and each fix's file include it. A fix's file has
its own design description, with the patched RTL, testbench, model and
cases, its resynthesized netlist as the reference of the equivalence
check, and a ``[frozen]`` section without logic.

Read-back lost fix
------------------

Release 1.3 adds the read-back lost flag, bit [10] of 0x003, and reads
VERSION as 0x0A52 (*Aucuba-SPP interface*, Changes in release 1.3). It is
made in metal alone on the release 1.2 base layers. The RTL, model and
testbench changes are patches in ``eco/readback_lost/``, and ``make
fix-sources`` applies them to copies in ``build/fix/readback_lost/``,
so that the frozen sources still rebuild release 1.2 with its component
hash.

A synthesis of the patched RTL was compared with the base netlist. Four
registers change their next state: the new flag, and stage_word bits 0, 1
and 10 of the read-back stage (VERSION bits 0 and 1, and bit 10 of the
0x003 value). We mapped the new terms by hand onto spare cells of groups
cmd, cfg, cfg2 and cfg3, next to the register file, and took each input
from a net of the routed base netlist that already carries the term. The
nets were found by simulating the base netlist's logic on random and
address-biased states and matching each net against the term. The
equivalence check then proved the result. One first pick,
``_05797_``, had matched the decode of a queued 0x003 read in every
sample, but also held the BIST running term of bit 9. The check
failed stage_word[10] on it, and ``_05791_``, the same decode without
that term, replaced it.

Bit 10 was first made by the MUX of group cfg, since the router found no
access to the output of cfg3's MUX. The old term of stage_word[10] then
ran 430 um through it, and that endpoint's setup slack at the slow corner
fell from +1.676 ns to +0.239 ns. It is now made beside its flop in
group cfg3, and the flag's clear and next-state gates moved to group cfg
so that every tie net of cfg3 keeps a load.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - spare
     - function
     - inputs
   * - spare_cmd_mux
     - read & queue full (eco_read_full)
     - A0 tied low, A1 ``_01022_`` (queue full), S ``_05522_`` (read op)
   * - spare_cmd_nand
     - not (cmd_valid & read & full)
     - ``u_core.u_cfg.cmd_valid``, eco_read_full
   * - spare_cmd_aoi
     - set = not (table & lock) & cmd_valid & read & full
     - A1 ``net17438`` (table decode behind hold17453), A2 ``_21481_``
       (fill or BIST), B1 eco_lost_drop_n
   * - spare_cfg_nand
     - not clear = not (register read queued & address 0x003)
     - ``_05525_`` (register read queued), ``_05613_`` (address 0x003)
   * - spare_cfg_aoi
     - not next = not (flag & not clear | set)
     - eco_read_lost, eco_lost_clear_n, eco_lost_set
   * - spare_cfg_inv0
     - next state
     - eco_lost_next_n
   * - spare_cfg3_flop
     - the flag (eco_read_lost)
     - D eco_lost_next, CLK ``clknet_leaf_21__00236_``, RESET_B
       ``net13944``, SCE eco_scan_en, SCD the last flop of chain 2
   * - spare_cfg3_buf
     - scan enable for stage_word[10] and the flag
     - ``scan_en_tree_0_679_out``
   * - spare_cfg3_oai
     - not (queued 0x003 read & flag), the OAI's two OR inputs on one net
     - A1 and A2 ``_05791_``, B1 eco_read_lost
   * - spare_cfg3_inv1, spare_cfg3_nand
     - stage_word[10] D: the old term or the flag
     - ``_05803_``, eco_lost_read_n
   * - spare_cfg3_nor
     - a queued read of 0x000 while sys_up (eco_version_read)
     - ``_05575_``, ``_05616_`` (address not 0x000)
   * - spare_cfg2_mux
     - stage_word[0] D: 0 for VERSION, else the old term
     - A0 ``_05629_``, A1 tied low, S eco_version_read
   * - spare_cfg2_nor, spare_cfg2_inv0
     - stage_word[1] D: 1 for VERSION, else the old term
     - ``_05658_``, eco_version_read

The flag's clear, like the RTL's, does not depend on sys_up, but the
stage only loads while sys_up is high, so the terms into stage_word come
from the stage's own load decode, which holds sys_up. Equivalence is then
exact in every state, reachable or not.

Every tapped net stays within the fanout limit of 8. Loads before and
after, counted in the base and the fix's DEF:

.. list-table::
   :header-rows: 1
   :widths: 45 15 15 25

   * - net
     - before
     - after
     - note
   * - ``_01022_`` (queue full)
     - 2
     - 3
     -
   * - ``_05522_`` (read op)
     - 3
     - 4
     -
   * - ``u_core.u_cfg.cmd_valid``
     - 5
     - 6
     -
   * - ``net17438`` (table decode, delayed)
     - 2
     - 3
     -
   * - ``_21481_`` (fill or BIST)
     - 1
     - 2
     -
   * - ``_05525_`` (register read queued)
     - 6
     - 7
     -
   * - ``_05613_`` (address 0x003)
     - 3
     - 4
     -
   * - ``_05791_`` (queued 0x003 read, sys_up)
     - 2
     - 4
     - two pins of one OAI
   * - ``_05575_`` (no queued register read, or sys_up low)
     - 2
     - 3
     -
   * - ``_05616_`` (address not 0x000)
     - 2
     - 3
     -
   * - ``clknet_leaf_21__00236_`` (core_clk leaf, ungated)
     - 7
     - 8
     - clock leaf with room
   * - ``net13944`` (core reset after the test bypass)
     - 6
     - 7
     - reset net with room
   * - ``scan_en_tree_0_679_out``
     - 8
     - 8
     - stage_word[10]'s scan enable moved behind spare_cfg3_buf, which
       also drives the flag's (2 loads)
   * - last flop of chain 2, Q
     - 3
     - 3
     - the scan-out mux moved to the flag's Q, the flag's SCD added
   * - ``_05803_``, ``_05629_``, ``_05658_`` (old D terms)
     - 1
     - 1
     - moved from the flop to the spare

The flag's flop is clocked from an ungated core_clk leaf with a leaf
latency equal to stage_word's (0.955 ns against 0.955 ns at the fast
corner), and joins the end of chain 2, which then holds 2,619 flops like
chains 1 and 3. Every tie net keeps at least one load, since the stage
refuses a patch that would leave a tie cell alone. The tie nets of the
four groups keep 2 to 7 loads.

Hold was budgeted before the patch from the release's sign-off SPEF at the
fast corner in functional mode. A term launched by sys_clk must reach a
core_clk flop no earlier than its clock's late arrival (1.06 ns) plus the
0.35 ns inter-clock uncertainty less the flop's 0.10 ns hold time, about
1.31 ns. The table decode arrives at 1.25 ns, so it is taken behind its
existing hold delay cell (1.41 ns). Every other new term arrives at 1.46
ns or later. A spare inverter pair adds about 0.055 ns at that corner and
a spare buf_4 about 0.08 ns, and none was needed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - endpoint
     - earliest new term
     - budget slack
     - signed-off hold slack
   * - the flag's D
     - table decode, 1.41 ns
     - +0.19 ns
     - +0.359 ns
   * - stage_word[10] D
     - ``_05791_``, 1.61 ns
     - +0.37 ns
     - +0.418 ns (was +0.419)
   * - stage_word[0] D
     - ``_05575_``, 1.55 ns
     - +0.32 ns
     - +0.392 ns (was +0.269)
   * - stage_word[1] D
     - ``_05575_``, 1.55 ns
     - +0.30 ns
     - +0.357 ns (was +0.263)

The slacks after the patch are the timer's at each endpoint, with the
parasitics of the fix's sign-off (record *Read-back lost fix*). In shift
mode the flag's scan input has +0.299 ns of hold. The new gates cost
setup slack on the old terms of the three stage_word bits at the slow
corner: stage_word[0] +1.116 to +0.227 ns, stage_word[1] +1.032 to
+0.230 ns and stage_word[10] +1.676 to +1.166 ns. The chip's worst setup
path, +0.108 ns, lies elsewhere and is unchanged.

Power recovery
==============

Release 2.0 changes the base layers to bring the power virus under
52.0 mW at the typical corner, with release 1.3's function, pinout,
outline, macros and timing. Release 1.3 signed off 62.34 mW, and the
common-mode delay lines were the largest part of it: each push shifted
all 32 entries of a line, so 6,656 scan flops took 20 M clock edges a
second and moved data on most of them.

Banked delay lines
------------------

Each line is now four banks of eight entries, written in turn. A 2-bit
count of the line's own pushes, samples and drains alike, picks the bank
that is written, and only that bank's clock gate opens. The bank being
written always holds the entry pushed 32 pushes earlier at its tail, so
the exit takes that tail. The pushes of a strip pipeline's four lines and
sixteen banks are one-hot, so the exit is an AND-OR of the bank tails under
the bank pushes, which costs less area than a 4-to-1 select after the
line select. The count is cleared by reset and flush, but any start is
correct, because the engine takes all 32 entries of a group at once and
only counts, compares and sums them. It therefore reads them in bank
order.

The count must not be taken from the strip index. When a frame starts
after a drain of one to three slots, a bank chosen by index leaves one
strip early, and the rest of the group comes out shifted by one place.
The fault ``bank_from_strip_index`` makes exactly this change, and the
frames, cmode, refused and token runs fail on it.

Each bank flop then takes a clock edge at 5 MHz instead of 20 MHz. The
selects, 24 more gates and 16 count flops add about 8,200 um2 at
placement.

Gates on idle register groups
-----------------------------

Release 1.3 leaves 0.22 points of routed utilization below the bound of
52.5%, about 6,100 um2, so the area for the banks is found in the
design. A register with an enable is synthesized as a scan flop with a
multiplexer in front. Where eight or more flops share one enable and
hold still most of the time, one clock gate replaces their multiplexers
and stops their clock. The register file has a gate for each register,
and the table fields, fill, read address and read-back stage have their
own. Trigger control gates each trigger FIFO entry, the event number and
the slot counts. The event builder gates its header and transfer words,
the BIST controller its address and data, and the ADC capture its sample
registers. Each entry of the two small FIFOs (read-back queue and word
FIFO) has its own gate. Every gate is the clock gate wrapper with scan_en
as test enable, a synchronous clear is part of its enable, and a gate in
front of registers that take the reset is open during reset.
Registers that take data every cycle under the virus, synchronizer
stages and the first stages of crossings keep their multiplexers.

Power virus
-----------

Release 1.3's virus gives each strip +85 or -86 by the parity of strip,
lane and frame, so strips four apart, which now share a bank, carry equal
values. No set of ADC codes can differ four strips apart while every ADC
bit changes on every sample, since that forces code(s + 2) = code(s). The
virus therefore keeps the codes and writes all 512 pedestals before its
window, so that the values entering the lines are complements four
strips apart (*Aucuba-SPP verification*, Power virus). The old virus
stays as the case ``virus_parity``.

Budget and trials
-----------------

Power and area were judged on trials of both releases with one script
(``make trial``), from the sign-off's own workload activity and
placement's wire estimate, at placement and after the clock trees. The
trials through the clock trees read 1.5 mW above release 1.3's signed-off
figure, so a trial of 52.7 mW was expected to sign off near 51.2 mW. The
figures are in the record *Power recovery*.

RTL freeze
==========

The RTL is frozen. Every bench run passes on the RTL, in Verilator and in
the four-state simulator; the runs reach 99.8% of the RTL's lines and 99.3%
of its branches; and the mutant check catches 27 of 30 mutants drawn over
all modules and 17 of 20 in control logic (sign-off coverage and mutants on
the RTL with FIR_TAPS at 4). The outline that the placed cell area gives is
a core of 1,671 um square at 52% (50.3% once FIR_TAPS went to 4) and a die
of 2,396 um square, from run place_core52 and the CI placement. From here on
an RTL change needs a reason from a report, a review or a failing test.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - unit
     - change
     - reason
   * - cm_engine
     - The search step writes its bit of the first estimate through a
       decode of the step count, so that no write index can leave the
       12-bit word.
     - The old index expression ran to 15 on steps where the write is
       disabled. No run reached it, and the proof passes with the
       reference's x left free before and after the change, but
       simulation and synthesis can disagree on an index past the end of
       a word. Run equivalence_proof.
   * - cm_engine
     - The popcount of the count-below steps is written as a carry-save
       tree of full adders in logic, ending in a ripple adder, and the
       compare with 8 is taken from the count's upper bits.
     - Synthesis rebuilt the adder tree of the sum in its own form, and
       the sign-off RTL check left 198 compare points of the engine to
       random simulation. With the tree written out it proves them all.
       Run equivalence_proof.

Production test patterns
========================

Release 2.1 gives the tester what it needs to screen each die of release
2.0: stuck-at scan patterns made from the routed netlist, a capture mode in
the timing, the power and drop of scan shift, and a functional block that
runs the memory BIST. The base layers stay release 2.0's.

Test access is as built. test_mode is high through the scan part, scan_en
is high to shift and low to capture, and the core_clk pad clocks both trees
at 20 MHz. A pattern loads the four chains in 2,623 shifts, applies its
inputs in a cycle without a clock pulse, pulses the clock once (or up to
three times where a macro is written and read back) and unloads while the
next pattern loads. scan_en, test_mode and the reset pads change only in
cycles without a pulse, since neither test mode times scan_en or the
resets' release against a pulse (R54). The clock gates follow their enables
in capture, the resets come from their pads, and a pattern may hold a reset
pad low through its capture (R59).

The fault list is every pin of every standard cell of the routed netlist,
stuck at 0 and at 1, with spares and tie cells in and pads and macros out.
Test coverage counts detected faults over all faults less the undetectable
ones (tied, unused, blocked, and redundant by a proof), and must reach 97%.
Every fault is tried in capture and simulated through the shifts, and a
fault counts in the shift row only when a shift detects it (R51, R56).
Faults that test mode hides count against the coverage (R52), and so does a
fault that only turns a known value unknown (R58).

The macros are the main risk to coverage. Their contents and outputs are
unknown at the start of each capture, since the shifts access them at
random. Patterns that write a word and read it back over two or three
capture pulses reach the logic around them, through the functional ports
with bist_en at 0 or through the BIST ports with the controller running and
bist_en at 1 (R57). bist_en changes at the last shift edge when it differs
from its downstream neighbour, and the kit forbids an access next to such
a change, so every pattern loads that neighbour at bist_en's value (R50,
R65).

BIST cannot run in test mode, because core_phase never finds the sys_clk
phase with both trees on one pad (R49). The tester program therefore ends
with a functional block at 3:1 that starts the BIST, waits for busy to fall
and reads BIST_STATUS back in the chip's turn, with the readout pads
strobed at high impedance whenever the chip is not granted (R52).

Transition faults are not targeted by release 2.1. In test mode both trees
run from one pad, so a sys_clk path cannot be launched and captured at its
own period. Release 2.3 leaves test mode for that (At-speed transition
test).

Deep-buffer derivative Aucuba-SPP-D
===================================

Modules in the inner layers see far more hits than the outer ones. With
alternating hits a part is 128 words, so the chip's 1,024-word ring holds
(1,024 - 128) / 128 + 1 = 8 parts, while the trigger FIFO takes 16. With
the bus held, busy refuses the ninth back-to-back trigger at the default
LATENCY, and at LATENCY 255 the ninth is accepted and its part overflows.
The derivative Aucuba-SPP-D builds the same sources with four
RM_IHPSG13_1P_1024x32_c2_bm_bist event banks, so each pipeline's ring holds 2,048 words, room for 16 such
parts. Everything else is the chip's: function, registers and packets,
pinout and pad sides, clocks, modes, targets, full scan, the BIST on eight
macros and the production test. VERSION reads 0x0B80 so that software can
tell the die.

The derivative is the level ``aucuba_deep``, with its own configuration
(``signoff/aucuba_deep.toml``), design description
(``designs/aucuba_deep.json``), layout settings (``flow/deep.mk``, which
includes the chip's) and build folder (``build/deep``). Its description
alone defines AUCUBA_DEEP, which selects the ring depth, the bank wrapper
and the BIST address width in the RTL. The top module stays
``aucuba_chip`` with the same instance paths, so the layout, scan, pattern
and check scripts serve both chips. ``make deep-TARGET`` runs any target
for the derivative. The chip's synthesized netlist is byte-identical with
and without the derivative's changes, so ``make signoff`` still rebuilds
release 2.0's layout.

Ring and BIST
-------------

The ring address grows to 12 bits, bit 10 selects the bank, and a new part
needs 128 free words (room while at most 1,920 words are used). On the
derivative the ring never runs short first. Every stored part belongs to
an event in the trigger FIFO, so when a part starts at most 15 parts of
at most 128 words are stored, which is 1,920 words. busy therefore refuses
triggers because the trigger FIFO is full, and no part overflows (R72).

The BIST address widens to 10 bits and the March C- runs over 1,024
addresses, 10,240 accesses. The 256-word tables take the BIST port only
while address bits 9 and 8 are both low, and mbist checks their data under
the same condition (R68). BIST_STATUS keeps its layout.

Read path of the 1,024-word bank
--------------------------------

The 1024x32 is slower than the 512x32. Its read budget, in the form of the
chip's table (SRAM read budget):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ns
     - 1P 1024x32
     - 1P 512x32
   * - left for the access
     - 7.19
     - 7.19
   * - access time, 0.1 to 0.2 ns clock slew, 5 fF
     - 7.30 to 7.32
     - 6.43 to 6.45
   * - margin
     - -0.11 to -0.13
     - 0.74
   * - access time, 0.6 ns clock slew, 64 fF
     - 7.55
     - 6.69

The chip's table charges 5% of the whole period, but the timer derates the
access itself (7.31 ns x 1.05 = 7.68 ns). The synthesized enable mux
(sg13g2_a21o_1, about 0.17 ns) and a bank clock that lands after its read
flops' clock cost more than the table allows (R71). At placement, with
ideal clocks, the four reads missed by 0.05 ns (run deep_first).

The read register also takes the BIST's reads one edge after the access,
and the Liberty times A_DOUT from A_CLK alone, so the read stays
single-cycle for both kinds of read and no exception is written (R67).
Instead each bank's clock pins are taken early from the tree. After the
tree is built, ``flow/macro_clock.tcl`` puts a sg13g2_buf_8 at each bank's
clock pins, drives A_CLK and A_BIST_CLK from it, and feeds it from the
level of the tree above the leaf that is nearest the leaf and still leaves
the read 0.15 ns of slack on placement's estimate, at most 0.4 ns early.
A level only qualifies if the buffer's load delays the level's other sinks
by at most 0.05 ns. The tree builder balances short branches with small
buffers, and three banks hung on one sg13g2_buf_2 once made its branch so
late that the core_clk skew reached 0.611 ns. Where no qualifying level
leaves 0.15 ns, the one with the most read slack is taken.
The address, data and mask setups at the bank are negative, and the A_MEN
and A_WEN setups come out of paths that start at a
register and had more than 4 ns of slack. Hold at the read register stays
safe, since the fast-corner access is at least 2.6 ns, and hold at the bank
inputs gains what the clock moves.

.. list-table:: Early bank clocks, run release_2_4_deep
   :header-rows: 1
   :widths: 40 20 20 20

   * - bank
     - fed from
     - early
     - read slack, placed
   * - u_pipe0.u_evta
     - clknet_6_5_0
     - 0.204 ns
     - 0.146 ns
   * - u_pipe0.u_evtb
     - clknet_6_6_0
     - 0.232 ns
     - 0.150 ns
   * - u_pipe1.u_evta
     - clknet_5_14_0
     - 0.358 ns
     - 0.303 ns
   * - u_pipe1.u_evtb
     - clknet_6_6_0
     - 0.132 ns
     - 0.071 ns

On the routed layout the banks' clock pins lead their read registers' by
0.20 to 0.45 ns at the slow corner, and the reads keep +0.082 to +0.303 ns
(``make deep-bank-reads``, run release_2_4_deep). The core_clk skew with
the bank clock pins counted is 0.468 ns at the slow corner against 0.6 ns.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - item
     - size
     - derivation
   * - macros
     - 732,010 um2
     - 4 x 416.64 x 336.46 + the chip's four tables
   * - cells
     - about 970,000 um2
     - release 2.0's routed cells
   * - core
     - 1,811 um square
     - (732,010 + 970,000) / 0.52 = 3,273,100 um2, a side of 1,809 um,
       set to 479 rows of 3.78 um
   * - die
     - 2,536 um square
     - core + 2 x 360 um, rounded to the grid
   * - pad row between corners
     - 1,896 um
     - die - 2 x 320 um, 18 pads at a pitch of 100 um

The routed utilization is 51.92% with spares (run deep_first). The die
area goal of the derivative's limits follows from this outline.

The floorplan is the chip's. The four banks stand in one column on the
east edge beside the event builder and the readout pads, 4 x 336.46 um with
three 80 um channels and the 40 um room for the lane 3 pad nets, which
leaves 105 um between the pipelines' pairs. The tables sit in the west
corners of their pipelines and the FIR arrays near the ADC pads. The pads
keep their sides and order at a pitch of 100 um. The power grid keeps its
scheme from the same four VDD and four VSS pads. The spare grid has seven
groups a row and six a column, since six on the larger core would leave a
corner 302 um from its group (R74).

At-speed transition test
========================

The stuck-at patterns of release 2.1 capture at 50 ns, so a die whose worst
path has lost a few hundred picoseconds to a resistive via passes them and
fails at 120 MHz in the module. Release 2.3 adds launch-on-capture
transition patterns at the functional periods to the production test of
both chips. The base layers do not change: the chip stays release 2.0's
layout (components 66d82504...) and the derivative release 2.2's
(e8c0dd3e...).

Test access
-----------

A pattern loads the chains in test mode as before. With both clock pads
low, scan_en falls in a dead cycle and test_mode in the next, so each tree
takes its own pad again. The root muxes switch only while both of their
inputs are low, so no edge is made or lost (``make mode-switch`` shows it on
the routed netlist). The tester then gives a short burst on the clock pads,
test_mode and scan_en rise again with the clocks stopped, and the unload
overlaps the next load. There are three bursts:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - burst
     - edges
     - paths
   * - core
     - two core_clk pulses 8.333 ns apart, sys_clk low
     - core_clk to core_clk, most of the logic
   * - sys
     - two sys_clk pulses 25 ns apart, core_clk low
     - sys_clk to sys_clk
   * - aligned
     - four core_clk pulses 8.333 ns apart, sys_clk rising with the first
       and the fourth
     - between the clocks, and bank reads after a write in the burst

The first edge launches from the loaded state and the later ones capture.
Paths from core_clk to sys_clk, which func times from the third core edge
to the next sys edge, are therefore not graded at speed, nor reads of a
word written earlier in the burst (R79).
Through a burst the reset pads stay high, the other inputs keep their
pattern values and no output is strobed. Because test_mode is low, the
flops take their resets from the synchronizers, so a load gives all four
synchronizer stages their released value, or, for a burst that launches a
reset release, the first stage released and the second asserted in the
domain that the burst clocks. The STIL reader checks each such load from
the loaded values and refuses any other test_mode fall with a reset pad
high (R77). The BIST_EN rule of release 2.1 holds in the bursts too.

In a burst the chip is in its functional configuration, so every
launch-to-capture path is one that mode ``func`` times at both corners,
with its uncertainties, the 5% derate and the 0.3 ns between the clock
pads, which the tester's two clock channels must hold as the board does. No
timing mode is added and no limit changes (*Aucuba-SPP constraints*,
At-speed bursts).

Fault model and classes
-----------------------

Every pin of the stuck-at list carries a slow-to-rise and a slow-to-fall
fault: 308,280 faults on the chip and 309,648 on the derivative. The fault
acts between the launch edge and the next one. A data pin keeps its value
of before the launch for that period, so a slow-to-rise pin is detected when
it rises at the launch and the late 0 reaches an unloaded flop. A clock pin
sees the pulses of the burst, and its late edge loses a pulse: a
slow-to-rise pin misses the launch edge and takes the next one, a
slow-to-fall pin misses the edge after a launch pulse.

The scan path's faults (scan data and scan enable pins and the scan_en
tree, 48,348 on the chip) form a class of their own outside the at-speed
figure. scan_en is held low in the module, so a delay on them cannot fail
the chip at speed, and release 2.1 covers them for stuck-at (R75). Clock
pins stay in. What no burst reaches is ATPG untestable at speed with its
reason and counts against the coverage (R78): pins that never change in a
burst (the test_mode and scan_en trees, the reset network without a
release launch, the assertion of a reset), and pins whose effect reaches
only pads, which are not strobed in a burst (the readout enable and the
scan-out muxes' functional inputs).

A fault that no launch and capture on two consecutive functional edges can
test from any state is redundant at speed: no burst can detect it, and a
delay of one period on it cannot fail the chip. A proof pass finds these in
a two-edge model with everything free that runs at speed (test_mode and
scan_en at 0, the input pads in each frame, each pad's pulse at each edge,
every flop's state and every macro output), after a soundness check on
detected faults and on canaries at the input pads. They are mostly the
common-mode delay lines, whose banks are never clocked on consecutive edges.
The pass leaves out what the classes above count against, and the reset
network (R84 to R87).

Test coverage is detected over all faults less the scan path's class and
the undetectable ones, and must reach 85% after the injection bound for
each chip. Fault coverage and the share over all faults stand beside it.
The injection draw is by detection route as in release 2.1, sized before
the run for a bound of at most 1%, so about 85.9% must be claimed. A
transition fault is injected as the pin keeping its old value for the
period after the launch.

Timing and power of the bursts
------------------------------

Static timing in ``func`` is the sign-off of the at-speed paths. A timing
simulation of a sample of the patterns (every burst kind and bank reads
among them) on each routed netlist, with the slow corner's delays from the
sign-off parasitics, the macros' Liberty clock-to-output delays and the
tester's edges, must pass, and the same sample with the core period cut to
where static timing without derate and uncertainty fails many endpoints
must miscompare. The macros need their delay there: the derivative's banks
are clocked 0.36 to 0.41 ns ahead of their read registers, so a zero-delay
bank would hand the register the next read's word, and the bank reads,
the derivative's first paths to fail as the period shrinks, could never
fail (R76).

A burst switches the loaded state at 120 MHz. With random fill about half
the flops change at the launch, so the power over the launch-to-capture
period is above the virus's. Scaling scan shift's 36 mW at 50 ns to 8.333
ns gives 216 mW, but shift holds every clock gate open and counts the pads.
From the capture cycles of release 2.1 (0.29 to 0.39 nJ an edge) a burst
draws about 35 to 50 mW and drops 5 to 6 mV at 1.25 times, and a result far
below that band points to a window that missed the launch edge (R82). The power of the worst bursts, averaged over
that period, and its static drop at 1.25 times are held to the same 2% per
rail, with a fill that toggles less where they are not. Dynamic drop within
the cycle is not analyzed.

Hand-off
--------

Each chip's STIL file gains the transition patterns after the stuck-at
patterns and before the functional block, with a waveform table for the
burst and a procedure for the mode switch and for each burst kind. The
stuck-at patterns and the functional block stay as released. The
transition patterns are replayed from the file through each routed netlist
with the macro monitor, and their first part runs in the four-state
simulator.

