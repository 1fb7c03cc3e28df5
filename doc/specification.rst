=========================
Hilo-FHM specification
=========================

Hilo-FHM takes eight CPRI option 7 lanes from two 4T4R radios and maps each
into its own ODUflex stream by bit-synchronous mapping. The eight streams
leave on one 128-bit output toward the ODU multiplexer, one 128-bit word per
core cycle at most, tagged with the lane number. The block also carries a
264-bit bus from the Ethernet client mapper to the line framer through two
register stages, and has an AHB-Lite slave for configuration and status.

It is one flat ASAP7 block, ``hilo_fhm``, of about 66,000 cells and eight
``fakeram_256x64`` SRAMs, one per lane. What is seen at the ports and
registers is specified in the interface document; this one explains how the
block works, why it is sized as it is, and how it is laid out.

Data path
=========

The figures below use the nominal rates. The lane clocks run at 245.76 MHz
within 100 ppm, and the core clock at 1.0625 GHz (941 ps in the constraints).

.. list-table:: Rates per lane
   :header-rows: 1

   * - point
     - rate
     - per core cycle
   * - raw 40-bit words (rx_clk)
     - 245.76 M/s, 9830.4 Mbit/s
     - 0.2313
   * - decoded 32-bit words
     - 245.76 M/s, 7864.32 Mbit/s
     - 0.2313
   * - 66-bit blocks (two decoded words)
     - 122.88 M/s, 8110.08 Mbit/s
     - 0.1157
   * - 64-bit store words
     - 126.72 M/s
     - 0.1193 (one in 8.385 cycles)
   * - 128-bit payload words
     - 63.36 M/s
     - 0.0596
   * - 128-bit ODUflex words (239/238 of payload)
     - 63.63 M/s
     - 0.0599

Eight lanes fill 8 x 0.0599 = 0.479 of the output cycles, 479 in every 1000.

Lane receiver
-------------

Each lane's SerDes delivers 40 bits per rx_clk cycle. Bit 0 of ``rx_data_N``
is the earliest bit on the line, and a 10-bit character is sent ``a`` first,
so once aligned, character 0 occupies bits 9 to 0 with ``a`` in bit 0.

``lane_rx`` registers the word at the pins. In the next rx cycle it forms a
79-bit window from the previous word (bits 0 to 39) and the current one
(bits 40 to 78), and looks for K28.5 (either disparity) starting at any of
the 40 bit offsets of the previous word. The aligned word is the 40 bits of
the window from the locked offset. Its four characters are decoded by the
8b/10b code of IEEE 802.3 clause 36, with running disparity checked across
characters and words. A character that is not in the code, or has the wrong
disparity, marks the word as errored.

The hyperframe sync state machine has three states:

- ``HUNT``: every word is searched at every offset. A K28.5 locks the offset
  and makes that aligned word word 0 of a candidate hyperframe (``CHECK``).
- ``CHECK``: word 16384 after the candidate must again hold K28.5 in
  character 0 at the locked offset. If it does, the lane is in sync and this
  word is the first marked hyperframe start. If a K28.5 appears anywhere
  else first, it becomes the new candidate. If word 16384 holds none, the
  lane returns to ``HUNT``.
- ``SYNC``: every 16384 words the aligned word must hold K28.5 in character
  0; that word is marked as a hyperframe start. A missing one returns the
  lane to ``HUNT`` and raises loss of sync, and that word is searched for
  K28.5 at once, as in ``HUNT``.

A CPRI option 7 hyperframe is 256 basic frames of 64 decoded 32-bit words,
16384 words or 66.67 us, and holds exactly one K28.5. Every other character
is a data character, and any other K character counts as an error in the
core.

Each rx cycle ``lane_rx`` writes one entry into the elastic buffer: the
decoded word (32 bits), four K flags, the hyperframe mark, the comma's bit
offset (6 bits, 0 to 39), the error flag and the sync flag, 45 bits in all.
Entries written outside ``SYNC`` carry sync 0 and are dropped by the core.

Elastic buffer
--------------

``elastic_buffer`` holds ``EB_DEPTH`` entries in flops. The write side runs
on rx_clk and writes every cycle. The write pointer is a 4-bit Gray counter
that counts modulo 16 at every depth, so that exactly one bit changes per
step even at depths of 6, 10 or 12, and it crosses into the core through a
``sync_2ff``. The read pointer counts the same way but stays in the core,
since nothing on the rx side needs it. Separate address counters run modulo
``EB_DEPTH`` (on the core side a one-hot read select). The fill is the
difference of the two pointers and is at most 12.

The core side reads whenever the buffer is not empty, into a read register.
Because the core clock is 4.3 times faster than the lane clock, each word is
read about 2.5 core cycles after it was written and the fill stays at 0 or 1.
The depth is there for the reset and start-up transients and to make the
fill visible. The core side raises elastic-buffer overflow if the fill it
sees ever exceeds ``EB_DEPTH``.

One reset clears both halves: lane N's rx-side and core-side reset
synchronizers both take ``rx_rst_n_N & core_rst_n``. A reset of either
domain therefore clears the whole buffer, each half through its own domain's
synchronizer. The two halves leave reset at different times, and a short
core reset can end in the core before the rx half has even cleared its write
pointer. The core half would then read the old pointer, and its address
counter would end up offset from the writer's for good. So the rx half
reports its own reset state through a ``sync_2ff`` that the core half's reset
clears, and after its own reset the core half waits until it has seen the rx
half in reset and then out of it before it reads anything.

The core side also watches the write pointer. If it has not moved for 64
core cycles the lane reports loss of signal, which covers a lane clock that
stops without a reset. The lane is then treated as out of sync until the
pointer moves again. Only the lane's store and group stop and wait for the
next hyperframe start, while the transcoder, scrambler and gearbox run on
with the entries as they come. A stop of fewer than 64 core cycles raises no
flag. It delays the lane's stream and output by its length, so the lane
stays that far from the rest of its group until the group is released
again.

Transcoder and gearbox
----------------------

``transcoder`` pairs two decoded words into a 66-bit block. The marked word
always starts a pair. Bits are numbered in transmission order: bits 1 and 0
are the sync header, bits 65 to 2 the payload, payload bit 0 in block bit 2.

.. list-table:: Block types
   :header-rows: 1

   * - block
     - sync header (bit 1, bit 0)
     - payload bits 63 to 0, before scrambling
   * - data: two words, no K flag, no error
     - 1, 0 (bit 0 = 0 is sent first)
     - second word, first word
   * - hyperframe start: first word marked, K28.5 in character 0 only
     - 0, 1 (bit 0 = 1 is sent first)
     - second word, first word bits 31 to 8, then 0x78
   * - error: anything else
     - 0, 1
     - 56 zero bits, then 0x1E

