=====================
Aucuba-SPP interface
=====================

Aucuba-SPP reads four 8-bit ADC lanes of 128 strips each, removes pedestals
and common mode, finds hit strips and sends clusters of hits over a shared
8-bit readout bus. This document gives what is seen at the chip's pins and
registers, fully enough to build a testbench from. Timing budgets and the
floorplan are in *Aucuba-SPP design plan*.

All multi-bit fields are sent most significant bit first, and bit ranges are
written ``[msb:lsb]``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - core_clk
     - in
     -
     - 120 MHz core clock, 8.333 ns
   * - sys_clk
     - in
     -
     - 40 MHz system clock, 25 ns, rising edges aligned with every third
       core_clk rising edge
   * - core_rst_n
     - in
     - async
     - core domain reset, active low
   * - sys_rst_n
     - in
     - async
     - system domain reset, active low
   * - adc0_data .. adc3_data [7:0]
     - in
     - sys_clk
     - ADC lanes 0 to 3, two's complement samples; scan inputs 0 to 3 on bit 0
       in test mode
   * - cmd_in
     - in
     - sys_clk
     - serial command line: trigger symbols and configuration packets
   * - chip_id [3:0]
     - in
     - static
     - module address strap, read at the end of every sys_rst_n (a core
       reset alone does not read it)
   * - tok_in
     - in
     - sys_clk
     - bus grant from the previous chip on the bus
   * - tok_out
     - out
     - sys_clk
     - bus grant to the next chip on the bus
   * - busy
     - out
     - sys_clk
     - triggers are refused while high
   * - out_data [7:0]
     - out (tri-state)
     - sys_clk
     - readout bus bytes; scan outputs 0 to 3 on bits 0 to 3 in test mode
   * - out_valid
     - out (tri-state)
     - sys_clk
     - high with every byte that this chip drives
   * - out_sof
     - out (tri-state)
     - sys_clk
     - high with the first byte of each record
   * - scan_en
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - static
     - test mode, 0 in functional mode

All sys_clk inputs are sampled on the rising edge of sys_clk and all sys_clk
outputs change after it. In the text below, "edge" means a rising edge of
sys_clk and a "cycle" is one sys_clk period, unless core cycles are named.

Clocks and phase
================

core_clk runs at exactly three times sys_clk, and both come from one board
generator with their rising edges aligned. Core cycles are numbered in phases
0, 1 and 2, where phase 0 begins at a sys_clk rising edge. The chip finds the
phase by itself after reset, so the board only has to keep the edges aligned.

Resets
======

Each reset pad is synchronized to its own clock by two register stages, and
every register takes the synchronized reset at its next clock edge. A reset
therefore asserts and releases on that clock's edges, and both clocks must
run while either reset is low, at power-up too. The counts below are from
the sys_clk cycle in which the pad changes: its next rising edge is the
first edge after the change, and the cycle that edge begins is the first
cycle after it. A pad that changes inside the first synchronizer stage's
setup and hold window may be taken one edge later.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - rule
   * - minimum length
     - 8 sys_clk cycles (200 ns, 24 core cycles) for either pad. This covers
       the two synchronizer stages, the edge at which the registers take the
       reset, the other domain seeing it, and the pipelines and handshakes
       behind it.
   * - first cycles after release
     - cmd_in and the ADC lanes are read from the third edge after
       sys_rst_n rises. Nothing earlier on them is taken.
   * - ready
     - busy is high during either reset and stays high until both domains are
       out of reset and the core has found the sys_clk phase. busy rises at
       the pin three cycles after sys_rst_n falls, and two cycles after
       core_rst_n falls, in whichever core_clk period of the cycle it falls.
       A trigger whose last bit is sampled at one of the first three edges
       after sys_rst_n falls, or one of the first two after core_rst_n
       falls, is refused although busy may still be low, and it starts no
       128-cycle spacing. busy falls at most 16 cycles after the later of the
       two pads rises.

While a domain is in reset no port behind it accepts a transfer: cmd_in
packets are dropped and trigger symbols are refused. A tok_in grant is
passed on, with tok_out high in the cycle after the grant as on a chip with
nothing to send. For the sys domain this holds at every edge at which it is
held in reset, the first two edges after sys_rst_n rises included.

