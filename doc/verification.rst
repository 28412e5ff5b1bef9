============================
Aucuba-SPP verification plan
============================

The testbench
=============

Aucuba-SPP is verified at its pins by one self-checking testbench,
``aucuba_tb`` in ``tb/aucuba_tb.sv``, written from *Aucuba-SPP interface*
alone. It instantiates ``aucuba_chip`` once and reaches nothing inside it.
The expected words come from the reference model ``model/aucuba_model.py``,
which knows the processing arithmetic, the registers and tables, and the
record formats, but no timing.

Each run of the bench executes a case program. ``model/make_cases.py``
builds every program together with its stimulus data, runs the model over
it, and writes the result to ``tests/cases/NAME.hex``, which the bench loads
with ``$readmemh`` for ``+test=NAME``. The programs say what is sent and
when (trigger symbols, packets, token grants, resets, waits), and the model
fills in what must come back. Whatever depends on timing that the
specification leaves open is decided by the bench while it runs, from what
it sees at the pins:

- A trigger is accepted when busy was low in the cycle before its last bit
  and 128 cycles have passed since the last accepted trigger. The bench
  applies this rule itself, keeps the event number from the symbols it
  sent, and expects a record for exactly the triggers that the rule accepts.
  A program can also state that a trigger must be accepted or refused.
- Read-back records and event records are checked in two separate queues,
  because their interleaving depends on the turns.
- An event part flagged overflow is accepted with a count of 0, and any
  other part must equal the model (check mode). The bench also keeps the
  ring of each pipeline from the words it saw leave, and fails a flag that
  is set while the ring certainly had room, or missing while it certainly
  had none.

The model is also a command: ``python3 model/aucuba_model.py CASE.json``
prints the records of a JSON case description (configuration, tables,
triggers with their frames, packets), and ``check_event`` in it applies the
check mode to one record.

Clocks and stimulus
-------------------

core_clk runs at ``+period_ns`` (8.333 ns by default) and sys_clk at three
times that period, with every third core_clk rising edge aligned to a
sys_clk rising edge. All sys_clk inputs change at the falling edge of
sys_clk, half a cycle away from the sampling edge, so the bench has no race
with a netlist's clock tree. The ADC lanes carry random codes outside
frames, and strip ``i`` of an accepted frame at edge ``E + LATENCY + i``.
Reset pads change on a core_clk falling edge in a chosen core phase.
The readout pads have pull-downs, and in ring runs a second chip on the
bus takes its own turns and drives random bytes, so a chip that fails to
release its pads shows up as contention (as unknown values in the
four-state simulator). The chip_id pins carry 5 unless a program moves
them, and scan_en is always low. For the test-mode section the bench holds
the sys_clk pad low, so that only the core_clk pad can clock the chip, and
restarts it in step with core_clk afterwards.

Regenerating the cases
----------------------

The cases assume FIR_TAPS = 4, as built. After a change of FIR_TAPS run::

    python3 model/make_cases.py --fir-taps N

Each case file starts with a comment line that names its generator, and
``+cases=DIR`` makes the bench read its cases from another folder.
``+verbose`` prints every packet, header, cluster word and read-back.

Case files
----------

A case file holds 64-bit words in five sections.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - first word
     - content
   * - 0x00000
     - the program, one operation a word, ending with END
   * - 0x08000
     - read-back expectations: [63] dropped, [62] a second value is allowed,
       [59:48] address, [47:32] value, [31:16] second value, [15:0] bits
       compared
   * - 0x0C000
     - event parts: [55:32] offset of the cluster words, [15:8] words of
       pipeline 1, [7:0] words of pipeline 0
   * - 0x10000
     - ADC frames of 128 words, lane ``k`` in bits [8k+7:8k]
   * - 0x20000
     - cluster words of the parts, pipeline 0 first