Written as a two-bit value {bit 1, bit 0}, data blocks carry 2'b10 and the
two control blocks 2'b01. On the line these are the sync headers 01 and 10
of IEEE 802.3 clause 49. Pairing starts at the first marked entry after
sync; words before it are dropped, since their pair phase is unknown. A start
block needs both words clean: no error flag, and no K character but the
marked word's K28.5. A marked word that arrives as the second word of a pair
(after a lost entry) sends the held word alone as an error block and opens a
new pair, so the hyperframe keeps its 8192 blocks. The 64 payload bits are scrambled with the
self-synchronizing scrambler x^58 + x^39 + 1 of IEEE 802.3 clause 49, bit 0
first; the header is not scrambled. The scrambler state is set to all ones
by the lane's core reset and then runs on, through loss of sync too.

``gearbox`` packs the blocks into 64-bit store words, bit 0 first. A
hyperframe is 8192 blocks or exactly 8448 store words, so a word boundary
that coincides with one hyperframe start coincides with every later one. The
gearbox starts a new word at each hyperframe-start block and drops any
partial word; in steady state there is none, so nothing is lost. After reset
or loss of sync it ignores blocks until the next start block.
The word that begins with a start block carries a start flag into the store.

Lane store
----------

``lane_store`` keeps the lane's stream in its SRAM (``lane_sram``: the macro
behind a clock gate that runs only on an access) as a ring of 256 words, and
keeps a prefetch FIFO of four words in flops in front of the mapper. Writes
take priority over reads; with one write in 8.4 cycles the reads have the
rest. A word goes straight from the gearbox into the prefetch FIFO, as well
as into the SRAM, when no older word is waiting in the SRAM and the FIFO has
room, which saves the SRAM's read cycle on the latency path.

The store counts the words written, the words sent and the words held (the
difference). It raises store overflow if a write would overwrite a held
word, and store underflow if the mapper sends a payload word that the store
does not have. Neither happens in normal operation.

Before its group is released, the store's read pointer follows the newest
hyperframe start: each new start block restarts it and empties the prefetch
FIFO. A lane whose held words pass 250 without a release gives up its start
and waits for the next one.

Group aligner
-------------

Each radio (lanes 0 to 3, lanes 4 to 7) is split into groups by its field of
``GROUP_MODE``. The lanes of one group leave their hyperframe starts on the
same core cycle, apart from arbitration. Only enabled lanes take part.

.. list-table:: Groups of one radio, lanes 0 to 3 (lanes 4 to 7 alike)
   :header-rows: 1

   * - value
     - groups
     - use
   * - 0
     - 0, 1, 2, 3 alone
     - four single-lane links
   * - 1
     - 0-1, 2-3
     - two 2T2R radios
   * - 2
     - 0-1-2-3
     - one 4T4R radio
   * - 3
     - 0-1, 2 alone, 3 alone
     - one 2T2R radio and two single-lane links (from release 1.2)

Release 1.1 and earlier treat value 3 as value 0.

``group_aligner`` runs four state machines per radio. Machine N serves the
group whose lowest lane is N, and a machine whose lane leads no group (machine 1
in values 1 and 3, for example) stays armed and empty. Each group passes
through three states:

1. Armed. Each enabled lane follows its newest start. When every enabled
   lane of the group holds a start and at least two words (128 bits), the
   build-out of the group's lowest-numbered lane is latched and counted
   down.
2. Counting. Starts are frozen. If any lane of the group comes to hold more
   than 250 words, the skew plus build-out does not fit the store: the group
   raises fit error for that lane and returns to armed, and its lanes take
   the next start. A lane that is disabled while the group counts is left
   out, and the rest are released at the end of the count. A lane that stays
   enabled but loses its start (reset, loss of sync or of signal) returns
   the group to armed.
3. Running. At the end of the count the group is released on one core
   cycle, provided every lane still holds at most 250 words. Each lane
   latches its held words F and the cycles P since its last store write
   (0 to 15), and its first payload word is due at once.

An enabled lane that never syncs holds its group in armed: the other lanes
keep following their newest start, nothing overflows, and the group is
released once that lane syncs or is disabled. A fit error makes every lane
of the group give up its start; giving up a start while armed raises no
flag.

After release a lane's payload words are paced at its input rate. Every
store write is delayed by P cycles, and a payload word is due whenever the
delayed count of held words is at least F, so payload word k leaves with
store word F - 1 + 2k. The hyperframe-start words of each lane then keep a
constant dwell, and those of a group leave together, within one cycle of
write jitter, for as long as they run. The output rate of a lane follows its
input rate exactly, and the store neither fills nor drains.

Other payload words stay close to that dwell but not within one cycle. A
word can leave a cycle early when it directly follows a word of its own lane
that arbitration held back, since a granted lane offers its next word in
the cycle of the grant. A word can leave a cycle late where one 66-bit block
completes two store words, because the gearbox writes the second a cycle
after the first (one word in 33). In a lane that held more than two words
at release (build-out, or skew within its group), the dwell of the other
payload words varies by up to one block (about 8.6 core cycles), because
store words arrive 33 for every 32 blocks while word k waits for store word
F - 1 + 2k.

The lanes of a group must run at one frequency, as a radio's lanes do.
Lanes of a group at different frequencies drift apart at the difference
(about 14 core cycles per hyperframe at 200 ppm) and are not realigned.

A lane that leaves a running group (disable, reset, loss of sync or of
signal) stops sending in that same cycle and the others go on. A lane reset
raises neither loss of sync nor loss of signal. When it comes back it is armed
again and rejoins at the group's next hyperframe start: at the cycle when
the group's start payload word is due, a rejoining lane that holds a start
and the word after it, with at most 250 words, is released with the rest in
that same cycle. A word written in that cycle counts, because a lane that
comes back with its old delay can be one write short through write jitter.
A lane that has held a start since it came back but has none, only its start
word, or too many words at that moment is later or earlier than the store
can absorb. The group then
raises realign for that lane and stops: every lane of the group gives up
the start it holds, returns to armed and takes its next start, so the group
is released afresh from the next hyperframe (about 67 us later) with all its
lanes aligned. The group's start reference is the lowest-numbered released lane's
hyperframe-start payload word, found by counting 4224 payload words from its
release. A lane released as its second word is written is paced as if it
held two words with no phase, so its first payload word falls due on the
same cycle as that of a lane released with two words.

