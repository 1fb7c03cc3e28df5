=====================
Hilo-FHM interface
=====================

This is what the block shows at its ports and registers, in enough detail
to verify it from. How it works inside is in the specification.

Ports
=====

.. list-table:: Lane inputs, south edge, lane 0 at the west end (N = 0 to 7)
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - rx_clk_N
     - 1
     - in
     -
     - recovered lane clock, 245.76 MHz within 100 ppm
   * - rx_rst_n_N
     - 1
     - in
     - async
     - lane reset, active low; rx_clk_N runs during it and for four cycles after
   * - rx_data_N
     - 40
     - in
     - rx_clk_N
     - raw 8b/10b bits, bit 0 earliest on the line

.. list-table:: Core clock and ODU output, north edge
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - core_clk
     - 1
     - in
     -
     - 1.0625 GHz core clock
   * - core_rst_n
     - 1
     - in
     - async
     - core reset, active low
   * - odu_valid
     - 1
     - out
     - core_clk
     - odu_data and odu_lane carry a word in this cycle
   * - odu_lane
     - 3
     - out
     - core_clk
     - lane of the word; 0 when odu_valid is low
   * - odu_data
     - 128
     - out
     - core_clk
     - one ODUflex word, byte 0 in bits 7 to 0 and first in time; 0 when odu_valid is low

There is no backpressure: the ODU multiplexer takes every valid word.

.. list-table:: Pass-through bus
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - pt_in
     - 264
     - in
     - core_clk
     - west edge
   * - pt_out
     - 264
     - out
     - core_clk
     - east edge; pt_in delayed by exactly two core_clk cycles, in every mode of the core reset

.. list-table:: AHB-Lite slave, east edge
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - hclk
     - 1
     - in
     - 250 MHz bus clock
   * - hresetn
     - 1
     - in
     - bus reset, active low, asserted asynchronously and released on a rising hclk edge as AMBA requires
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     -
     - in
     - AHB-Lite slave inputs
   * - hburst[2:0], hprot[3:0], hmastlock
     -
     - in
     - not read: every transfer is single-beat in effect, and the registers need no protection or locking
   * - hrdata[31:0], hreadyout, hresp
     -
     - out
     - AHB-Lite slave outputs
   * - irq
     - 1
     - out
     - interrupt, active high, on hclk

.. list-table:: Test ports, north edge
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - scan_clk
     - 1
     - in
     - scan shift clock, 100 MHz
   * - test_mode
     - 1
     - in
     - 1 selects scan_clk for every register; 0 in functional operation
   * - scan_en
     - 1
     - in
     - 1 shifts the scan chains and opens every clock gate; 0 in functional operation
   * - scan_in
     - 32
     - in
     - chain inputs
   * - scan_out
     - 32
     - out
     - chain outputs; 0 in the RTL, connected by the layout flow

Lane data
=========

Each lane carries a CPRI option 7 stream in 8b/10b code (IEEE 802.3 clause
36). A hyperframe is 16384 decoded 32-bit words, and its first character is
K28.5; every other character is a data character. Character boundaries may
fall at any bit offset within the 40-bit word. The lane is in sync once it
has seen K28.5 at the same offset twice, exactly one hyperframe apart, and
leaves sync at the first hyperframe boundary without K28.5. A character that
is not in the code or has the wrong running disparity is a code error; the
pair of decoded words that holds it becomes one error block.

ODU output
==========

A lane's output is its ODUflex frame: rows of one overhead word and 238
payload words, four rows a frame. A payload word carries 128 bits of the
lane's 64b/66b stream in transmission order: bit 0 of odu_data is the first
bit. The stream is the scrambled 66-bit blocks of the specification (its
Transcoder and gearbox section), and the first payload word after a release
begins with a hyperframe-start block in bits 65 to 0. So does every payload
word that begins a hyperframe, exactly 4224 payload words apart. The
overhead words are as in the specification's ODUflex mapper section.

A released lane sends its payload words paced at its input rate. Its
hyperframe-start words keep a constant dwell (delay from the pins to
odu_data) within one core cycle of write jitter, plus arbitration. The
other payload words vary around that dwell:

- A word can leave one cycle sooner when it directly follows a word of its
  own lane that arbitration held back, since a granted lane offers its next
  word in the cycle of the grant.