An operation has its code in bits [63:56].

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - operation
     - fields
   * - 0x00
     - END
     - the run ends once every expected record is in
   * - 0x01
     - WAIT
     - [31:0] cycles with cmd_in idle
   * - 0x03
     - QUIET
     - [31:0] limit; waits until every expected record is in and busy is low
   * - 0x04, 0x0E
     - BUSY, CHECK_BUSY
     - [32] level, [31:0] limit; waits for busy at that level
   * - 0x05
     - TRIGGER
     - [55:54] refused, accepted or by rule, [53] parts not compared, [52]
       no frame, [51:44] LATENCY, [43:28] parts, [27:16] symbols back to
       back, [15:0] frame
   * - 0x06
     - PACKET
     - [55] parity inverted, [54] broadcast, [53:50] id, [49:48] op,
       [47:36] address, [35:20] data, [19:0] read-back expectation
   * - 0x07
     - TOKEN
     - [3:0] low, high, ring or one grant, [15:8] and [23:16] ring delay
       range, [24] second chip, [25] stray grants during turns
   * - 0x08
     - RESET
     - [1:0] core, sys or both, [9:8] core phase (3 for random), [31:16]
       core cycles low, [32] wait for the release, [33] random extra length,
       [34] busy may stay high after it, [47:40] cycles before the pad falls
   * - 0x09
     - RESET_WAIT
     - waits until the reset is over and, after a sys reset, until the
       next bit is sampled by the third edge after the release
   * - 0x0A
     - BYTE
     - [1:0] byte, [31:8] limit; waits until that byte of an event record
       word comes next
   * - 0x0B
     - RANDOM_WAIT
     - [31:0] largest number of cycles
   * - 0x0C
     - MEASURE
     - [0] opens or closes the throughput window
   * - 0x0D
     - STEADY
     - [32] level, [31:0] cycles; busy must stay at that level in each of
       them
   * - 0x0F
     - LABEL
     - [31:0] printed with ``+verbose``
   * - 0x10
     - SYMBOL
     - [55:48] bit count, then the bits, last bit in bit 0
   * - 0x11
     - EVENT_RESET
     - the event number reset symbol
   * - 0x12
     - TEST_MODE
     - the test-mode section, left through a reset of both domains
   * - 0x13
     - CHIP_ID
     - [3:0] value driven on the chip_id pins
   * - 0x14
     - FAULT
     - [2:0] macro, in the order of the BIST_STATUS flags, [7:4] none,
       stuck at 0, stuck at 1, address or coupling, [12:8] bit, [24:16]
       address, [40:32] other address

Checks
======

Every run checks the following at every sys_clk cycle once the power-on
reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - records
     - headers (type, event number, flags, counts), cluster words in order,
       read-back address and value, no record that was not expected, and
       every expected record by the end of the run
   * - bytes
     - four consecutive bytes per word, out_valid without a gap inside a
       record, out_sof on the first byte of each header and read-back only
   * - turns
     - nothing driven outside a turn; in the cycle after a grant either the
       first byte or tok_out; tok_out in the cycle after the last byte of a
       turn; read-backs before the event record and at most one event record
       per turn; a turn lasts at most 1,046 cycles; a grant during a turn is
       ignored
   * - read-backs
     - a read-back waiting at a grant goes out in that turn, ahead of any
       event record
   * - trigger FIFO
     - busy is high while 16 accepted events have not been fully sent
   * - resets
     - busy high from the second cycle after a pad falls until it rises, and
       low again at most 16 cycles after the release; after a core reset the
       record in progress ends with the truncation word and tok_out; after a
       sys reset the bus is released and the cut turn gives no tok_out,
       while a grant at an edge held in reset, the first two after the
       release included, is passed on in the next cycle; every stored
       event and read-back is discarded
   * - test mode
     - with the sys_clk pad held low, a grant is passed on in the next
       core_clk cycle and grants held high keep tok_out high, also while
       the sys reset pad is low
   * - unknown values
     - busy, tok_out and out_valid are never unknown, nor out_data and
       out_sof while out_valid is high
   * - watchdog
     - every wait in a program has its own limit, and a run ends with
       BENCH FAIL after 600,000 cycles

The specification leaves a few latencies open. The bench allows for them
with the fixed margins below, which are part of its rules.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - margin
     - value
     - use
   * - busy after a reset
     - 3 cycles (sys), 2 (core)
     - from a reset pad's fall until busy must be high, which covers the two
       synchronizer stages, the edge at which the registers take the reset
       and the busy register
   * - reset seen
     - 4 cycles
     - from a reset pad's fall until the bus must be quiet and the stored
       records count as discarded
   * - truncation
     - 20 cycles
     - from a core reset pad's fall until the truncation word has started
   * - first strip
     - 128 cycles
     - window after ``E + LATENCY`` in which the first strip reaches the
       cluster encoder, for the ring check
   * - ring words
     - 16 words
     - words the builder may read ahead of the bus, for the ring check and
       the room edge in test=overflow
   * - read-back
     - 6 cycles
     - from a read packet's last bit until its record must be waiting