A change of ``GROUP_MODE`` for a radio returns all its groups to armed, so a
change into or out of value 3 re-arms every lane of that radio, the single
lanes included, even where a lane's group stays the same (lane 2 alone in
values 0 and 3, for example). Enabling a lane in a running group makes it a
rejoining lane.

ODUflex mapper and scheduler
----------------------------

``oduflex_mapper`` builds each lane's ODUflex frame of four rows of 239
128-bit words: one overhead word, then 238 payload words. A payload word is
two store words, the earlier in bits 63 to 0. Because 8448 is even, the
hyperframe start block is always in bits 65 to 0 of a payload word. At
release the frame starts at row 1 with MFAS 0.

.. list-table:: Overhead words (byte 0 is odu_data[7:0]; all other bytes zero)
   :header-rows: 1

   * - row
     - bytes
   * - 1
     - bytes 0 to 5: FAS F6 F6 F6 28 28 28; byte 6: MFAS
   * - 2
     - none
   * - 3
     - byte 9: PM TTI (0); byte 10: PM BIP-8; byte 11: 0x01 (BEI 0, BDI 0, STAT 001)
   * - 4
     - byte 14: PSI, which is PT 0x03 (bit-synchronous CBR) when MFAS is 0 and 0 otherwise

The PM BIP-8 is the even parity of each bit position over all bytes of the
952 payload words of frame i, sent in frame i+2; the first two frames after
a release send 0. MFAS counts frames modulo 256.

``odu_scheduler`` grants one word per cycle. A lane's overhead word becomes
ready after the last payload word of the previous row (at release, row 1's
overhead word is ready at once). Payload words come first: the scheduler
serves the lanes with a payload word due in round-robin order, starting after
the lane last served, and an overhead word goes only in a cycle in which no
payload word is waiting. A lane's overhead word always precedes its own next
payload word. A lane whose own payload word is due while its overhead word
still waits enters the overhead word in the payload round in that word's
place, and the payload word follows at the lane's next turn. With the
output about half full, an overhead word usually waits only a few cycles.
A granted lane offers its next word in the cycle of the grant, and a lane
that has stopped running offers nothing, not even a word it still holds. The granted word passes an AND-OR multiplexer into the output
register. There is no backpressure.

Lanes whose rows end together bunch their words. When all eight lanes run in
phase, their rows end in the same burst of eight payload words, the next
eight payload words fall due about 8.6 cycles later, and the eight overhead
words find no free cycle before them. Each overhead word then joins its
lane's payload round, so the order is the eight overhead words and then the
eight payload words, each round starting after the lane served last. The
last lane's payload word waits 15 cycles. About 24 words must leave within
that window, so no one-word-per-cycle order does better.

Delay monitor
-------------

``delay_monitor`` stamps, per lane, each hyperframe's entry and exit on a
free-running core-cycle counter, in sixteenths of a core cycle:

- Entry is the time at which the first bit of K28.5 reached the pins. The
  core sees the marked word when it reads it from the elastic buffer, and
  subtracts a compensation: the rx pipeline from the sampling edge to the
  buffer write (two rx cycles, 8.647 core cycles), the synchronizer's mean
  delay and the read register (2.5 cycles), and (39 - offset) unit
  intervals, since the comma's first bit came that many bits before the end
  of its word. One unit interval is 1.7293 sixteenths of a core cycle.
- Exit is the core clock edge at which ``odu_data`` first carries the start
  block's first bit, that is the edge that loads the output register. Where
  a code error in the hyperframe's first pair turns the start block into an
  error block, that payload word is stamped as the exit, with the
  hyperframe's entry.
- Dwell is exit minus entry, updated with both stamps on the same cycle,
  two cycles after the exit.

The compensation is 178.352 + 1.7293 x (39 - offset) sixteenths, rounded to
the nearest sixteenth: 246 at offset 0 and 178 at offset 39. A new mark
before the exit replaces the pending entry, and the lane's core reset clears
the stamps.

The stamps are 24 bits, 20 bits of whole cycles and 4 of sixteenths; they
wrap every 2^20 cycles (0.99 ms). The remaining error is the synchronizer's
phase, within half a cycle, and rounding.

Pass-through bus
----------------

``pass_through`` carries ``pt_in`` to ``pt_out`` through two register
stages on core_clk, a fixed latency of two cycles, with no reset and no
enable. Stage 1 is placed at the west edge and stage 2 at the east edge, so
the stage-to-stage path crosses the block in a full cycle.

Registers and configuration
---------------------------

``ahb_regs`` is an AHB-Lite slave on hclk with zero wait states. The
configuration (lane enables, group modes, build-outs and pending status
clears) is sent whole as one image to capture registers in the core by a
four-phase handshake. The image is copied into a holding register at the
start of each transfer, so a write during a transfer cannot mix old and new
bits, and it is sent again after every write and after a reset of either
domain. Status flags are sticky in the core. A clear travels with the image
as a mask, and a flag set in the same core cycle as its clear stays set. The
core's status, lane state and delay-monitor stamps come back the same way as
one image, which the core copies on one cycle, so the three stamps of a lane
always belong together.

Resets
======

Each domain releases its resets through ``reset_sync``: two flops with an
asynchronous clear release the reset on the clock, and two plain flops after
them delay the assertion onto the clock too, so the logic behind sees both
edges synchronously. A reset pulse shorter than a cycle is still caught. All
other registers take the synchronized reset synchronously, so every other
flop can be a mux-D scan flop.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - core_rst_n
     - the core path and output (odu_valid low), every elastic buffer, the
       sticky status and the capture registers (every lane disabled); the
       configuration image is resent when it ends
   * - rx_rst_n_N
     - lane N's receiver and elastic buffer and its core path, but not its
       sticky status; lane N rejoins its group at a later hyperframe, or
       its group realigns (Group aligner); lanes of other groups are
       untouched
   * - hresetn
     - the registers return to their defaults and that image, which
       disables every lane, is sent to the core

Each rx_clk must run during its reset and for four cycles after. The
handshake halves of each side are reset by ``core_rst_n & hresetn`` through
their own synchronizers, so a reset of either side clears both. After any
use of scan, every domain is reset before functional traffic.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - mode
     - tree
   * - core_clk
     - 941 ps
     - 30 / 8 ps
     - func
     - one balanced tree from a root just north of the SRAM row at mid-width
   * - rx_clk_0 to rx_clk_7
     - 4068 ps (245.76 MHz + 100 ppm)
     - 120 / 8 ps
     - func
     - a local tree over the lane's tile
   * - hclk
     - 4000 ps
     - 120 / 8 ps
     - func
     - a local tree over the register block
   * - scan_clk
     - 10 ns
     - 120 / 8 ps
     - shift
     - through the ten clock muxes