- A word can leave one cycle later where one 66-bit block completes two
  store words, since the second is written a cycle after the first (one
  word in 33).
- In a lane that held F > 2 store words at release (build-out, or skew
  within its group), the dwell varies by up to one block (about 8.6 core
  cycles). Payload word k is released with store word F - 1 + 2k, and store
  words arrive 33 for every 32 blocks.

The lanes of one group send their hyperframe-start words on the same cycle,
apart from write jitter and arbitration (at most seven cycles between lanes
of one group). The lanes of a group must run at one frequency. Lanes of a
group at different frequencies drift apart at the difference (about 14 core
cycles per hyperframe at 200 ppm) and are not realigned.

Latency from the pins to odu_data is at most 56 core cycles for a lane alone
in its group at zero build-out. Each cycle of build-out adds one cycle to
the dwell of the hyperframe-start words.

Registers
=========

All registers are 32 bits wide and take only word accesses (hsize 2, haddr
bits 1 and 0 zero). Bits not listed read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4846_4D03
     - block identifier; the last byte is the function revision (0x01 in releases 1.0 and 1.1, 0x02 in 1.2, 2.0 and C1.0, 0x03 in 2.1 and C1.1)
   * - 0x004
     - LANE_ENABLE
     - RW
     - 0
     - [7:0] one bit per lane
   * - 0x008
     - GROUP_MODE
     - RW
     - 0
     - [1:0] lanes 0 to 3, [3:2] lanes 4 to 7: 0 groups of one, 1 groups of two (0-1, 2-3), 2 one group of four, 3 a pair (0-1) and two lanes alone (2, 3); releases 1.0 and 1.1 take 3 as 0
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - [7:0] one bit per status flag (bit k enables flag k of every lane)
   * - 0x010
     - STATUS_LO
     - RW1C
     - 0
     - byte n holds the flags of lane n, n = 0 to 3
   * - 0x014
     - STATUS_HI
     - RW1C
     - 0
     - byte n holds the flags of lane 4 + n
   * - 0x018
     - LANE_STATE
     - RO
     - 0
     - four bits per lane from bit 4N: [0] in sync, [1] loss of signal, [2] enabled, in sync without loss of signal, and not yet released, [3] released
   * - 0x020 + 4N
     - BUILDOUT_N
     - RW
     - 0
     - [11:0] build-out in core cycles; a group uses the build-out of its lowest lane by GROUP_MODE, whether that lane is enabled or not
   * - 0x100 + 16N
     - ENTRY_N
     - RO
     - 0
     - [23:0] last hyperframe entry time, sixteenths of a core cycle
   * - 0x104 + 16N
     - EXIT_N
     - RO
     - 0
     - [23:0] its exit time
   * - 0x108 + 16N
     - DWELL_N
     - RO
     - 0
     - [23:0] exit minus entry, modulo 2^24

ID names the function revision, that is the register map and the behaviour
seen at the ports, and not the mask set. Release 2.0 has a new layout from
all layers but the function of 1.2, so it reads 0x4846_4D02 as 1.2 does.
Releases 2.1 and C1.1 send the sync headers of IEEE 802.3 clause 49 (earlier
releases send them reversed), so they read 0x4846_4D03. The chip's own
revision register tells the mask sets apart.

Every other address, every access that is not a word, and every write to a
read-only register gets a two-cycle ERROR response and changes nothing.