A trigger whose last bit is sampled at one of the first three edges after
the sys reset pad falls, or one of the first two after the core reset pad
falls, meets the reset before busy shows it. The specification refuses such
a trigger, and the bench expects it refused.

A mismatch prints a line that starts with ERROR and the cycle. The last
line of a run is BENCH PASS, or BENCH FAIL after a ``$error`` that gives
the number of mismatches.

Runs
====

The bench has twelve runs. All of them together take about two seconds in
Verilator. Findings are those of *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - run
     - covers
     - findings
   * - test=frames
     - ten frames with clusters of every width from 1 to 16, at both lane
       ends, across group edges, cut at 16 strips and split by masked
       strips and a strip threshold; ties between lanes; FIR coefficients
       on every tap with three gains; pedestals from single writes tracking
       over the frames; saturation of ``s`` and ``v``; negative thresholds
       with charges clamped at 0; pedestals read back at the end; token ring
       with a second chip
     -
   * - test=cmode
     - common-mode shifts of 20 to 40 over threshold alone and under a
       3-strip cluster; the group with 4 strips at 200, 4 at 40, one at 33
       and 23 at 0 (threshold 30); groups with 17, 24 and 25 hits; a masked
       strip far below its group; a mean of -1.5 rounded down; a group of
       hits only (threshold -2048); a group with no strip in the mean;
       saturated strips over a negative common mode; the inclusion test
       ``s - m < t`` at its edge (m = 1, t = 100, s = 100 and 101) on every
       position of every group
     - R2, S5, C3, C6
   * - test=config
     - every register and every FIR_COEF read and written, reset values,
       LATENCY below 4, unused bits, read-only registers, unused addresses;
       fills and single writes of both tables read back on every address
       bit; a fill at an address outside the tables; table access during a
       fill; broadcast, other chip_id and parity errors; the read-back queue
       of four with the fifth read dropped; reserved symbols between
       packets; chip_id pins moved after reset and ignored until a reset of
       both domains reads them; a core reset keeping the tables
     -
   * - test=virus
     - the workload: 48 back-to-back frames of codes 0x55 and 0xAA (+85
       and -86), alternating by strip, lane and frame so that every ADC bit
       changes on every sample, every strip over threshold (-2048),
       pedestal tracking on, tok_in held high. All 512 pedestals are
       written before the frames, so that the values entering the
       common-mode lines are complements four strips apart (see Power
       virus). It prints ``FIGURE strip_msps``, ``FIGURE
       out_cycles_per_word``, the window of the frames as ``FIGURE
       window_start_ns`` and ``FIGURE window_end_ns``, and ``FIGURE
       triggers_accepted`` and ``FIGURE triggers_refused``
     - R1, S3, C7
   * - test=overflow
     - 32 frames of hits on every other strip (128 words per part) with
       LATENCY 255, so that parts overflow; every header, flag and count
       checked, and the ring check on every part; a stretch with tok_in
       held low; the room edge with the bus held, where busy stays low with
       896 words waiting in a pipeline and high with 900 in pipeline 1 or 916
       in pipeline 0
     - R1
   * - test=refused
     - triggers refused by spacing (125 and 128 cycles), by a fill and
       during a core reset, with the event numbers checked; reserved symbols
       and the event number reset; 4,100 symbols back to back, across the
       wrap of the event number; triggers just before a core reset pad falls,
       which still open the spacing window, and three edges after it; the
       trigger FIFO filled with tok_in low, busy high and no header lost;
       core_rst_n falling 5, 14.6 and 20 ns after an edge with a trigger
       at the next edge refused and one 80 cycles later accepted, and a
       trigger sampled before the fall that starts the spacing; the same
       three falls with the trigger at the second and at the third edge
     - R6, S4, C2, R89, R101
   * - test=token
     - grants with nothing to send passed on at once; a token ring with
       random delays, a second chip and stray grants during turns;
       read-backs between records; a lone chip with tok_in held high; single
       grants after tok_in held low; four reads and a 257-word record in
       one turn with a fifth read completing 0, 7 and 14 edges into it,
       which goes in the next turn
     - S1, C1, R91
   * - test=collide
     - every case of *Aucuba-SPP interface*, Requests that meet, that needs
       no reset or BIST: a pedestal write swept across the update of its
       strip, a fill during a frame, a threshold write swept across its read,
       table read-backs during a frame, read-backs while events stream,
       FIR_COEF and PED_STEP writes during a frame, a LATENCY write while
       a frame waits, and LATENCY 255 then 4 with a trigger while the
       first frame runs, followed by a BIST start that must end
     - C4, R90
   * - test=bist
     - BIST from idle with table access dropped and a second start ignored,
       during a frame, while events wait and while one is on the bus, and
       during a fill; BIST_STATUS read during and after each pass; the
       tables loaded again and used; one fault in each of the eight macros,
       each pass after a core reset with BIST_STATUS checked for that
       macro's flag alone, and a last pass on good memories
     - R3
   * - test=resets +seed=1, test=resets +seed=2
     - core, sys and both resets at their minimum length (24 core cycles),
       asserted in each of the three core phases and in each of the four
       bytes of a word, while the chip holds the bus and frames are in
       flight; after each, a read or a run of trigger symbols from the first
       edge that may take it; resets of random length and time after random
       traffic; a fill and a BIST through a sys reset; a fill and a BIST
       abandoned by a core reset; test mode with scan_en low, where tok_out
       follows tok_in on core_clk alone, also with the sys reset pad low,
       left through a reset of both domains; grant pulses during a sys
       reset and at the first and second edge after its release, each
       passed on in the next cycle
     - R4, R5, S2, C8, R88
   * - test=token +seed=2
     - the token run again with other delays and other neighbour turns
     - S1