All functional clocks are asynchronous to each other. Every crossing is a
Gray pointer, a handshake or a reset, each through ``sync_2ff`` or
``reset_sync``, and is bounded to 700 ps. The bits of one Gray pointer
must also reach their synchronizer within 100 ps of each other.

Each functional clock reaches its registers through its own clock mux
(``clock_mux``), which passes scan_clk instead while ``test_mode`` is high.
The mux is one AND-OR cell instantiated in the RTL, the kit's AO22x2, which
the clock-tree stage swaps to its SLVT twin like the other clock cells.
scan_clk and ``test_mode`` drive one input pair (A1 and A2), and the
functional clock and the inverted select drive the other (B1 and B2). A
generic mux was synthesized to an OA222 with the functional clock on two
inputs, and its early and late arcs differed by 21.5 ps at SS on core_clk's
path (finish setup report of trial b20-1, which built the RTL with the 1.2
change folded in on the 1.1 flow). Every port budget and the insertion
delay paid for that difference. The select is static, so the mux need not
be glitch-free.

The layout constraints disable the muxes' select arcs. ``test_mode`` is
free there, and its input delay, which is related to scan_clk, would
otherwise reach every clock network as a scan_clk arrival 4 ns late.
Sign-off holds ``test_mode`` by case analysis in both modes and needs no
such exception.

For core_clk the targets are at most 320 ps of insertion delay and 50 ps of
skew, at SS and at FF. Every other clock keeps 350 ps and 80 ps. Every
register on a port path must be clocked within 47 ps (5% of the period) of
the mean core_clk arrival. The clock report and the Gray-bus report fail
above these targets.

The block may carry at most 3,600 hold cells, counted as the cells that
hold repair inserts plus every input buffer that sizing turned into a delay
cell. The 1.1 layout carried 5,238 by this count (gated-7), and the
hold-cell count fails above the target. Hold repair pads only the ends
under its margin, which is 5 ps at the clock-tree stage (on placement
parasitics) and 10 ps at global route, and the ECO stage mends the ends
under 5 ps on the extracted layout. Setup repair works to a margin of
40 ps, so that sign-off keeps 5% of the period (47 ps). Sign-off on trial
t1 gave +117.5 ps of setup slack at SS and +10.0 ps of hold slack at FF in
both modes (so_t1).

.. list-table:: Targets and the 2.0 release layout (checks on rel20-1, extracted parasitics)
   :header-rows: 1

   * - check
     - target
     - result
   * - core_clk insertion delay
     - 320 ps
     - 292.3 ps at SS, 193.6 ps at FF
   * - core_clk skew
     - 50 ps
     - 31.0 ps at SS, 23.5 ps at FF
   * - port registers from the mean core_clk arrival
     - 47 ps
     - at most 6.2 ps at SS, 6.8 ps at FF
   * - each rx_clk, insertion delay and skew
     - 350 ps, 80 ps
     - at most 202.7 ps and 19.3 ps at SS, 128.4 ps and 21.4 ps at FF
   * - Gray pointer bit path
     - 700 ps
     - at most 223.2 ps at SS, 104.0 ps at FF (lane 7)
   * - Gray pointer spread
     - 100 ps
     - at most 61.2 ps at SS, 26.6 ps at FF
   * - hold cells
     - 3,600
     - 2,389

Clock gating
============

Every bank of 16 or more flops that loads under one enable takes its clock
through ``clock_gate`` (an ICG cell whose test enable is ``scan_en``), and
its feedback mux is gone. A smaller bank keeps its mux, because a gate draws
about as much as a flop. The design has 161 bank gates and the eight SRAM
gates. They hold 10,620 of the 13,972 flops.

.. list-table::
   :header-rows: 1

   * - unit (clock)
     - gate
     - bank
     - enable
     - flops
     - gates
     - duty
   * - elastic_buffer (rx_clk_N)
     - ``storage_bank[i].u_storage_gate``
     - ``storage[i]``
     - write address is i, and the buffer is not clearing
     - 45
     - 48
     - 1 in 6 rx cycles
   * - elastic_buffer (core_clk)
     - ``u_read_entry_gate``
     - ``rd_entry``
     - read
     - 45
     - 8
     - 0.231
   * - transcoder
     - ``u_first_word_gate``
     - ``first_data``, ``first_mark``, ``first_bad``
     - first word of a pair held
     - 34
     - 8
     - 0.116
   * - transcoder
     - ``u_block_gate``
     - ``block``
     - reset, or a block formed
     - 66
     - 8
     - 0.116
   * - gearbox
     - ``u_merge_gate``
     - ``leftover``, ``word``
     - block valid, or a full leftover sent
     - 128
     - 8
     - 0.119
   * - lane_store
     - ``u_fifo_0_gate``, ``u_fifo_1_gate``
     - ``fifo[0]``, ``fifo[1]``
     - a push into that word, the take, or (word 0) a restart
     - 64
     - 16
     - 0.118
   * - lane_store
     - ``u_fifo_2_gate``, ``u_fifo_3_gate``
     - ``fifo[2]``, ``fifo[3]``
     - a push into that word
     - 64
     - 16
     - 0 in steady state, only with a backlog
   * - oduflex_mapper
     - ``u_word_gate``
     - ``odu_word``
     - release, or an overhead or payload word loaded
     - 128
     - 8
     - 0.0599
   * - oduflex_mapper
     - ``u_sequence_gate``
     - ``column``, ``row``, ``multiframe``, hyperframe count
     - reset, release, or a payload word loaded
     - 32
     - 8
     - 0.0596
   * - oduflex_mapper
     - ``u_bip_gate``
     - ``bip_sum``, ``bip_last``, ``bip_before``
     - reset, release, or a grant of a payload word
     - 24
     - 8
     - 0.0596
   * - delay_monitor
     - ``u_pending_entry_gate``
     - ``pending_entry``
     - hyperframe mark seen
     - 24
     - 8
     - once a hyperframe
   * - delay_monitor
     - ``u_stamp_gate``
     - ``entry``, ``exit``, ``dwell``
     - reset, or a stamp update
     - 72
     - 8
     - once a hyperframe
   * - group_aligner
     - ``u_machine_gate``
     - ``state``, ``count``, ``count_done``
     - reset, a mode change, or a group that changes state or counts
     - 60
     - 2
     - group events only
   * - core_registers
     - ``u_capture_gate``
     - ``lane_enable``, ``group_mode``, ``buildout``
     - link reset, or a configuration captured
     - 108
     - 1
     - on a configuration transfer
   * - core_registers
     - ``u_status_flags_gate``
     - ``status_flags``
     - reset, a capture (with its clear mask), or a flag set
     - 64
     - 1
     - on an event
   * - core_registers
     - ``u_status_image_gate``
     - ``status_image``
     - status transfer started
     - 672
     - 1
     - 1 in 25.5 cycles
   * - ahb_regs (hclk)
     - ``u_configuration_gate``
     - ``lane_enable``, ``group_mode``, ``irq_enable``, ``buildout``
     - reset, or a good write
     - 116
     - 1
     - on a write
   * - ahb_regs (hclk)
     - ``u_clear_pending_gate``
     - ``clear_pending``
     - reset, configuration transfer started, or a good write
     - 64
     - 1
     - on a write
   * - ahb_regs (hclk)
     - ``u_config_image_gate``
     - ``config_image``
     - configuration transfer started
     - 172
     - 1
     - on a write
   * - ahb_regs (hclk)
     - ``u_shadow_gate``
     - ``shadow_*``
     - reset, or the synchronized status request while unacknowledged
     - 672
     - 1
     - 1 in 6 hclk cycles

