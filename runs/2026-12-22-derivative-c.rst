Derivative C: one flow for two products, and C's floorplan
==========================================================

Derivative C lays out release 2.0's netlist in a die a fifth smaller. This
record covers the flow change that serves both products, the rebuild that
holds 2.0 to its digests, and the floorplan trials of C. The release build
of C1.0 has its own record. Every run here was built in one build folder at
eight threads, from the commits named.

One flow for two products (3b847ce)
-----------------------------------

What differs between the products is read from one file each,
``flow/products/hilo_fhm.tcl`` and ``flow/products/hilo_fhm_c.tcl``: the
core's size, the lane band's height, the SRAM channel's width, the pin
table, the placement density, the clock tree's channel count, the grid's
strap pitches and the floorplan rules check's thresholds. The stage scripts
read it through ``flow/settings.tcl``, chosen by ``PRODUCT``. Synthesis is
shared (``build/synth``); each product has its stamps, layout, reports,
hand-off views and scan and reset work folders under ``build/PRODUCT``.
``make TARGET`` serves 2.0 and ``make TARGET-c`` derivative C.

Run rb20-1 rebuilt 2.0 with the changed scripts in the new folders:

::

    synthesis            9027bff95ab3318d895a8309ccc14b8d2813cd290113d332686423502537e31a (as rel20-1)
    placed DEF           e25d2d42f8857cb88100fe85c8f9c844b2dee8ab2e0ed77c940861c7a2ac2bde (as rel20-1)
    placed netlist       4ac6b3aca42a72179073306feedee1ca89c2061a069dadf5551ef894cf89c8ff (as rel20-1)
    clock-tree database  da19178321378f1927bfe118521dfa580af4075e4f1776b240d7d6cdc1de6620 (as rel20-1)
    finish DEF           54aacef6b06f3cef25675f4dcc357c1be06f275fb05cbc3b95f007208c203a55 (release record)
    GDS, dates zeroed    1235a6192809306fed996361929989c83f0bcb87e1a761fab708b4bda6db2f6a (release record)
    finish netlist       305da90b7d890f233f5d58a6689a0ceb8384e17985ef8fd59899591b77c31618 (release record)

``make digests`` (``scripts/digest.py``) compares the three finish digests
with ``flow/products/hilo_fhm.digests`` and stops on a mismatch; ``make
signoff`` runs it before 2.0's sign-off. The placed digests were recorded
from rb20-1, and CI compares them on every landing (``make
placed-digests``). ``tests/cases/digest_bad`` moves one placed cell in a
copy of the placed DEF, and the check fails on the DEF alone.

The ECO stage's lookup of a grid cut beside a V1 marker searched only the
one-micron bin of the marker, while a cut is filed under the bin of its
lower-left corner. On C's first layout a marker beside a cut that crosses a
bin edge stopped the stage ("lies beside no grid cut"). The lookup now also
searches the bins to the west and south. On 2.0's layout every marker had
been found in its own bin, so its ECO database and finish digests are
unchanged (rb20-1 after the fix: the three finish digests match).

Floorplan of C
--------------