Runs in the four-state simulator
--------------------------------

The bench keeps to what both simulators accept. In the four-state
simulator an unknown value on a control output fails the run, and its
random start state (with the testbench's SRAM models) must make no difference
once the power-on reset has acted. The command that runs it stands with the
other tool commands in ``tools/``.

Memory faults
-------------

In simulation the SRAM macros are the testbench's own models in
``tb/models/``, which the sign-off configuration names as the ``model`` of
each macro. The RTL runs and both gate simulations therefore use the same
models. Without a fault they behave as the kit's functional models, with
the BIST multiplexers at the pins, the bit mask on writes and a read
registered at the clock edge. Every run gives the same results and figures
as with the kit's models. ``make sram-models`` holds that on record: it
drives each macro type's own model and a run-time copy of the kit's model,
renamed, with the same random stimulus for 50,000 cycles (functional and
BIST ports, masks, both ports of the two-port macro with reads meeting
writes) and compares every output in every cycle. All three types give no
mismatch, and a copy of the own model that ignores the bit mask is refused
(``make checks-refuse``). In the four-state simulator the kit's model gives
x where a word or masked bit was never written and the own model gives the
same x. The design cannot reach those cases as a difference, because the
wrappers take the output only after a read, the masks are tied high and the
two-port macro's A port never writes.

A model can carry one fault, which the bench sets through the package
``sram_faults`` with the FAULT operation, so the bench still reaches nothing
inside the chip. A model takes the fault when its instance path contains
the place of the macro (``u_pipe1.u_thr``, for example). Backslashes and
spaces are dropped from the path first, because a netlist names a flattened
macro with one escaped identifier. The same setting then selects the macro
in the RTL and in both netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - fault
     - behaviour in the model
   * - stuck-at 0 or 1
     - one bit of one word keeps that value whatever is written
   * - address
     - every access of one address reaches another word instead
   * - coupling
     - a write that raises one bit of one word also sets that bit of
       another word

After its passes on good memories, test=bist gives each of the eight
macros one fault in turn. Each pass starts from a core reset, after which
BIST_STATUS must read 0x0000. After the pass BIST_STATUS must read done
with the flag of the faulty macro alone. A last pass on good memories
must read 0x0100 again.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - macro
     - type
     - fault
     - BIST_STATUS
   * - ped0
     - 2P 256x16
     - bit 3 of word 0x017 stuck at 1
     - 0x0101
   * - thr0
     - 1P 256x16
     - address 0x080 reaches word 0x081
     - 0x0102
   * - evt0a
     - 1P 512x32
     - bit 17 rising in word 0x005 sets it in word 0x1F0
     - 0x0104
   * - evt0b
     - 1P 512x32
     - bit 31 of word 0x1A5 stuck at 0
     - 0x0108
   * - ped1
     - 2P 256x16
     - bit 15 rising in word 0x040 sets it in word 0x03F
     - 0x0110
   * - thr1
     - 1P 256x16
     - bit 0 of word 0x0FF stuck at 0
     - 0x0120
   * - evt1a
     - 1P 512x32
     - address 0x100 reaches word 0x0FF
     - 0x0140
   * - evt1b
     - 1P 512x32
     - bit 8 of word 0x000 stuck at 1
     - 0x0180

Every pass gives its expected value on the RTL and, from the three random
starts and from all ones, on the synthesized and the final netlist (sign-off
gate simulation). The sequence lengthens test=bist from 341 to 757 us of
simulated time, and the twelve runs together take about 2.4 s in the
simulator instead of 1.8 s.

Mutants out of reach
--------------------

The mutant check draws from the RTL, so each change of the RTL draws
again. On release 2.5's RTL, in the sign-off of run release_2_5, the chip's
check catches 29 of the 30 mutants drawn over all modules and 18 of the 20
drawn in control logic (one of them by a run that hangs), and its own proof
finds two more in the first draw and one in the second equivalent.
The derivative's check (run release_2_5_deep) gives the same counts and
the same survivors; eight of its catches are runs that hang, four in each
draw, where the chip's had one; that sign-off ran beside the
derivative's at-speed checks. Two mutants that the first sign-offs of both
runs left are caught by test=bist since release 2.5: a read of BIST_STATUS while a
waiting read-back holds the test pending must show bit 9 low (PENDING read
as IDLE in the status logic), and a start after a system reset that cuts a
frame off in lane 0's second group must run and let busy fall within the
March's time (the flush left pipeline 0's lane 0 group open). Three
mutants survive.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - mutant
     - effect
     - result
   * - event bank read register loads in every cycle (pipeline 1, bank a,
       ``men & ren`` stuck at 1; 16 of the draw)
     - The register also loads in cycles without a read, but the ring
       takes its word only in the cycle after a read.
     - survivor. The chip proof gave no answer within 1,800 s: its search
       for a relation gave up at 1,286 s with no difference found.
   * - cm_engine ``busy`` left out of the sequencer's reset (pipeline 0;
       90 of the control draw)
     - busy keeps its value through a core reset, but the reset lasts two
       edges at least and the flush that follows it ends the sequence, and
       only the BIST sequencer, held by the same reset, reads busy.
     - survivor. No answer within 1,800 s from the chip proof (its search
       gave up at 1,489 s) nor from the proof of the engine in its core
       surroundings (below).
   * - trig_ctrl ``events_idle`` without the latency slots (106 of the
       control draw)
     - An accepted trigger holds its trigger FIFO entry from the accept
       until its record is sent, which covers the latency.
     - survivor. The chip proof gave no answer within 1,800 s: its search
       for a relation gave up at 1,164 s with no difference found.