Flops are per gate and gates count every lane. The duty is the share of
cycles with the enable high once every lane runs, measured on the workload
run with a probe beside the unchanged testbench.

Some registers stay on the free clock because they load on nearly every
edge: the lane receiver (its word registers, sync state and counters), the
pass-through stages, the synchronizers, the Gray pointers and their read
side, the reset synchronizers, the scheduler's output register, the mapper's
write history, and the delay monitor's elapsed count, which counts every
cycle while an entry is pending. The configuration registers on the bus side
share one gate that opens on any good write, because no single register
reaches 16 flops. The address decode stays as a mux behind it.

A reset or a functional clear (release, lane clear, loss of sync) that loads
a register is part of its enable, so no register keeps a stale value behind
a closed gate. The FIFO words, ``odu_word`` and the two images have no reset,
as in 1.0, so their gates open only on a load. Enables that are this cycle's decision stay combinational: the
mapper's take of a payload word (the scheduler's grant with the lane's
release) opens ``odu_word`` and the first two FIFO words in the same cycle.
Registering it would make a lane granted on consecutive cycles copy one word
twice and lose another. Each such enable is timed to the gate's own clock
pin, and the gate stands beside the logic that forms it.

In shift mode ``scan_en`` opens every gate, so each chain shifts through
gated and free flops alike.

Clock trees
-----------

core_clk runs from its mux at mid-width above the SRAM row through a root,
two halves and four columns (one over each SRAM channel) and two margin
buffers to ten taps: one north and one south of each channel, and one in each
pass-through margin. The trunk is placed by script, and the tree builder
makes the leaf trees below the taps and the trees of the other clocks.

The builder hangs a gate on its leaf net like a register and makes no tree
behind a gate whose net it is not given. The flow therefore gives it every
gated net first, so each bank gets its own tree behind its gate.

When it builds a tap's tree the builder knows the delay behind each of the
tap's sinks and balances them. Free registers hung on a tap one by one beside
its gates would each be delayed to the depth of a gate and its bank's tree,
cluster by cluster, by strings of buffers that drive one buffer each. Each
tap that has gates therefore drives its free registers through one buffer
of their own at their middle, a free bank (eight of the ten taps; the two
pass-through margins have no gates), and the builder balances that one tree
against the gated banks, so the delay is paid once per tap. The free banks
are built next, in a run of the builder of their own, since the builder
evens out the leaves' loads over all trees of one run and the gated banks'
small clusters would split the free banks into more leaves than they need.
Then come the taps and the other clocks' roots.

The builder puts a root buffer behind every net it is given. Where a gate,
a free-bank buffer or a tap drives only that buffer, the flow removes it and
lets the driver take the buffer's net itself (154 of the 161 bank gates and
all ten taps on rel21-2 and on relc11-2). Each gated bank and each tap loses
a buffer level that way, and the tap is the designed root of its part of
the tree.

Taps with many gated banks still end up later than taps with few (the
pass-through margins most of all), so each early tap gets small buffers in
front of it until its registers' mean arrival meets the latest tap's.

The SRAMs are off the tree while it is built. Once the taps are padded,
each SRAM gate takes its clock from the net up its branch at which the SRAM
lands nearest a point 10 ps ahead of the mean register arrival. In 1.1 the
SRAM gates took their nets before the taps were padded, the pads then
delayed the SRAMs, and SRAM clock pins set the insertion delay and both
ends of the skew (checks on gated-7). The 10 ps lead is there because
routed SRAM clock nets came out up to 17 ps later than on placement
parasitics in the 2.0 trials.

In shift mode scan_clk reaches each domain through that domain's mux and
tree. The rx_clk and hclk trees are about 100 to 150 ps shorter than
core_clk's (99 to 147 ps on rel20-1), so the flow puts buffers between
scan_clk's tree and each rx_clk and hclk mux until that domain's registers
see scan_clk at the mean arrival of the core registers (6 to 10 BUFx4f per
mux on rel20-1). Without them the lane flops launched their Gray pointers
and buffer entries early into the core synchronizers in shift mode, and the hold cells
that those paths needed made the Gray bits' delays unequal (a spread of
118.8 ps at SS in 1.1, checks on gated-7).

Bank gates are SLVT like the other clock cells. The flow starts them at
ICGx2 to ICGx4 by fan-out, and the tree builder sizes each gate for the net
it drives. In 1.1 that net was one root buffer and the gates came out as
ICGx8DC (gated-7). Now each gate drives its bank's tree directly. The SRAM
gates stay ICGx4. The insertion delay is budgeted with the gate included,
and the ungated port registers sit at the mean of their taps, so the port
budgets hold.

Floorplan
=========

The outline is 2:1 with the long side east-west, sized so that the
synthesized cells (flops counted at their scan twins' area) and the eight
SRAMs fill 52% of the core. It was frozen with the RTL at a core of
244.512 x 123.120 um inside a die of 248.832 x 127.440 um (31,711 um2), with
a 2.16 um ring between the two. From south to north:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - lane band
     - 28 um
     - eight lane tiles of 30.6 um in pin order, lane 0 at the west end, each
       holding that lane's receiver, elastic buffer (both halves, so each Gray
       pointer stays inside the tile) and rx reset synchronizer
   * - SRAM row
     - 42 um
     - the SRAMs in mirrored pairs (MY, R0), so that lanes 0 and 1, 2 and 3,
       4 and 5, 6 and 7 share a 20 um channel facing both macros' pins; the
       row and channels take 4 x (2 x 16.72 + 20) = 213.8 um, which leaves a
       margin of 15.4 um at each end for the pass-through stages
   * - north band
     - 53 um
     - the rest of the core path, the scheduler under the ODU pins and the
       registers toward the east edge, placed by the tool