sys_rst_n alone
  The command receiver, trigger control, event number, trigger FIFO and the
  bus serializer are cleared. The reset takes hold at the third edge after
  the pad falls, and the bus is released in that cycle, so a record in
  progress ends early without the truncation word. A turn in progress at
  the second edge after the pad falls, or one that a grant at that edge
  starts, is cleared at the third without a tok_out pulse, so the bus owner
  must issue a new grant. The core sees the system reset, abandons any frame in
  flight and discards every stored event part and queued read-back. Configuration registers and
  tables keep their contents, except that pedestals of strips processed
  before the reset may already hold that frame's update, and a table fill in
  progress goes on. After the reset the event number starts again at 0, so
  the bus owner sends an event number reset to every chip on the line to
  bring them back into step.

core_rst_n alone
  Configuration registers return to their reset values, BIST and table fills
  in progress are abandoned (the tables are then undefined), and every stored
  event part and queued read-back is discarded. The system side discards its
  trigger FIFO as well, so that no later header is paired with stale
  clusters. If the chip is sending an event record, it completes the word in
  progress, sends the truncation word, releases the bus and pulses tok_out.
  If it is sending read-back records, it completes the word in progress,
  releases the bus with no truncation word and pulses tok_out. Trigger
  symbols during the core reset are refused but still counted, so the event
  number stays aligned with the other chips on the bus, and an event number
  reset symbol still sets it to 0. An accepted trigger whose event the reset
  discards still counts for the 128-cycle spacing.

Both together
  As sys_rst_n alone, with the configuration registers also at their reset
  values.

Command line
============

cmd_in idles at 0. A symbol starts with a 1 bit, followed by a 2-bit type.
Symbols may follow one another with no idle bit between them.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - symbol
     - content
   * - ``1 00``
     - trigger
     - 3 bits; advances the event number, and starts a frame if accepted
   * - ``1 01``
     - packet
     - 39 bits in all (see below)
   * - ``1 10``
     - event number reset
     - 3 bits; sets the event number to 0
   * - ``1 11``
     - reserved
     - 3 bits, ignored

A packet carries, after its ``1 01`` head:

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - field
     - bits
     - meaning
   * - broadcast
     - 1
     - 1: every chip on the line acts on the packet (reads excepted)
   * - id
     - 4
     - chip address, compared with chip_id when broadcast is 0
   * - op
     - 2
     - 00 write, 01 read, 10 fill, 11 BIST start
   * - address
     - 12
     - register or table address
   * - data
     - 16
     - write or fill data
   * - parity
     - 1
     - even parity: the XOR of the 35 bits from broadcast to the last data
       bit

A packet counts as received at the edge that samples its parity bit. A
packet with a parity error is dropped, as is a packet for another chip, a
broadcast read, and any packet received while busy is high because of a
reset, except that one received at the edge before busy falls after a reset
may be taken. A dropped packet has no other effect.

Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 15 15 8 14 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - VERSION
     - R
     - 0x0B00
     - design version (0x0B80 on Aucuba-SPP-D, 0x0A52 in release 1.3,
       0x0A51 in release 1.2)
   * - 0x001
     - LATENCY
     - RW
     - 0x0010
     - [7:0] trigger-to-frame latency in cycles. A written value below 4 is
       stored as 4, and a read returns the stored value, also while it
       waits to take effect (see Triggers and frames).
   * - 0x002
     - PED_STEP
     - RW
     - 0x0000
     - [7:0] pedestal tracking step limit, in 1/16 ADC counts; 0 stops
       tracking
   * - 0x003
     - BIST_STATUS
     - R
     - 0x0000
     - [7:0] fail flag per macro and [8] done, which keep the last run's
       result until the next run starts, [9] 1 while the test runs (not
       while it is pending), [10] read-back lost
   * - 0x010 + 8 lane + tap
     - FIR_COEF
     - RW
     - 0x0040 for tap 0, else 0
     - [7:0] two's complement coefficient of one tap of one lane (lane 0 to
       3, tap 0 to FIR_TAPS - 1)
   * - 0x400 + strip
     - pedestal table
     - RW
     - undefined
     - [15:0] two's complement pedestal in 1/16 ADC counts
   * - 0x800 + strip
     - threshold table
     - RW
     - undefined
     - [11:0] two's complement threshold, [15] strip mask, [14:12] stored
       and otherwise unused