``make mutant-proofs`` runs an equivalence proof of each mutated RTL,
synthesized, against the RTL. It compares the chip's outputs in every
cycle after a reset of both domains (1,800 s and three threads for each
proof). A proof that gives up without finding a relation between the
registers or a difference is undecided, not a pass.

Where a mutant hides only in the surroundings that the chip gives a
module, ``tools/mutant_proofs/module_proof.sh`` proves the module alone or
in a harness that gives it those surroundings. The cm_engine ``busy``
mutant fails on the engine alone, at busy, through a reset of one edge
with the flush low, which the core never makes. In the harness that gives
it the core's reset of two edges and its flush, the proof gave no answer
within 1,800 s. The same harness proof fails at common_mode in under a
minute on a mutant that leaves the whole sequencer out of reset
(``tests/cases/mutant_proofs/cm_engine_sequencer_reset.diff``), which runs
on into the reset and writes a mean there.

The events_idle proof needs the invariant that a busy latency slot implies
a held entry. On release 1.0's RTL the checker proved all but one of
43,184 goals under a pairing of registers by name, and that invariant was
the one left.

Proofs kept from earlier draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of release 2.4's draw are not drawn from release 2.5's RTL,
and their proofs stay in ``tools/mutant_proofs``. Each was run again on
release 2.5's RTL in the working tree:

- bus_serializer ``byte_count`` without reset: the counter keeps its value
  through a sys reset, but it is read only while out_valid is 1, and
  out_valid rises only with a load, which clears the counter. The proof of
  bus_serializer alone passes; it fails on a load that keeps the counter
  (``tests/cases/mutant_proofs/serializer_byte_count_load.diff``).
- cm_engine ``include_step`` from step 0 (bit 0 of ``INCLUDE_FIRST``
  inverted): the excess compare also runs at step 0 of each lane, where
  its bit position is 13, beyond the 13 bits of s - t, so every selected
  excess bit is 0, and m's offset code is 0 there too. The proof of
  cm_engine alone passes. With ``INCLUDE_FIRST`` at 3 instead, the same
  proof found a difference at common_mode on release 2.4's RTL; that
  variant was not run again.