The transcoder, gearbox and store logic of each pair of lanes fills its
channel and the rows below and above it. Every SRAM has a keep-out of 1.08 um
at its sides and 0.54 um at top and bottom. The pass-through bus crosses the
SRAM row on M6 with its pins at matching heights on the west and east edges,
one pair every 0.128 um, centred on the row. Each stage-1 flop is fixed in
the west margin at its pin's height, and each stage-2 flop likewise in the
east margin, so the stage-to-stage path is a straight 230 um run.

The lane pins sit on the south edge within their lane's tile, the ODU output
in the middle 40% of the north edge with core_clk and core_rst_n at
mid-width and the scan pins beside them, and the AHB pins on the east edge
above the pass-through bus.

Signals use M2 to M7. The power grid is described in the next section. Well
taps stand at most 25 um apart, with one at each end of every row piece.

This outline is release 2.0's. Derivative C lays out the same netlist in a
smaller one of its own (see Derivative C).

Power and IR drop
=================

The limit is 3% of 0.63 V, 18.9 mV, on each of VDD and VSS. The block shares
the chip's drop budget with the levels above it, so this 3% is the block's
own share and counts from the block's supply pins. Release 2.0 aims at
1.5% or less on each rail. Each SRAM is charged its model's clock energy
(gated on access, about 0.7 mW) plus 1.5 mW on top, so the grid over the
SRAM row is sized for about 2.3 mW per macro.

Trial t1 of 2.0 draws 29.33 mW in the workload (so_t1), against 29.58 mW
in 1.1 (signoff-5) and 41.0 mW in 1.0 (signoff-4). The power goal of 2.0
is the trial's figure rounded up to 0.1 mW, and it is held in the sign-off
configuration.

The grid has four levels:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - joined to
   * - M1
     - the cells' rails, 18 nm
     - M7 by a via stack at every crossing
   * - M7
     - 0.288 um, VDD and VSS alternating every 2.7 um, and straps at
       row ends (below)
     - M8
   * - M8
     - 1.6 um, VDD and VSS alternating every 2.7 um, over the whole core
     - M9
   * - M9
     - 1.6 um, a VDD and VSS pair every 10.8 um; the block's supply pins
     - the level above

Most of the drop is in the rails. A rail is 18 nm of M1 at 1.268 ohm a
square, 70 ohm per um. Between two stacks of its own net L apart, a rail
that carries j per um drops j r L^2 / 8 at mid-span. The densest rails sit
under the clock buffers beside the SRAM row. There the first layout (route-3,
stacks every 10.8 um) dropped 17 mV along the rail alone, which gives
j = 16.6 uA per um. With stacks every 5.4 um the same rail drops 4.3 mV.
The stack from M1 to M7 has four cuts on each of V1 to V4 and one bar cut on
V5 and V6, about 36 ohm, and carries j x 5.4 um = 90 uA, another 3.2 mV.
M7, M8 and M9 add about 1 mV. That is about 9 mV, half the budget, and the
rest is left for rail ends that run past their last stack beside an SRAM
halo, where j r L^2 / 2 applies. The grid-stage estimate on the placed
design gave 0.76% on VDD and 0.51% on VSS, and 1.95% and 0.95% once routed
(run grid-2 in the power-grid record). Sign-off measured 1.89% and 0.98% on
the routed block (signoff-3), the worst point being such a rail end beside
lane 7's SRAM. With clock gating (signoff-5) the block draws less but the
drop reads 2.18% on VDD and 2.08% on VSS, the VSS worst point at a clock
buffer under the SRAM row, still inside the 3%.

Rows cut short by an SRAM halo or ending at the core's side can run past
the regular straps' last stack. In 1.1 up to 5.12 um of rail was bare, on
VDD at the west ends of the east margin's rows and on VSS at the west ends
of channel 0's rows (gated-7). The VSS corner of channel 0, with five clock
buffers on it, gave the 2.08% of signoff-5. The grid stage of 2.0 therefore
adds an M7 strap of a net, with its stacks, at every row end whose nearest
stack of that net lies more than half the strap pitch (2.7 um) in. The
strap stands 0.1 um clear of the row end, or 0.3 um beyond the other net's
strap where one stands there, and stacks that would overlap a nearer one
are left out. That makes 12 straps (10 on VDD and 2 on VSS), and every rail
end has a stack of its net within 2.42 um. Sign-off on trial t1 measured a
static drop of 0.76% on VDD and 0.86% on VSS (so_t1), against 2.00% and
2.13% for the same netlist on the 1.1 grid (so_b20_a).

The straps stay within the deck's widths. A stack's pads are as wide as the
M7 strap, and M5 allows 480 nm, M6 and M7 640 nm, so 0.288 um serves. The
straps keep 0.1 um clear of every row end (the core's sides and the SRAM
halos), so no stack is cut short to an odd width. The stacks take a 78 nm
cut pitch, because the kit's via rule sets V6 cuts 34 nm apart and the deck
wants 45 nm, and the M8 to M9 arrays take 114 nm.

Over each SRAM an M5 grid lies on its M4 supply bars, single-cut vias join
them, and M6 straps carry the M5 grid up to the core grid's M7 straps, which
run over the SRAMs. Only V6 joins the two grids, so no cut of one meets a
strap of the other.

The router is told one rule that the technology file leaves out. The deck
wants 30 nm between the corners of two V1 cuts, and the router keeps 18 nm,
so it would drop pin vias diagonally beside the stacks' V1 cuts. Each of
those cuts gets a V1 blockage 12 nm larger on every side for the detailed
route. An ECO stage after routing then reroutes any net whose V1 cut still
stands within 30 nm of the grid's.

Scan
====

Scan is full and mux-D. Every flop but the first two stages of each reset
synchronizer (which have an asynchronous clear, and no ASAP7 scan flop does)
is a scan flop. The 32 chains each hold one clock domain (21 on core_clk,
three on hclk and one for each lane clock, which gives the shortest longest
chain), none over about 700 flops, stitched by location in clock-leaf order.
No chain ends on a synchronizer's first stage, and every chain ends on a
flop with a reset, so that each scan output is known after reset in
functional mode. In shift mode every register is clocked by
scan_clk through its domain's clock mux, and scan_en opens every clock gate.
Every domain sees scan_clk at about the core registers' mean arrival (see
Clock trees).