The die is 225.072 x 112.320 um (25,280 um2, 79.7% of 2.0's, ratio 2.004)
with the 2.16 um ring, a core of 220.752 x 108.000 um. The bands were sized
from 2.0's routed cells by band (rb20-1): lane band 2,885 um2, SRAM row
channels and margins 2,150 um2 (1,805 in the channels, 345 in the margins),
north band 4,730 um2.

- SRAM row. Eight SRAMs take 133.76 um. 2.0's 20 um channels would leave
  3.5 um for each pass-through margin, which holds 264 stage flops, their
  port buffers and a clock tap (345 um2 in both of 2.0's margins, about
  4.7 um of the 42 um row height each at full density). The channels are
  17.712 um, which leaves 8.2 um (west) and 7.9 um (east) for the margins;
  the channels' logic then fills about 67% of them.
- Pins. ``scripts/derived_pins.py`` maps 2.0's table to C's edges in 2.0's
  order, each pin on a whole track of its layer, two tracks apart at least,
  clear of core_clk and core_rst_n; the bus is placed by the floorplan,
  centred on the SRAM row at 2.0's 0.128 um pitch.
- Density. The placer's target is 0.68 against 2.0's 0.6: the free area is
  about 17,300 um2 for 9,200 um2 of cells.

Trials
------

Two layouts were routed to the end. c-1 kept 2.0's 28 um lane band, so the
north band was a third lower than 2.0's (37.9 um). Its global route found
31 congested places, all in the north band's lowest rows above the SRAM row
(y 78 to 82 um, around x 75 to 83 and 121 to 137 um, where the channels'
logic meets the stores), and the first placement left one path of lane 1's
delay monitor 66 ps short, from lane 1's elastic buffer across the SRAM
row. The lane band's tiles filled 47% of their band and the north band 57%,
so t2 moved the SRAM row one 2.16 um step south (lane band 25.92 um, north
band 40.1 um): the tiles then fill about 51% and the north band about 54%.

.. list-table:: Trials of derivative C against the rebuild of 2.0 (SS unless said)
   :header-rows: 1

   * - figure
     - rb20-1 (2.0)
     - c-1 (lane band 28 um)
     - t2 (lane band 25.92 um)
   * - utilization at placement
     - 49.6%
     - 62.5%
     - 62.4%
   * - core_clk WNS at placement (ideal clocks)
     - +70.3 ps
     - -65.9 ps
     - +67.4 ps
   * - clock tree, setup / hold FF (placement parasitics)
     - +41.3 / +5.1 ps
     - +80.3 / +4.9 ps
     - +97.6 / +5.0 ps
   * - global route: congested places in the first pass
     - 19
     - 31
     - 3
   * - global route: setup / hold FF
     - +114.9 / +10.0 ps
     - +72.8 / +10.0 ps
     - +86.8 / +10.0 ps
   * - routed, extracted: setup / hold FF
     - +124.5 / +7.3 ps
     - +84.8 / +6.1 ps
     - +99.9 / +5.2 ps
   * - core_clk latest / skew, SS
     - 292.3 / 31.1 ps
     - 300.4 / 36.3 ps
     - 290.6 / 36.0 ps
   * - core_clk latest / skew, FF
     - 193.9 / 23.5 ps
     - 194.7 / 24.8 ps
     - 193.5 / 29.0 ps
   * - worst rx_clk latest / skew, SS
     - 203.5 / 19.3 ps
     - 195.5 / 21.4 ps
     - 184.7 / 18.2 ps
   * - cells routed
     - 60,082
     - 60,406
     - 60,316
   * - V1 markers moved by the ECO stage
     - (as rel20-1)
     - 23
     - 19
   * - router violations
     - 0
     - 0
     - 0

The routed figures are the finish stage's own report, on the extracted
layout; sign-off's come in the release record. t2 is C's floorplan
(b3bdd05). Its routed setup is 15 ps better than c-1's and its core_clk
insertion 9.8 ps lower at SS; its FF core_clk skew is 4.2 ps higher, well
inside 50 ps. c-1's setup shortfall at placement was gone after the clock
tree stage's repair in both trials.

Sign-off of c-1 and the power grid
----------------------------------

c-1 went through the sign-off command (so_c1, ``make signoff-c`` on the
routed c-1): lock, size, design, placement, structure, grid, LVS,
crossings, parasitics, electrical, slack (48 of 48), corners, RTL, macros,
equivalence, bench (18 of 18), routing, coverage, power, gate simulation,
DRC (the default draw of 56 of the 276 windows) and mutants passed, and the
static drop failed:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.2287 % (at most 3), 22.6 mV at clkbuf_1_0__f__11198_ (196.776, 30.24)

Points over 1.5% stood at two places only: VSS at the east end of channel
3's lowest rows (22.6 mV, rising along the rail from 10 mV 4 um in) and VDD
at the east end of channel 2's (13.5 mV). Both are row ends where the grid
stage had asked for a row-end strap, and neither strap was in the routed
DEF. At each, a regular strap of the same net (VSS at 197.2 um, VDD at
145.9 um and 216.1 um) overhangs the row end, so it counts as no stack of
the row, and the row-end strap, 0.1 um clear of the end, came 2 nm from it
or on top of it. The grid builder merged the two and dropped the new one
with its stacks. In 2.0 the nearest such pair stood 0.23 um apart and both
straps were built.

The grid stage now moves a row-end strap past any strap of its own net that
overlaps it or stands less than 0.1 um from it, and past any row-end strap
of the other net already placed, 0.3 um beyond as for the other net's
regular straps (2ec1dd1). C's straps moved to 196.612 um (VSS), 145.312 um
(VDD, with VSS to 144.724 um) and 216.688 um (VDD); 2.0's grid database is
byte for byte rel20-1's. The floorplan rules check now holds every end of
every row's rails to a stack of the rail's net within half the strap pitch;
on t2's layout it finds 244 of 4,800 rail ends without one, and on c-3 none.

c-3 is t2 with the grid change, routed to the end (make finish-c at
2ec1dd1): setup +95.9 ps and hold +5.2 ps on the finish stage's extraction,
core_clk 289.1 ps / 32.6 ps at SS and 191.0 ps / 26.2 ps at FF, 60,302
cells. The static drop (so_c3_ir, ``--only ir``): VDD 0.80% (5.58 mV at a
leaf buffer of the south tap of channel 0), VSS 0.94% (6.58 mV at a leaf
buffer of the east margin's tap), against the goal of 1.5%. A first release build of 2ec1dd1 was stopped when its sign-off of C
failed one item of the electrical check:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The clock-tree stage's setup repair had taken core_rst_n's port buffer out
and wired the port to the two reset synchronizer stages, two AND gates and a
new buffer. c-1's placement had not drawn that repair. The clock-tree and
routing stages now end their repair by giving a buffer back to every input
port that meets a cell other than a buffer, delay cell or inverter, and to
every output port driven by such a cell, and hold it against later repair.
On 2.0's layout they find none (its clock-tree database equals rel20-1's);
on C's they restore core_rst_n's. c-4 is C's layout at 314332c
(make finish-c): setup +87.2 ps and hold +5.2 ps on the finish stage's
extraction, core_clk 288.6 ps / 34.3 ps at SS, 60,307 cells; the electrical
check passes 13 of 13 (so_c4_el, ``--only electrical``). The release build
of C1.0 made the same layout byte for byte (relc-1).

Pictures of t2 by unit and of its core_clk tree are as those of the release
build (``doc/c_layout_units.png``, ``doc/c_core_clk_tree.png``): the lane
band, the channels' logic and the north band at about even density, with
the north-west corner of the north band left empty, as in 2.0.

CI
--

CI (``.ci/run``) on a clean clone of 2ca9841 with an empty HOME (run
ci_c1) passed in 964 s with a sign-off run and a trial layout
beside it: synthesis and both placements side by side 114 s, both
equivalence checks 153 s, both early checks 724 s, the sources check 964 s.
On 314332c it passed in 886 s (release record).