- core_phase ``sys_toggle`` without reset: the toggle runs on through a
  system reset, so after a reset of both domains the phase can be found
  before sys_rst_n rises and busy falls earlier. The chip proof finds the
  difference at the busy pad (``tests/cases/mutant_proofs/sys_toggle_reset.diff``,
  the refusal case of the proof script). No bench run checks the exact
  cycle at which busy falls after a reset, since the FPGA does not need
  it: the bus owner sends nothing that needs busy low until it sees it
  low, the bound of *Aucuba-SPP interface*, Resets, is all that a fixed
  wait needs, and refused triggers are still counted, so every chip keeps
  the same event numbers.

The read-back lost flag
=======================

Release 1.3 added the read-back lost flag, bit [10] of 0x003, in metal
alone, with its RTL, model and case changes as patches. Release 2.0 applies
those patches as they were to the RTL and the model and reads VERSION as
0x0B00 (*Aucuba-SPP interface*, Changes in release 2.0). ``make
compare-cases`` writes the cases again from the model and compares them
word by word with release 1.3's patched cases, kept in
``tests/fixtures/release_1_3_cases``: only the VERSION words differ (2 in
bist, 3 in collide, 12 in config, 4 in resets and 1 in token), and the
virus, which changes for release 2.0. The new cases sit inside three of
the twelve runs.

A case that reads the flag with room in the queue cannot tell a correct
flag from one that ignores the fill and BIST exemption or applies it to
register reads too (*Design review*, R23). Every case that sets the flag,
or must leave it clear, therefore first leaves four read-backs waiting
with tok_in low. After the read under test, tok_in goes high, a turn sends
the four records, and 0x003 is read. Where the clear is checked, a second
read of 0x003 follows and must find the flag clear.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - flag cases
   * - test=config
     - VERSION reads 0x0B00 in every read of it. A fourth queued read, and
       reads for another chip_id, broadcast or with a parity error while
       four wait, leave the flag clear. A register read and a table read
       that find four waiting each set it, a queued read of VERSION keeps
       it, and the next two reads of 0x003 give 0x0400 and 0x0000. During
       a fill with four waiting, a table read leaves it clear and a
       register read sets it.
   * - test=bist
     - a BIST pending behind four waiting read-backs. A table read then
       leaves the flag clear (0x0100 after the pass) and a register read
       sets it (0x0500, then 0x0100).
   * - test=resets (both seeds)
     - the flag set with four waiting, then a reset. It reads 0x0400 after
       a sys reset alone and 0x0000 after a core reset or a reset of both
       domains.

Each fault in the flag's logic is a patch of the RTL in
``tests/cases/readback_lost_faults/``. The chip's sign-off configuration
lists them as faults, and each makes the bench fail.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - fault
     - change
     - failing runs
   * - set_stuck_0
     - the flag is never set
     - config, bist, resets
   * - exemption_left_out
     - a table read dropped during a fill or BIST sets it
     - config, bist
   * - exemption_on_register_reads
     - a register read dropped during a fill or BIST leaves it clear
     - config, bist
   * - exemption_fill_only
     - a table read during a pending BIST sets it
     - bist
   * - clear_stuck_0
     - the flag is never cleared
     - config, bist
   * - clear_on_any_read
     - every queued read clears it, not only a read of 0x003
     - config
   * - read_stuck_0
     - bit [10] of 0x003 reads 0
     - config, bist, resets
   * - cleared_by_sys_reset
     - a sys reset clears it
     - resets
   * - kept_through_core_reset
     - the flag has no reset
     - config, resets
   * - version_0a52
     - VERSION left at release 1.3's 0x0A52
     - config, token, collide, bist, resets

Release 2.0
===========

Banked delay lines
------------------

The engine of each strip pipeline does not depend on the order of the 32
entries of a group, so the bench sees the banks only through the exit: a
strip that leaves its line out of turn comes out with the wrong value under
its index. The fault ``tests/cases/banked_line_faults/bank_from_strip_index.patch``
takes the written bank and the exit from the strip index (the slot count
during a drain), as a first draft of the plan had it (*Design review*,
R31). The frames, cmode, refused and token runs fail on it, since their
frames start after drains of one to three slots, so no further case was
added.

Power virus
-----------