Hold on the functional D inputs is checked in shift mode as well. The scan
flop's D hold arc has no condition, and the same paths carry the capture
cycle with scan_en low.

Latency
=======

The latency of a bit is the time from the rx_clk edge that samples it at the
pins to the core_clk edge at which ``odu_data`` first carries it, for a lane
alone in its group at zero build-out. The limit is 56 core cycles.

.. list-table:: Latency budget, worst bit
   :header-rows: 1

   * - step
     - core cycles
   * - assembly: the last raw word of a payload word comes up to 6 rx cycles after its first bit
     - 26
   * - alignment and decode, written to the elastic buffer one rx cycle later
     - 4.3
   * - synchronizer and read register
     - 3 + 1
   * - transcoder, gearbox, write-through to the prefetch FIFO
     - 3
   * - mapper and pacing
     - 1
   * - arbitration, waiting behind seven lanes' payload and overhead words when rows end together
     - 1 + 14
   * - output register
     - 1
   * - total
     - about 54

A payload word's 128 bits can span three blocks, and a block is formed only
from both its decoded words, so the assembly term dominates. A lone lane is
released when it holds its first 128 bits and pacing then lets each payload
word go as soon as its own 128 bits are stored, so pacing adds nothing at
zero build-out. Overhead words yield to payload words wherever a free cycle
follows, but when all eight lanes' rows end together the wait reaches 14
cycles (see the scheduler above), which leaves two cycles of margin. Nothing
may be added on this path.

Sizes
=====

The store holds 256 words of 64 bits, 2.02 us of one lane's stream. A group
is released only while every lane holds at most 250 words, so skew plus
build-out up to (250 - 2) x 8.385 = 2079 core cycles (1.96 us) fits. The
prefetch FIFO and pacing hold at most a few more.

``EB_DEPTH`` sets the size of the block most. It was planned at 8 and may go
from 6 to 12 to bring the block nearest 50,000 cells after the first
synthesis. With the final RTL, synthesis gives 67,630 cells at depth 8 and
65,518 at depth 6, about 132 cells per entry and lane, so the depth is 6 and
the planned size of about 50,000 cells is corrected to about 66,000. Even
the smallest depth leaves the block 31% over the plan: the tallies behind
the plan had put the units at 55,000 to 60,000 cells before any entry was
counted.

.. list-table:: Cells by unit, first synthesis (depth 8, binary read address)
   :header-rows: 1

   * - instance
     - cells
   * - core path (eight lanes' transcoder, gearbox, store, mapper and delay
       monitor, two group aligners, scheduler)
     - 35,794
   * - elastic buffers, eight
     - 12,665
   * - lane receivers, eight
     - 11,984
   * - AHB registers
     - 3,686
   * - core-side registers and status copy
     - 2,621
   * - pass-through bus
     - 1,056
   * - reset synchronizers and top
     - 190

The core path is the largest part because each lane holds several 128-bit
and 64-bit word registers (prefetch FIFO, mapper word, gearbox words) and its
delay monitor keeps five 24-bit time registers; the status copy in both
clock domains adds about 1,400 flops.

Derivative C
============

Derivative C is the block in a fifth less area, for a chip floorplan that
gives the client-to-line mapper less room. It is a second layout of release
2.0's netlist, not a revision: the RTL, the synthesized netlist, the
testbench and model, the sign-off constraints and port budgets, the clock,
gating and scan structure, the spare cells and the pin names are 2.0's, and
2.0 stays a product, rebuilt byte for byte from the same scripts.

Outline
-------

The block's own outline stays as frozen with the RTL: 52% of a 2:1 core
held the synthesized cells and SRAMs (see Floorplan). Derivative C's
outline is its own requirement, set by the chip that takes it: a die of at
most 80% of 2.0's 31,711 um2, so at most 25,369 um2, with the long side
east-west and a ratio of width to height between 1.9 and 2.1, inside the
same 2.16 um ring. Its core is 108 um high, 50 steps of the 2.16 um row
grid (400 placement rows), and 220.752 um wide, 511 steps of the 0.432 um
column grid:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - derivative C
   * - die
     - 248.832 x 127.440 um, 31,711 um2
     - 225.072 x 112.320 um, 25,280 um2 (79.7%), ratio 2.004
   * - core
     - 244.512 x 123.120 um
     - 220.752 x 108.000 um, 400 rows of 0.27 um
   * - synthesized cells (as scan flops) and SRAMs over the core
     - 47.8%
     - 60.3%
   * - placed cells, taps and SRAMs over the core
     - 49.6%
     - 62.4%

The last two rows are the floorplan stage's and the placement report's
figures for the same netlist (runs rb20-1 and relc-1). The sign-off
command's own utilization of relc-1 is 64.8% (signoff-c1).

Floorplan
---------

The floorplan is designed for the smaller core from the data flow, not
scaled from 2.0's. From south to north:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - lane band
     - 25.9 um
     - eight lane tiles of 27.6 um in pin order, lane 0 at the west end,
       each holding its lane's receiver, elastic buffer and rx reset
       synchronizer, as in 2.0
   * - SRAM row
     - 42 um
     - the SRAMs in mirrored pairs around channels of 17.712 um:
       4 x (2 x 16.72 + 17.712) = 204.6 um, centred, which leaves margins
       of 8.2 um (west) and 7.9 um (east) for the pass-through stages
   * - north band
     - 40.1 um
     - the rest of the core path, the scheduler under the ODU pins and the
       registers toward the east edge, placed by the tool

The sizes come from 2.0's layout by band (its routed database, rb20-1):
the lane band's cells take 2,885 um2, the SRAM row's channels and margins
2,150 um2, and the north band's 4,730 um2. At 2.0's heights C's north band,
a third lower, would fill 57% and the lane band 47%, so the lane band is one
2.16 um step lower than 2.0's: its tiles, which keep each Gray pointer
inside, fill about 51% of it, and the north band about 54%. Against the
first trial, which kept 2.0's 28 um, the global route found 3 congested
places instead of 31 and the routed setup came out 15 ps better (trials c-1
and t2 in the derivative's record). 2.0's
20 um channels would leave 3.5 um for each margin, where the 264 stage
flops of a margin, their port buffers and the margin's clock tap need about
7 um; the channels give up 2.3 um each, and with their transcoder, gearbox
and store logic (1,805 um2 in 2.0) they fill about 67%. The north band, a
third lower than 2.0's, fills about 57%. Placement runs at a density of
0.68, against 2.0's 0.6, since the free area is about 17,300 um2 against
the cells' 9,200 um2.

The pins keep 2.0's edges and 2.0's order along each edge, each on a whole
track of its layer with at least two tracks between neighbours:

- lane pins on the south edge, each moved with its lane's tile (27.6 um
  against 30.6 um), lane 0 at the west end;