Unused register bits read as 0 and ignore writes. Writes to any other
address are ignored, and reads of any other address return 0. A strip
number is ``128 lane + index``, where index counts 0 to 127 in the order in
which the ADC sends the strips. The BIST_STATUS fail flags are in the order
ped0, thr0, evt0a, evt0b, ped1, thr1, evt1a, evt1b (bit 0 first).

FIR_TAPS is fixed when the design is built, at 4. Coefficient registers for taps
at or above it read as 0 and ignore writes.

Read-back lost flag
-------------------

Bit [10] of 0x003 (BIST_STATUS) is the read-back lost flag, so that a bus
owner that sends reads faster than its turns drain them can tell a lost
read-back from a slow one. It follows these rules.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - rule
   * - set
     - by a read for this chip that would otherwise have queued a
       read-back record and is dropped because four records are waiting.
       That is a read of any address outside the two tables (unused
       addresses included) at any time outside a reset, or a table read
       while no fill or BIST is pending or running. A record stops counting
       as waiting at the edge that puts its first byte on out_data.
   * - not set
     - by a table read dropped while a fill or BIST is pending or running,
       which leaves no record by rule whatever the queue holds. Nor is it set
       by a packet that is dropped before it reaches the registers (another
       chip's read, a broadcast read, a parity error or a reset).
   * - cleared
     - by a read of 0x003 that is queued. The record carries the value
       before the clear, so a loss shows in one record only. A read of 0x003
       that itself finds four records waiting is dropped and sets the flag.
   * - core_rst_n
     - resets it to 0 with the other configuration registers
   * - sys_rst_n alone
     - keeps its value, although the waiting read-backs are discarded.
       Records discarded by either reset do not set it, and a queued read
       of 0x003 whose record is then discarded has still cleared it.
   * - write
     - ignored, as for the rest of 0x003. A BIST start leaves it as it is.

For example, with tok_in held low a bus owner sends five register reads.
The first four are queued and the fifth is dropped and sets the flag. Once
a turn has sent the four records, a read of 0x003 returns 0x0400 (with no
BIST run since the last core reset) and clears the flag, and the next read
of 0x003 returns 0x0000.

Packet operations
-----------------

write
  Stores the data at the address. A table write lands within one cycle of
  the packet's last bit.
read
  Queues a read-back record with the value at the address, read within one
  cycle of the packet's last bit. Up to four read-back records wait for the
  bus; a read that finds four waiting is dropped and sets the read-back
  lost flag, as given in Read-back lost flag.
fill
  Writes the data to all 512 entries of the table that holds the address
  (pedestals for 0x400 to 0x5FF, thresholds for 0x800 to 0x9FF; other
  addresses do nothing). A fill takes 260 cycles at most, and busy is high
  while it runs.
BIST start
  Raises busy from the cycle that begins at edge P + 1, where P is the edge
  that samples the packet's parity bit. The test starts once no frame is in
  flight and every stored event and waiting read-back has been sent, runs a
  March test on all eight memories at once, writes BIST_STATUS and then
  lets busy fall. The tables are undefined afterwards and must be loaded
  again before the next trigger. A BIST start during a fill is taken, and
  the fill does not disturb the test. A BIST start while BIST is pending or
  running is ignored.

Table writes, table reads and fills are dropped while a fill or BIST is
pending or running. Register writes and reads are taken at any time outside
a reset.

Triggers and frames
===================

Let E be the edge that samples the last bit of a trigger symbol. The
trigger takes the current event number, and the event number then advances
by one (modulo 4096), whether the trigger is accepted or refused. The
trigger is accepted when busy was low in the cycle before E and at least 128
cycles have passed since the previous accepted trigger. Otherwise it is
refused and leaves no record, so it shows as a gap in the event numbers.

For an accepted trigger, every lane delivers strip ``i`` (0 to 127) at edge
``E + LATENCY + i``. A LATENCY write takes effect once no accepted trigger
waits for its frame and no frame runs, so a frame never moves after its
trigger and frames never meet.

busy is high while any of the following holds: a reset or the phase search
is in progress, a BIST is pending or running, a fill is running, a
pipeline is out of room (fewer than 128 free words in its ring, counted as
for the room check in Event records), or the trigger FIFO holds 16 events
whose records have not been fully sent.

Processing
==========

The two pipelines are identical. Pipeline 0 takes lanes 0 and 1, and
pipeline 1 lanes 2 and 3. Each step below works on one strip of one lane,
in strip order, with all values two's complement.

Link FIR
  ``y[i] = sat12((sum over k of c[k] x[i-k]) >>> 6)``, where ``x`` is the
  lane's ADC sample, ``c[k]`` the lane's coefficient for tap k, and
  ``x[i-k]`` is 0 for ``i-k < 0``, since the history starts empty at each
  frame. ``>>>`` is an arithmetic shift, so the result rounds toward minus
  infinity, and ``sat12`` clamps to -2048..2047. A coefficient of 64 is a
  gain of one, so the reset values pass the samples through.
Pedestal
  With ``p`` the strip's pedestal, ``s = sat12(y - (p >>> 4))``. The
  pedestal then moves toward the sample: ``d = 16 y - p``,
  ``p' = p + clamp(d, -PED_STEP, +PED_STEP)``, written back before the
  strip's next frame.
Common mode
  Strips form groups of 32 within a lane (index 0 to 31, 32 to 63 and so
  on). For each group, the first estimate ``m`` is the 8th smallest of the
  32 values ``s``, which stays on the baseline with up to 24 hit strips in
  the group. A strip is included when its mask bit is 0 and ``s - m < t``,
  with ``t`` its threshold. ``cm`` is the sum of the included ``s`` divided by their
  number and rounded toward minus infinity, or 0 when no strip is included.
  Each strip gives ``v = sat12(s - cm)``.
Hit
  A strip is hit when its mask bit is 0 and ``v >= t``.
Clusters
  Within one lane, each run of adjacent hit strips is cut into clusters of
  at most 16 strips from its lowest strip upward. A cluster never crosses a
  lane's end. Each gives one word, below.

A threshold of -2048 makes every unmasked strip a hit, since ``v`` is never
below it. With values that stay within -1024..1023, every strip of such a
group is also left out of the common mode, which is then 0.

Event records
=============

A pipeline's cluster words for one event form its event part. Words within a
part come in the order of their cluster's last strip, and for clusters that
end on the same index, lane 0 (or 2) first. An event record is the header,
pipeline 0's part and then pipeline 1's part.

Each pipeline keeps its parts in its two event banks, used as one ring of
1,024 words: words 0 to 511 lie in bank a and 512 to 1,023 in bank b, so
the ring fills the banks in turn. Aucuba-SPP-D has a ring of 2,048 words
(see Deep-buffer derivative). When the first strip of a frame reaches the cluster encoder,
the pipeline checks for room: if fewer than 128 words of the ring are free,
counting words that the event builder has not yet read out of the ring, it
drops its whole part of that event and sets
its overflow flag in the header. Which events overflow therefore depends on
how fast the bus drains the rings. The builder reads at most four words
ahead of the bus, and those words already count as free. A part is never
cut short.

.. list-table:: Words on the bus
   :header-rows: 1
   :widths: 18 82

   * - word
     - fields
   * - header
     - [31:30] = 10, [29:18] event number, [17] overflow of pipeline 1, [16]
       overflow of pipeline 0, [15:8] number of words in pipeline 1's part,
       [7:0] number of words in pipeline 0's part
   * - cluster
     - [31:23] strip number of the cluster's first strip, [22:19] width
       minus one, [18:0] charge: the sum of ``v`` over the cluster's strips,
       clamped to 0..524287
   * - read-back
     - [31:30] = 01, [29:28] = 00, [27:16] address, [15:0] value
   * - truncation
     - 0xFFFFFFFF, sent after the last complete word of an event record cut
       by a core reset

The counts are 0 to 128, and a part with its overflow flag set has a count
of 0. No header, cluster or read-back word equals the truncation word.

Readout bus
===========

A word is sent in four consecutive cycles, most significant byte first.
out_valid is high with every byte the chip drives, and out_sof with the
first byte of each header and each read-back record. When the chip does not
drive the bus its out_data, out_valid and out_sof pads are in high
impedance; in test mode they are always driven.

The grant is a token passed along the chips on the bus. A chip that samples
tok_in high while it does not hold a turn takes a turn from the next cycle.
In its turn it sends the read-back records waiting at the edge that samples
the grant, then at most one event record, back to back. A read-back that
completes during the turn waits for the next turn. An event record goes out
in the turn if both pipelines have finished their parts by the end of the
turn's read-backs, and otherwise waits for a later turn. In the cycle after
the last byte of the turn, or in the cycle after the grant if it had
nothing to send, it drives tok_out high for one cycle and the turn ends. If tok_in is high at
the edge that ends a turn, the next turn starts at once, so a lone chip with
tok_in tied high sends record after record with no idle cycle. A tok_in
pulse that arrives during a turn is ignored.

A turn lasts at most 1,046 cycles from the grant cycle to the tok_out
cycle: four read-back records and the largest event record (a header and
two parts of 128 words) are 261 words, or 1,044 cycles, and the grant cycle
and the tok_out cycle add one each. A token lost to a sys reset can
therefore be reissued once the sum of the turns of all chips on the bus has
passed without it coming back.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - pedestal write or fill against an update of the same strip in flight
     - the update is dropped and the written value stands; a read of that
       strip issued after the write sees the written value
   * - threshold write against that strip's threshold read
     - order free: the frame uses the old or the new value, never a mix
   * - pedestal or threshold read-back during a frame
     - the value at the time of the read, which may already hold this
       frame's update
   * - read-back while events stream
     - sent at the start of the chip's next turn, ahead of the next event
       record, never inside one
   * - BIST start during a frame or while events wait
     - busy rises at once; the test waits for the frame and the stored
       events to be sent
   * - table access during a fill or BIST
     - dropped, with no read-back record
   * - trigger while busy is high or within 128 cycles of the last accepted
       trigger
     - refused and counted
   * - trigger accepted, pipeline without room at its first strip
     - that pipeline's part is dropped and its overflow flag set
   * - packet or trigger during a reset
     - dropped or refused as in Resets
   * - FIR_COEF or PED_STEP write during a frame
     - order free: each strip of the frame uses the old or the new value
   * - LATENCY write while a trigger waits for its frame or a frame runs
     - takes effect as given in Triggers and frames
   * - core reset during a fill or BIST
     - abandoned; the tables are undefined
   * - sys reset during a fill or BIST
     - the fill or test goes on and completes

Test mode
=========

With test_mode high, both clock trees run from the core_clk pad, both
resets come straight from their pads, and the readout pads are driven at
all times. With scan_en also high, the scan chains shift: chain k enters on
adc{k}_data[0] and leaves on out_data[k].

Deep-buffer derivative
======================

Modules in the inner layers see far more hits than the outer ones, so
release 2.2 adds a second chip, Aucuba-SPP-D, with event banks of 1,024
words instead of 512. Everything in this document holds for both chips
except the values below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - Aucuba-SPP
     - Aucuba-SPP-D
   * - VERSION
     - 0x0B00
     - 0x0B80
   * - ring of each pipeline
     - 1,024 words
     - 2,048 words
   * - words of bank a, bank b
     - 0 to 511, 512 to 1,023
     - 0 to 1,023, 1,024 to 2,047
   * - parts of 128 words that a ring takes with the bus held
     - 8
     - 16
   * - BIST March
     - 512 addresses
     - 1,024 addresses

A part has at most 128 words, which alternating hits reach. With the bus
held, back-to-back triggers of such frames therefore fill the chip's ring
after 8 parts. busy refuses the ninth trigger if the eighth part has begun
to arrive when it comes, as it has at the default LATENCY. Otherwise the
ninth trigger is accepted and its part overflows. The derivative's ring
takes 16 parts, as many as the trigger FIFO, so busy refuses the 17th
trigger and no part overflows. The BIST takes about twice as long on the
derivative, and its tables are tested over their 256 words as on the chip.

Changes in release 2.0
======================

Release 2.0 is made on new base layers for lower power, with release 1.3's
function: the read-back lost flag is part of the design. VERSION reads
0x0B00, so that software can tell the die from release 1.3 (0x0A52). No
other register, port, timing or throughput changes.

Changes in release 1.3
======================

Release 1.3 is made in metal alone on the base layers of release 1.2. It
adds one flag, so that a bus owner that sends reads faster than its turns
drain them can tell a lost read-back from a slow one. VERSION reads 0x0A52,
so that software can tell the two releases apart. No other register, port,
timing or throughput changes. Release 1.2 reads 0x0A51 and returns bit [10]
of 0x003 as 0.