Release 1.3's virus gave strips four apart equal values, which now share a
bank, so a bank shift would move equal data. If every ADC bit changes on
every sample, code(s + 2) = code(s), so no set of ADC codes in strip order
can make strips four apart differ. The virus keeps the codes and writes all
512 pedestals before its window. Within each eight strips of a lane, the
values v entering the lines are four chosen values and their complements
(-1 - v), so strips four apart are complements on even frames. Every strip
keeps the sign of v through the window, so its pedestal walks one count a
frame, the two strips of a pair walk in opposite directions, and the
complement holds. ``scripts/virus_properties.py`` checks the case on the
model, and ``make virus-properties`` fails unless every ADC bit changes on
every sample, every pair of neighbours differs and every pair four apart
differs. It refuses the old virus, kept as the case ``virus_parity`` for
comparisons on one layout.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - over the 48 frames of the window
     - virus
     - virus_parity
   * - ADC bit changes per sample, each lane
     - 8.000 of 8
     - 8.000 of 8
   * - pairs (s, s + 1) with different v
     - 1.0000
     - 1.0000
   * - pairs (s, s + 4) with different v
     - 1.0000
     - 0.0268
   * - bits changed from v(s) to v(s + 4), of 12
     - 10.14
     - 0.11

The case is longer by the 512 writes (28,457 sys_clk cycles against
8,489), which the gate-level power run pays once. The window stays 153.6
us, and the bench prints 160.0 strips per us, 4.000 cycles per word and
48 triggers accepted.

Coverage and faults
-------------------

On release 2.0's RTL the twelve runs reach 99.8% of the lines and 99.3%
of the branches (run release_2_0). The lines left are BIST's unused
operation code (``mbist.sv`` 93 and 94). The branches besides it are the
saturation of s - cm in the common-mode stage and of the level after the
pedestal's subtraction, which no case drives out of the 12-bit range. The faults check plants the ten faults
of the read-back lost flag and the bank taken from the strip index, and
each fails the bench.

Release 2.1
===========

Release 2.1 adds the production test of release 2.0's die, described with
its checks in *Aucuba-SPP production test*. It changes the testbench only
by the test ``scan_shift``, which is not among the bench's runs: it applies
the tester cycles of the STIL program in test mode for the shift power
measurement and checks the four scan outputs at every strobe (record *Scan
shift: power by unit and static drop*). The twelve runs, coverage and
mutants are those of release 2.0, run again by ``make signoff`` (run
release_2_1).

The checks of the production test are these, each seen to fail on its bad
input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it checks
   * - ``make coverage``
     - classes and both coverage figures, test coverage at least 97%
   * - ``make atpg-checks``
     - the BIST_EN rule on every pattern, a sample against the generator's
       reference simulation, a hand netlist with a known redundant fault
   * - ``make shift-checks``
     - the pattern file against the shift simulator's good machine, and
       SCE stuck-at-1 faults that the chain test alone must not detect
   * - ``make functional-check``
     - the functional block on the RTL and the routed netlist
   * - ``make stil``
     - the STIL lint: scan_en, test_mode and resets only in dead cycles,
       tester windows
   * - ``make pattern-replay``
     - the whole program from the STIL file through the routed netlist,
       with the macro monitor
   * - ``make pattern-4state``
     - the chain test, the first 180 patterns and the functional block in
       the four-state simulator, with no unknown value at a strobe
   * - ``make fault-injection``
     - sampled faults by route, each alone in the netlist, and the test
       coverage less the injection bound

Known misses
============

Every run passes on the current RTL, so no bench item is open. A run that
fails is kept and listed in ``signoff/pending``, the project's one list of
open items, with its cause and figure.

Release 2.2
===========

The deep-buffer derivative
--------------------------

The bench runs unchanged on both chips, with the same twelve runs. The
derivative's description defines AUCUBA_DEEP for the RTL and the bench,
and the bench then takes a ring of 2,048 words and reads a case from
``tests/cases/deep`` where one exists. ``model/make_cases.py --ring-words
2048`` writes there only the six cases whose words differ from the chip's:
VERSION reads 0x0B80 in all of them, the overflow case changes its room
step, and the bank faults of the bist case move into the upper half of the
1,024-word banks (address bit 9). ``make compare-cases`` makes both sets
again and compares them word by word with the committed files.

The overflow run checks the ring's depth on each chip. Its back-to-back
parts of 128 words overflow from the part of the ninth trigger after a quiet
bus on the chip, and the bench fails unless that is the first to overflow.
On the derivative no part may overflow, at least one trigger must meet a
full trigger FIFO, and busy may refuse no trigger while the FIFO has room.
The run prints the figures, for example on the derivative:

.. code-block:: text

   ring of 2048 words, 16 parts held: first overflow at trigger none after a
   quiet bus, 6 triggers refused with the trigger FIFO full, 0 others refused by busy

On the derivative the chip's "room at its edge" step cannot be built (R72):
a part starts with at most 15 parts of 128 words stored, 1,920 words, so
the ring always has room. The derivative's case fills one pipeline to
exactly 1,920 words when its sixteenth part starts.

The bist run reads all eight pass bits on both chips. Two faults of the
derivative's configuration are caught by its bench (sign-off faults check,
2 of 2): ``tests/cases/deep_faults/ring_1024_words.patch`` holds bank bit 10
at 0 (the overflow run fails), and ``tables_on_bit_8.patch`` decodes the
tables on address bit 8 alone (R68), which the bist run sees as BIST_STATUS
0x0133 in place of 0x0100 on good memories.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - function sign-off (``--only lock,design,bench,coverage,mutants,faults``)
     - chip
     - derivative
   * - bench
     - 16 of 16
     - 16 of 16
   * - line / branch coverage
     - 99.813% / 99.315%
     - 99.813% / 99.315%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - faults
     - 11 of 11
     - 2 of 2

The drawn mutants fall on lines that both chips share, and the same four
survive on each: the three with equivalence proofs in
``tools/mutant_proofs`` and ``sys_toggle`` of ``core_phase`` without a
reset (see Mutants out of reach). On the derivative's own lines ten mutants
were made by hand, and the bench caught nine: the room limit lowered, the
bank address and bank select bits, the end of the March, BIST address bit
9, each table decode, and VERSION. The tenth raises the room limit anywhere
from 1,920 to 2,047 words and changes nothing at the pins, for the reason
above, so no test can catch it.

The own model of the 1024x32 is compared with the kit's model at the pins
over 50,000 random cycles in both simulators (``make sram-models``,
``make sram-models-4state``), with 0 mismatches; a model with address bit 9
left out fails.

At-speed transition test (release 2.3)
======================================

The transition patterns are checked on each chip's routed netlist by
targets of their own, each with the bad inputs that must fail. ``make
signoff`` runs the first group in the production test and the second after
the sign-off, because it needs the sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - target
     - what it shows
     - bad inputs refused
   * - ``transition-coverage``
     - every fault once, classes and reasons, test coverage at least 85%
     - 15 cases (``make transition-cases``, also in CI)
   * - ``transition-atpg-checks``, ``transition-checks``
     - load rules on every pattern, reference unload of a sample, the proof
       model's soundness
     - flipped unload bit, synchronizer stages loaded wrong, bist_en's
       neighbour, the proof model without a launch pulse and with the pads
       held
   * - ``pattern-replay``, ``pattern-4state``, ``pattern-refuse``
     - the whole program from the STIL file through the routed netlist,
       the first transition patterns in four states, the reader's rules
     - bad programs, R77's stage wrong among them
   * - ``transition-injection``
     - every sampled detected fault miscompares, no redundant or tied fault
       does, coverage after the bound at least 85%
     - a tie cell claimed detected, a clock pin's slow-to-fall injected as
       a lost launch edge
   * - ``mode-switch``
     - every clock pin at 0 while scan_en and test_mode switch
     - sys_clk high, a root mux on a tie cell, a root mux on the other pad
   * - ``timing-sim``, ``timing-sim-cut``
     - the patterns pass at the tester's edges with the slow corner's
       delays and miscompare at the cut period
     - seven bad inputs (``timing-sim-refuse``)
   * - ``burst-power``
     - the worst burst of each kind within 2% per rail at 1.25 times
     - empty stimulus, inverted scan-out level, inverted unload bit, a drop
       over the limit

On run transition_first each of these ran on both chips, on the release
runs' netlists and parasitics with the build folder set elsewhere, and
passed, with two exceptions. The chip's ``timing-sim`` fails, because its
run of every pattern finds six patterns with a two-port read that the
generator takes as the old word (record *Transition patterns at speed in
the timing simulation*). On run release_2_4 the generator reads such a word as unknown, and the
chip's ``timing-sim`` passes on every one of its 6,178 patterns, 15 of
them with such a read. The derivative's at-speed checks were not run on
release 2.4's layout. The proof pass's
refusals in ``transition-atpg-checks`` ran through the generator's own
command line, not through make. The reference unload ran on every pattern
of both sets, not only the sample, with no difference, and the whole
program's replay passed on both chips (84,816,994 and 86,773,344 strobes,
22 bad programs refused on each).