- ODU output and scan pins on the north edge, within its middle 60%, with
  core_clk and core_rst_n at mid-width;
- ``pt_in`` on the west edge and ``pt_out`` on the east edge at 2.0's
  0.128 um pitch (two M6 tracks), each ``pt_out`` level with its ``pt_in``,
  the bus centred on the SRAM row as in 2.0 (the row stands 2.16 um lower
  than 2.0's);
- the AHB-Lite pins on the east edge upward from 1.02 um above the SRAM
  row's top, as in 2.0, their span pressed from 40.9 um to 38.1 um to stay
  under the core's top.

``scripts/derived_pins.py`` writes C's pin table from 2.0's
(``flow/pins_c.tsv``), and the floorplan rules check holds every pin on a
whole track of its layer.

The clock tree has 2.0's structure: the root above the SRAM row at
mid-width, a tap in the north band and one in the channel below for each of
the four channels, and one in each pass-through margin at the bus's height.
The power grid follows 2.0's rules: M7 straps every 5.4 um feeding the rails
by stacks, M8 across the core at the same pitch, M9 supply pins every
10.8 um, and an M7 strap at every row end whose nearest stack of a net
stands more than 2.7 um in. In C's first layout (c-1) three such straps fell
on a regular strap of their own net that overhangs a channel's east row end;
the grid builder merged each pair and dropped the new strap's stacks, and
sign-off read a static drop of 3.23% on VSS at the east end of channel 3's
lowest rows. A row-end strap now passes such a strap, and any row-end strap
already placed, 0.3 um beyond it, and the floorplan rules check holds every
rail end of both products to a stack of its net within half the strap
pitch.

Targets
-------

C's targets, at SS 0.63 V 100 C unless said, beside 2.0's:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - derivative C
   * - die area
     - at most 31,712 um2 (frozen outline)
     - at most 25,369 um2, ratio 1.9 to 2.1 (goals of ``hilo_fhm_c``)
   * - setup, both modes
     - at least +47 ps
     - at least +47 ps (goal)
   * - hold at FF, both modes
     - slack at least 0
     - slack at least 0
   * - core_clk insertion, skew, SS and FF
     - at most 320 ps, 50 ps
     - at most 320 ps, 50 ps; each rx_clk at most 350 ps, 80 ps
   * - port registers from the mean core_clk arrival
     - at most 47 ps
     - at most 47 ps
   * - Gray pointer bits, spread, SS and FF
     - under 700 ps, at most 100 ps
     - under 700 ps, at most 100 ps
   * - hold cells
     - at most 3,600
     - at most 3,600
   * - static drop per rail
     - at most 1.5% (goal)
     - at most 1.5% (goal)
   * - workload power
     - at most 29.4 mW (goal)
     - at most 29.4 mW (goal)
   * - SLVT share
     - at most 25%
     - at most 25%

Every other target of 2.0 holds for C: the requirements' port budgets and
latency, DRC and LVS, antenna rules, scan shift through all 32 chains, the
four-state reset check, spare cells about 1% by unit, and hand-off views
within 3 ps of the block. The locked limits hold for C as they are, since
their outline and power goals are maxima that C lies inside; C's own goals
are in its sign-off configuration, each with its reason. The own checks
run on C's layout with the same thresholds, and the floorplan rules check
with C's (utilization 58 to 70%, core height over width 0.4916 within
0.0255, which is the die's 1.9 to 2.1 at this width, channels of 16 to
20 um).

RTL freeze
==========

The RTL and the outline were frozen on 2026-12-20, once the first full
sign-off pass had run on the routed design and the bench reached 100% of
lines and branches. From then on an RTL change needs a reason from a report,
a review or a failing test, named in its run record, and coverage is checked
on every landing.

Release 1.1 changed the RTL once after the freeze, for clock gating
throughout, which the requirements ask for and 1.0 had only on the SRAMs.
The reason is the sign-off power table of 1.0: of the 29.0 mW the cells drew
in the workload, 11.0 mW was in flops that load under an enable through a
feedback mux but take the clock on every edge. The function did not change,
the testbench stayed as released in 1.0, and the outline stayed frozen.
Synthesis went from 65,156 cells to 51,861 (signoff-5), since every gated
bank loses its feedback mux.

Revisions
=========

Two products share the netlist: release 2.0 (``hilo_fhm``) in the frozen
outline, and derivative C (``hilo_fhm_c``) in its own. Each product's
releases are listed here.

.. list-table::
   :header-rows: 1

   * - release
     - change
     - design built from
   * - 1.0
     - first signed-off layout
     - a0100d0
   * - 1.1
     - clock gating throughout (RTL change after the freeze), new clock trees, spare cells
     - a397a73
   * - 1.2
     - metal-only change eco1 on the 1.1 layout: ``GROUP_MODE`` value 3, ID 0x4846_4D02
     - a827959 (the layout of a397a73 with eco1)
   * - 2.0
     - function of 1.2 unchanged (``GROUP_MODE`` value 3, ID 0x4846_4D02), new layout from all layers, AND-OR clock muxes
     - b5931e3
   * - C1.0 (derivative C)
     - 2.0's netlist in a die of 225.072 x 112.320 um (derivative C's own outline), its own floorplan and pins; 2.0 rebuilt at the same commit to its digests
     - 314332c
   * - 2.1 and C1.1
     - sync headers of IEEE 802.3 clause 49 (earlier releases send them reversed), no store overflow when a clear meets a payload word's take, a rejoining lane released only with its second word stored; ID 0x4846_4D03; both products laid out again from all layers with the outlines and pins of 2.0 and C1.0, each core_clk tap with gates driving its free registers through a free bank
     - 7b0181c

Release 1.2 is a metal-only revision. The RTL, the scripts and the layout of
1.1 stay as they are, and the change is a patch to a copy of the RTL with a
script that rewires spare cells on the routed 1.1 database. Eight spare cells
of the 702 take the change (two NAND2 and two NOR2 beside lane paths 2 and 5
for the group decodes, and two NOR2, an inverter and an AO22 beside the
register block for the ID); the details are in the integration notes.

From release 2.0 on, the change of 1.2 is in the RTL itself, and make no
longer patches a copy. The layout of 2.0 is rebuilt from all layers, with the
outline and pins of 1.1. Releases 2.1 and C1.1 are again new layouts from all
layers, of the mended RTL, and no metal-only change is kept for them.