.. list-table:: Status flags (bit k of each lane's byte)
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - LOS
     - the lane's elastic buffer saw no write for 64 core cycles
   * - 1
     - LOSS_OF_SYNC
     - the lane left sync
   * - 2
     - CODE_ERROR
     - a code or disparity error, or a K character other than the hyperframe's K28.5, reached the core
   * - 3
     - EB_OVERFLOW
     - the elastic buffer's fill exceeded its depth
   * - 4
     - STORE_OVERFLOW
     - a store write would overwrite a held word
   * - 5
     - STORE_UNDERFLOW
     - a payload word was due that the store did not hold
   * - 6
     - FIT_ERROR
     - while the group counted its build-out, this lane came to hold more than 250 words, so the group could not be released; a group whose skew alone exceeds 250 words stays armed with no flag, and LANE_STATE shows its lanes waiting
   * - 7
     - REALIGN
     - this lane came back later or earlier than its running group could absorb, and the group was released afresh

``irq`` is high while any flag of any lane is set and enabled in
IRQ_ENABLE, as read from STATUS_LO and STATUS_HI.

Timing of register effects
--------------------------

Reads of STATUS_*, LANE_STATE, ENTRY_*, EXIT_* and DWELL_* return a copy of
the core's values that is refreshed every 6 hclk cycles (24 ns) at the
specified clocks. The copy always holds a lane's three stamps from the same
hyperframe; three separate reads can straddle a refresh, so software reads
the stamps twice if it needs them together. The link relies on the core
clock being faster than hclk, as specified.

A write to LANE_ENABLE, GROUP_MODE or BUILDOUT_N reaches the core within
6 hclk cycles of its data phase. A write that changes a radio's field of
GROUP_MODE re-arms every lane of that radio, whatever its group before and
after: a change between values 0 and 3 re-arms lanes 2 and 3 too, although
each stands alone in both values. A write of ones to STATUS_LO or STATUS_HI clears those
flags in the core in the same way; a read shortly after the clear may still
show the flag until the copy is refreshed. While core_rst_n is low the copy
is not refreshed, so reads and irq show the flags as they last stood until
the core leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a status flag is set in the core cycle in which its clear arrives
     - the flag stays set; the clear only removes sets that came before it
   * - an event sets a flag within a few cycles after its clear arrived
     - the flag is set again; no event is lost and none counts twice
   * - a register write while an image is on its way to the core
     - the image in flight is unchanged; a new image with the write follows it
   * - back-to-back writes (a burst)
     - each is completed with zero wait states; the core receives an image that holds all of them at most two images later, and never a mix of one image's and another's bits
   * - read of a register in the cycle after a write to it
     - returns the new value
   * - two lanes have a payload word due in one cycle
     - round-robin order, starting after the lane served last; the other waits
   * - a lane's overhead word is ready while other lanes have payload words due
     - the payload words go first; the overhead word goes in the next cycle with no payload word waiting, and always before its own lane's next payload word
   * - a lane's overhead word is ready and its own payload word is due
     - the overhead word takes the payload word's place in the payload round, and the payload word follows at the lane's next turn; with both words ready in all eight lanes, the eight overhead words go first and then the eight payload words, each round starting after the lane served last, so the last payload word waits 15 cycles
   * - an SRAM write and a read in one cycle
     - the write goes first; the read follows in the next free cycle
   * - an AHB access whose address phase falls in the first hclk cycle after hresetn rises, or while the registers are still held in reset
     - the address phase is captured; its data phase is held with hreadyout low until the registers leave reset, then completed normally
   * - an access in the first cycle after core_rst_n or rx_rst_n_N ends
     - completed normally with zero wait states; the configuration is resent to the core on its own

While hresetn is low, hreadyout is high, as AMBA AHB-Lite requires, and the
outcome of a transfer whose data phase hresetn cuts is free. From the rise
of hresetn until the registers leave reset, hreadyout is low during a data
phase addressed to the block, as the table says. When no transfer is under
way hreadyout is high.

Resets
======

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what it clears
     - what follows
   * - core_rst_n
     - every lane's core path, the output (odu_valid low), every elastic
       buffer, the sticky status and the core's copy of the configuration
     - the registers keep their values and resend them when the reset ends;
       lanes then sync and release afresh
   * - rx_rst_n_N
     - lane N's receiver, its elastic buffer and its core path; lane N's
       sticky status is kept
     - lane N syncs again and rejoins its group at a later hyperframe start,
       and the lanes of other groups lose nothing; if lane N comes back later
       or earlier than its group can absorb, the group raises REALIGN for it
       and is released afresh
   * - hresetn
     - the registers (to their reset values) and the bus slave
     - the reset image, with every lane disabled, is sent to the core; the
       sticky status in the core is kept

No port accepts a transfer while the logic behind it is in reset: the AHB
slave takes none while hresetn is low and holds hreadyout low from its rise
until the registers leave reset, the lanes write nothing, and odu_valid
stays low.
The pass-through bus has no reset and runs throughout.

After any use of scan (test_mode or scan_en high), every domain must be
reset before functional traffic.
