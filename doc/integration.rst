=======================
Hilo-FHM integration
=======================

Hilo-FHM goes into the chip as one hard block, ``hilo_fhm``, with a die of
248.832 x 127.440 um. Its core of 244.512 x 123.120 um sits 2.16 um inside
the die on every side, and the ring between them holds no cells. The signal
pins lie on the die edge on M4, M5 and M6, and the supply pins are M9 straps
over the core. Inside, signals use M2 to M7, and the power grid uses M1, M7,
M8 and M9, with M5 and M6 over the SRAMs.

Every figure here comes from the layout of release 2.1, run rel21-2, which
make built from commit 7b0181c, from the project's own checks on it (run
"checks on rel21-2"), from the views' check on rel21-2 or from its sign-off
run signoff-11, unless the text or a table names another run. Release 2.1
is a new layout from all layers with the pins and the outline of 2.0, but
not its clock arrivals (see Revision 2.1).
What the ports carry is specified in the interface document, and how the
block works in the specification. Derivative C, the same netlist in a
smaller die, has notes of its own (Hilo-FHM derivative C integration) for
what differs: outline, pins, clock arrivals and supply straps.

Revision 2.1
============

Release 2.1 changes what is seen at the ports in three ways, and ``ID``
reads 0x4846_4D03 (0x4846_4D02 in 1.2 and 2.0). Software that must tell the
function revisions apart reads ID. Derivative C1.1 reads the same value,
and the chip's own revision register tells the mask sets apart.

- The 66-bit blocks in each lane's ODUflex payload carry the sync headers of
  IEEE 802.3 clause 49. A data block has bit 0 = 0 and bit 1 = 1, and a
  start or error block has bit 0 = 1 and bit 1 = 0, bit 0 going first.
  Earlier releases sent them reversed, so whatever demaps or checks the
  streams beyond the ODU multiplexer must expect the clause 49 headers.
- STORE_OVERFLOW is no longer raised falsely when a lane's store is cleared
  (disable, GROUP_MODE change, loss of sync or signal, fit error, realign)
  in the cycle in which its mapper takes a word.
- A lane that rejoins a running group is released at the group's next start
  only if it holds its start and the word after it, a word written in that
  very cycle counting. Otherwise the group raises REALIGN for that lane and
  is released afresh from the next hyperframe, about 67 us later. The rule
  is in the specification, section Group aligner.

The pins and the outline are those of 2.0, which are 1.1's, so the top's
floorplan and pin map stay as they are. The abstract of rel21-2, compared
with that of rel20-1 (whose layout was rebuilt from commit af143ec to the
release's digests), is the identical file: the same 1,164 pins
in the same order, with the same directions, layers and rectangles, on the
same 248.832 x 127.440 um outline. The pin sections of the two routed DEFs
agree as well.

The block is not timing-identical to 2.0. The clock trees were built anew,
and the mean arrivals at the block's registers moved by up to 28.0 ps, as
the table shows. A top timed or balanced for 2.0 must re-time with 2.1's
views and balance to the arrivals in section Clocks. Of the hand-off views,
the abstract and the constraints are the same files as 2.0's, so the port
budgets are unchanged. The GDS, the netlist, the parasitics, both Liberty
views and the Gray-bus report are new.

.. list-table:: Mean clock arrival at the registers in ps, finish reports of rel20-1 and rel21-2
   :header-rows: 1

   * - clock
     - SS, 2.0
     - SS, 2.1
     - FF, 2.0
     - FF, 2.1
   * - core_clk
     - 255.8
     - 241.6
     - 167.1
     - 157.4
   * - rx_clk_0
     - 168.9
     - 146.8
     - 105.6
     - 92.6
   * - rx_clk_1
     - 165.2
     - 166.8
     - 103.4
     - 104.3
   * - rx_clk_2
     - 153.3
     - 175.5
     - 94.9
     - 112.3
   * - rx_clk_3
     - 149.2
     - 146.5
     - 94.5
     - 92.4
   * - rx_clk_4
     - 144.7
     - 137.8
     - 92.8
     - 87.1
   * - rx_clk_5
     - 173.7
     - 147.2
     - 111.4
     - 91.7
   * - rx_clk_6
     - 165.3
     - 137.3
     - 103.1
     - 87.1
   * - rx_clk_7
     - 135.7
     - 158.1
     - 85.7
     - 101.4
   * - hclk
     - 177.5
     - 174.4
     - 114.8
     - 112.9

No supply pin changed. VDD and VSS are the same M9 straps, and the supply
nets of the routed DEF are identical to 2.0's, so the top's power
connection stays as it is.

2.1 was first laid out as rel21-1, from commit 938b0e1, which drew more
power than the goal allows and was not signed off. rel21-2 keeps its
placement and has new clock trees, and core_clk's mean arrival at SS moved
by 28.9 ps between the two finish reports, so views taken from rel21-1 must
be replaced by rel21-2's.

Revision 2.0
============

Release 2.0 was the first layout rebuilt from all layers, with the function
of 1.2. Its floorplan places every pin from a table of 1.1's pin boxes, as
2.1's does, so 1.1, 1.2, 2.0 and 2.1 have the same pins on the same
outline. The grid gained M7 straps at row ends inside the block in 2.0,
and the supply pins have stayed those of 1.1.

Revision 1.2
============

Release 1.2 added ``GROUP_MODE`` value 3, which pairs a radio's lanes 0 and
1 (4 and 5) and leaves lanes 2 and 3 (6 and 7) alone. Releases 1.0 and 1.1
treat 3 as 0 and read ID 0x4846_4D01. Changing a radio into or out of value
3 re-arms every lane of that radio, the single lanes included. 1.2 was a
metal-only change of the 1.1 layout, and every later release has the value
in its RTL.

Pins
====

Positions are measured along the edge from the die's south-west corner, in
x on the south and north edges and in y on the west and east edges. A span
runs from the first pin centre of a group to the last. Pins on M4 and M5 are
24 nm wide and 84 nm deep, pins on M6 are 32 nm wide and 70 nm deep, and no
two pin centres on an edge are closer than 0.096 um. The exact rectangles
are in the abstract (see Hand-off views).

Within a group the pins were placed for short wires, not in bit order, so
the top must take each pin from the abstract rather than assume a pitch. The
pass-through bus is the exception, as described below.

South edge
----------

The lanes come in the PHY's order, lane 0 at the west end. Lane N's 42 pins
stay inside its own tile of the lane band, which is 30.564 um wide and
starts at x = 2.16 + 30.564 N, and keep 1 um clear of the tile's ends. The
lanes' spans therefore never overlap, and the top's lane buses need not
cross.

.. list-table:: South edge, all pins on M5
   :header-rows: 1

   * - signal group
     - layer
     - span (um)
     - rx_clk_N at (um)
     - order
   * - rx_data_0[39:0], rx_clk_0, rx_rst_n_0
     - M5
     - 7.596 to 31.692
     - 31.692
     - 1st from the west
   * - rx_data_1[39:0], rx_clk_1, rx_rst_n_1
     - M5
     - 44.172 to 58.860
     - 58.860
     - 2nd
   * - rx_data_2[39:0], rx_clk_2, rx_rst_n_2
     - M5
     - 72.300 to 86.028
     - 85.932
     - 3rd
   * - rx_data_3[39:0], rx_clk_3, rx_rst_n_3
     - M5
     - 105.612 to 118.092
     - 115.980
     - 4th
   * - rx_data_4[39:0], rx_clk_4, rx_rst_n_4
     - M5
     - 128.652 to 146.220
     - 130.956
     - 5th
   * - rx_data_5[39:0], rx_clk_5, rx_rst_n_5
     - M5
     - 166.668 to 179.148
     - 167.340
     - 6th
   * - rx_data_6[39:0], rx_clk_6, rx_rst_n_6
     - M5
     - 190.764 to 204.396
     - 193.452
     - 7th
   * - rx_data_7[39:0], rx_clk_7, rx_rst_n_7
     - M5
     - 217.164 to 241.068
     - 217.164
     - 8th, at the east end

North edge
----------

core_clk and core_rst_n sit at the middle of the north edge, 0.48 um
either side of its midpoint (x = 124.416). The ODU output lies just west of
them, its span ending 6.336 um short of core_clk. The scan inputs lie west
of the ODU pins and the scan outputs east of the clock pins.

.. list-table:: North edge
   :header-rows: 1

   * - signal group
     - layer
     - span (um)
     - order
   * - scan_en, test_mode, scan_clk, scan_in[31:0]
     - M5
     - 57.516 to 75.468
     - 1st from the west (scan_clk at 69.804)
   * - odu_data[127:0], odu_lane[2:0], odu_valid
     - M5
     - 84.972 to 117.612
     - 2nd
   * - core_clk, core_rst_n
     - M5
     - 123.948 and 124.908
     - 3rd, 0.48 um either side of the midpoint
   * - scan_out[31:0]
     - M5
     - 173.388 to 176.364
     - 4th

West and east edges
-------------------

The pass-through bus crosses the block from west to east at matching
heights. pt_in[i] and pt_out[i] sit at exactly the same y, bit 0 lowest and
one bit every 0.128 um, centred on the SRAM row. The first register stage is
fixed in the west margin beside its pt_in pin and the second in the east
margin beside its pt_out pin (the specification, section Floorplan), so the
top can run the bus straight through at the same heights on both sides. The
AHB-Lite pins lie above the bus on the east edge.

.. list-table:: West and east edges
   :header-rows: 1

   * - signal group
     - edge
     - layer
     - span (um)
     - order
   * - pt_in[263:0]
     - west
     - M6
     - 34.384 to 68.048
     - by bit, pt_in[0] at 34.384
   * - pt_out[263:0]
     - east
     - M6
     - 34.384 to 68.048
     - by bit, pt_out[0] at 34.384
   * - hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0],
       hburst[2:0], hprot[3:0], hmastlock, hready, hwdata[31:0],
       hrdata[31:0], hreadyout, hresp, irq
     - east
     - M4
     - 73.260 to 114.156
     - above the bus (hclk at 103.212)

Clocks
======

The port budgets count from the mean arrival of each clock at the block's
registers (see Port budgets), so the top should balance each clock to that
mean. For example, at SS a core_clk edge reaches the block's registers on
average 241.6 ps after it reaches the core_clk pin (checks on rel21-2). The
top's registers that exchange data with the block on core_clk, such as the
ODU multiplexer's capture registers, should see the same edge about
241.6 ps after the block's core_clk pin does, and any difference beyond the
uncertainty in the constraints comes out of the port budget. The Liberty
views carry the insertion delay inside their arcs, so a top timed with them
sees it without help. The figures below are for building the top's clock trees.

The register banks' clock gates sit inside the block's clock trees, each at
the root of its bank's own tree, so the top sees only the clock pins and
needs nothing for the gates. Every arrival below counts the gate in the
path of the registers behind it.

The clock report times the functional mode, as the hand-off views do, so the
top balances to its means. The mean is taken midway between the early and late
arrival of each register, the insertion delay is the latest late arrival and
the skew is the spread of the late arrivals, in ps from the clock pin. The
core_clk sinks include the eight SRAM clock pins. At FF they lie inside the
flops' spread, so the flops alone set the insertion delay and the skew. At
SS the latest core_clk sink is lane 3's SRAM clock pin, 2.5 ps after the
latest flop, which raises the insertion delay to 276.4 ps and widens the
skew from the flops' 24.3 ps to 26.7 ps. The earliest sink is a flop at
both corners.

.. list-table:: Clock report, functional mode (checks on rel21-2)
   :header-rows: 1

   * - clock
     - registers
     - SS mean
     - SS insertion
     - SS skew
     - FF mean
     - FF insertion
     - FF skew
   * - core_clk
     - 9,830 flops, 8 SRAMs
     - 241.6
     - 276.4
     - 26.7
     - 157.4
     - 181.4
     - 21.2
   * - rx_clk_0
     - 386
     - 146.6
     - 164.7
     - 10.6
     - 92.5
     - 105.2
     - 10.9
   * - rx_clk_1
     - 386
     - 166.6
     - 185.3
     - 11.1
     - 104.1
     - 116.7
     - 9.2
   * - rx_clk_2
     - 386
     - 175.1
     - 194.7
     - 14.4
     - 112.0
     - 127.8
     - 21.7
   * - rx_clk_3
     - 386
     - 146.6
     - 163.3
     - 13.1
     - 92.4
     - 102.8
     - 9.0
   * - rx_clk_4
     - 386
     - 137.6
     - 155.8
     - 12.7
     - 86.8
     - 100.3
     - 15.7
   * - rx_clk_5
     - 386
     - 147.0
     - 163.5
     - 7.8
     - 91.4
     - 102.7
     - 9.6
   * - rx_clk_6
     - 386
     - 137.2
     - 155.4
     - 10.5
     - 87.0
     - 101.3
     - 14.2
   * - rx_clk_7
     - 386
     - 157.9
     - 178.6
     - 11.8
     - 101.2
     - 117.1
     - 14.7

Every figure is within the specification's targets, which are 320 ps of
insertion delay and 50 ps of skew for core_clk and 350 ps and 80 ps for the
lane clocks.

The clock report splits each clock's flops into those behind a gate and the
free ones. On core_clk, each of the eight taps that drive gated banks
drives its free flops through a free bank, one buffer of their own placed at
their middle (its instance name starts with ``clock_free_`` and the tap's
name). The tree builder balances the free bank against the tap's gated
banks, so the two sets arrive together. The taps of the two pass-through
margins have no gates and drive their flops through a plain tree. The late
means of gated and free flops differ by 4.5 ps at SS and 1.9 ps at FF. The
specification, section Clock trees, describes how the free banks are built.

.. list-table:: core_clk flops, late arrival (checks on rel21-2)
   :header-rows: 1

   * - flops
     - count
     - SS range
     - SS mean
     - FF range
     - FF mean
   * - behind the 109 gates
     - 7,436
     - 249.6 to 273.9
     - 263.3
     - 160.2 to 181.4
     - 170.3
   * - free
     - 2,394
     - 251.6 to 269.3
     - 258.8
     - 163.5 to 175.1
     - 168.4

On each rx_clk_N, 270 of the 386 flops sit behind six gates. Their late mean
is at most 6.7 ps from that of the free flops at SS (on rx_clk_4) and
10.9 ps at FF (on rx_clk_2), and the skew in the table above includes it.

The clock report does not cover hclk, and scan_clk is timed only in the
shift mode. The finish stage reports every functional clock under the
layout constraints, without the SRAM clock pins. On rel21-2 the two reports
agree within 0.4 ps on every mean and within 0.9 ps on the latest flop of
every clock. The clock report's core_clk insertion at SS is 2.6 ps above
the finish report's latest arrival, because its latest sink is the SRAM
clock pin named above. For hclk the finish report is the only source.

.. list-table:: Finish report of rel21-2, extracted parasitics
   :header-rows: 1

   * - clock
     - SS mean
     - SS latest
     - SS skew
     - FF mean
     - FF latest
     - FF skew
   * - core_clk
     - 241.6
     - 273.8
     - 24.2
     - 157.4
     - 181.4
     - 21.2
   * - rx_clk_0 to rx_clk_7
     - 137.3 to 175.5
     - 155.6 to 195.6
     - 7.8 to 14.4
     - 87.1 to 112.3
     - 100.9 to 128.4
     - 8.9 to 21.7
   * - hclk
     - 174.4
     - 197.3
     - 19.7
     - 112.9
     - 130.3
     - 19.3

In the same report the registers on port paths stand close to the mean. The
worst of the 660 on core_clk is 4.1 ps early at SS and 3.2 ps early at FF,
against the 47.1 ps (5% of the period) that the specification allows. The
lane clocks' port registers are within 7.5 ps of their mean at SS and
12.9 ps at FF (both on rx_clk_2), and hclk's within 9.8 ps and 10.2 ps.

scan_clk reaches every register through the ten clock muxes in the shift
mode, with scan_en holding every gate open. Its mean arrival at the
registers is 341.5 ps at SS and 227.6 ps at FF, and the 1,907 registers on
the shift mode's port paths lie within 17.2 ps of that mean at SS and
14.7 ps at FF (signoff-11). The top balances scan_clk to this mean.

Port budgets
============

A budget is the part of the port's clock period that belongs to the top. For
an input, the top's path may end at most the budget after the mean arrival
of the clock at the block's registers, and the minimum of 0 ps means the
data must not change before that arrival. For an output, the top's path
from the pin, including its capturing register's setup, may take at most
the budget. The block's output changes no earlier than the mean arrival of
the edge that launches it, so the top's path must cover its own register's
hold. The constraints are in ``constraints/functional_ports.sdc``, and the
sign-off limits in ``signoff/hilo_fhm.limits.toml``.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - ports
     - clock, period
     - budget (ps)
     - minimum (ps)
     - uncertainty, setup / hold (ps)
   * - rx_data_N[39:0], input
     - rx_clk_N, 4,068 ps
     - 1,630
     - 0
     - 120 / 8
   * - odu_data, odu_lane, odu_valid, output
     - core_clk, 941 ps
     - 420
     - 0
     - 30 / 8
   * - pt_in[263:0], input
     - core_clk, 941 ps
     - 520
     - 0
     - 30 / 8
   * - pt_out[263:0], output
     - core_clk, 941 ps
     - 520
     - 0
     - 30 / 8
   * - hresetn, hsel, haddr, htrans, hwrite, hsize, hburst, hprot,
       hmastlock, hready, hwdata, input
     - hclk, 4,000 ps
     - 1,800
     - 0
     - 120 / 8
   * - hrdata, hreadyout, hresp, irq, output
     - hclk, 4,000 ps
     - 1,800
     - 0
     - 120 / 8

The budgets assume that the top's clock at the far register differs from
the block's mean arrival by no more than the uncertainty in the table, and
that both sides carry the same 5% on-chip variation (0.95 early, 1.05 late).
The block was timed with every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF. Sign-off meets every budget (signoff-11),
with a worst setup slack of +96.9 ps at SS and a worst hold slack of
+4.4 ps at FF over all paths and both modes.

core_rst_n, rx_rst_n_N and, in the functional mode, scan_in are taken as
asynchronous inputs. Each is bounded to 700 ps from the pin to its
synchronizer or flop, with no hold check. test_mode and scan_en are held at
0 in the functional mode. In the shift mode every port has 4,000 ps against
scan_clk (10 ns, 120 / 8 ps uncertainty).

Resets
======

core_rst_n and rx_rst_n_N assert asynchronously and are released inside the
block through a synchronizer on their own clock, so the top times them only
against the 700 ps bound above. hresetn is a timed input on hclk with the
AHB budget and must be released on a rising hclk edge, as AMBA requires.
Each reset acts on its own domain as below. The full rules are in the
interface document, section Resets, and in the specification, section
Resets.

.. list-table:: One reset alone
   :header-rows: 1

   * - reset
     - clears
     - afterwards
   * - core_rst_n
     - every lane's core path, the output (odu_valid low), every elastic
       buffer, the sticky status and the core's copy of the configuration
     - the registers keep their values and send them to the core again,
       and the lanes sync and release afresh
   * - rx_rst_n_N
     - lane N's receiver, its elastic buffer and its core path
     - lane N syncs again and rejoins its group at a later hyperframe
       start, and the lanes of other groups lose nothing. If lane N comes
       back later or earlier than its group can absorb, the group raises
       REALIGN and is released afresh (see Revision 2.1).
   * - hresetn
     - the registers and the bus slave
     - the reset values, with every lane disabled, are sent to the core,
       and the core's sticky status is kept

rx_clk_N must run during its reset and for four cycles after it. The
pass-through bus has no reset and runs throughout. After any use of scan,
every domain must be reset before functional traffic.

Power
=====

The supply pins are the top layer of the block's grid. VDD and VSS each come
as 1.6 um M9 straps running north to south over the core, from y = 2.151 to
y = 125.289, a VDD and VSS pair every 10.8 um.

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - strap centres, x (um)
   * - VSS
     - M9
     - 23
     - 1.6 um
     - 4.86 + 10.8 k, k = 0 to 22 (4.86 to 242.46)
   * - VDD
     - M9
     - 22
     - 1.6 um
     - 10.26 + 10.8 k, k = 0 to 21 (10.26 to 237.06)

Below the pins the grid has three more levels. The derivation of the pitches
is in the specification, section Power and IR drop.

.. list-table:: Block grid
   :header-rows: 1

   * - layer
     - shapes
     - over
   * - M1
     - the cells' rails, 18 nm
     - every row
   * - M7
     - 0.288 um straps, VDD and VSS alternating every 2.7 um, and 12 more
       at row ends beside the SRAM halos and the core's sides
     - the whole core, SRAMs included
   * - M8
     - 1.6 um straps, VDD and VSS alternating every 2.7 um
     - the whole core
   * - M9
     - 1.6 um straps, a VDD and VSS pair every 10.8 um
     - the whole core, as the supply pins

The drop figure assumes that every M9 strap is fed, so the top must join all
45 straps. The block's share of the chip's drop budget is 3% of 0.63 V,
18.9 mV on each of VDD and VSS, counted from these pins. The drop in the
top's own grid up to the pins comes out of the chip's remaining budget. The
static drop of rel21-2 is 0.95% on VDD (6.67 mV) and 0.98% on VSS
(6.86 mV) at the typical corner's 0.7 V, with the block drawing 29.05 mW in
the bench workload (signoff-11). Both are within the block's goals of 1.5%
and 29.4 mW.

Routing over the block
======================

Over the block the top routes nothing below M8, and on M8 and M9 only
supply. Signals go around the block, because its extracted parasitics and
timing views assume that no signal runs above it.

The abstract closes M1 to M7 over the whole die and M8 over the block's own
M8 straps and vias. It leaves M9 open beside the supply pins and M8 open in
the 1.1 um gaps between the straps, so it does not by itself keep the top's
signals out. The top should add a signal routing blockage on M8 and M9 over
the block's outline.

Spare cells
===========

The block carries 702 spare cells, about 1% of its placed cells, so that a
later fix can be made in the metal layers alone. They come in 78 groups of
nine, and each group sits beside the unit it is most likely to serve. A tie
cell (``TIELOx1_ASAP7_75t_R``) in each group holds every input of its spares
low, and their outputs are left unconnected.

.. list-table:: One group
   :header-rows: 1

   * - n in the group
     - cell
   * - 0, 1
     - ``NAND2x1_ASAP7_75t_R``
   * - 2, 3
     - ``NOR2x1_ASAP7_75t_R``
   * - 4, 5
     - ``INVx1_ASAP7_75t_R``
   * - 6
     - ``AO22x1_ASAP7_75t_R``
   * - 7
     - ``BUFx2_ASAP7_75t_R``
   * - 8
     - ``DFFHQNx1_ASAP7_75t_R``

The kit has no 2:1 mux, so the AO22 serves as one, with one of the group's
inverters on the select. The flop is a plain flop without a scan input.

Group g of a unit holds the spares ``spare_<unit>_<n>`` with n from 9 g to
9 g + 8, in the order of the table, and its tie cell is
``spare_<unit>_tie<g>`` on the net ``spare_<unit>_low<g>``. For example,
``spare_lane_rx_3_17`` is the flop of the second group beside lane 3's
receiver, and its clock and data sit on ``spare_lane_rx_3_low1``.

.. list-table:: Groups by unit
   :header-rows: 1

   * - unit
     - beside the cells of
     - groups
   * - lane_rx_N
     - ``u_lane_rx_N``, in lane N's tile
     - 3 for each lane
   * - elastic_buffer_N
     - ``u_elastic_buffer_N``, in lane N's tile
     - 3 for each lane
   * - lane_path_N
     - ``u_core_path.u_lane_path_N``
     - 3 for each lane
   * - scheduler
     - the rest of ``u_core_path``, the ODU scheduler and group aligners
     - 2
   * - ahb_regs
     - ``u_ahb_regs``
     - 2
   * - core_registers
     - ``u_core_registers``
     - 2

The spares are added after global placement and scan stitching, before the
last sizing pass and detailed placement (``flow/spares.tcl``). A unit's
cells are sorted along the longer side of the area they cover and cut into
as many equal shares as the unit has groups, and each group starts at the
median point of one share. Spares of a lane's receiver and elastic buffer
join that lane's placement region, since detailed placement keeps every
other cell out of it. The pass-through stages and the reset synchronizers
get no spares.

The spare gates, the tie cells and the tie nets are marked dont_touch, so
timing repair, resizing and hold fixing leave them as they are. The spare
flops are not marked, because the clock tree builder stops at a flop that
is excluded from optimization. With their clock tied low they lie on no
clock tree and no timed path, so no later stage has reason to change them.

The spare flops stay out of the scan chains. The floorplan check
(``make check-placed``) lets a flop out of the chains only if it is named as
a spare or is a reset synchronizer stage with an asynchronous clear, and it
fails a spare that is a scan flop. It also lists the spares by cell and
counts those in use, a spare being free while every input sits on a tie
cell's net. The scan-shift check applies the same rule to the netlist. In
the four-state reset simulation the spare flops stay unknown, which is
harmless as long as they drive nothing. The case
``tests/cases/spare_flops_bad`` runs the floorplan check on a copy of the
placed design with one spare flop turned into a scan flop and one plain flop
added outside the chains, and expects it to fail on both.

A metal-only change moves a spare's inputs from the tie net to the logic
and wires its output. A spare flop that is put to use gets its clock from
the nearest leaf of its domain's tree and remains outside the scan chains.

Hand-off views
==============

``make handoff`` writes the views into ``build/hilo_fhm/handoff``. It first
brings the layout up to date, since it depends on the finish stage's
database, and then builds each view from that layout.

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``hilo_fhm.gds``
     - copied from the finish stage, which streams the routed DEF with the
       kit's cell layouts and leaves the SRAM cells empty
   * - abstract
     - ``hilo_fhm.lef``
     - written from the finish database in the slow session, with its
       obstructions replaced by M1 to M7 over the whole die and M8 over the
       block's M8 supply shapes
   * - Liberty, SS
     - ``hilo_fhm_slow.lib`` (library ``hilo_fhm_slow``)
     - a timing model of the routed block at SS, under the functional mode's
       constraints without the input driving cell, with propagated clocks
       and the extracted parasitics
   * - Liberty, FF
     - ``hilo_fhm_fast.lib`` (library ``hilo_fhm_fast``)
     - the same at FF, in a session of its own, because a session with both
       corners would give the fast view the slow clock-to-output
   * - netlist
     - ``finish.v``
     - copied from the finish stage, without taps and fillers
   * - parasitics
     - ``finish.spef``
     - copied from the finish stage, one extraction for both corners, since
       the kit has one RC set
   * - constraints
     - ``constraints/hilo_fhm_func.sdc``, ``constraints/hilo_fhm_shift.sdc``
       and the parts they source
     - copied from ``constraints/``, leaving out the layout constraints
   * - Gray-bus report
     - ``gray_bus.rpt``
     - the Gray pointer paths of every lane at SS and FF, timed on the
       routed block
   * - views check
     - ``check_layout.log``, ``check_slow.log``, ``check_fast.log``
     - the check below

The mode constraints source their parts as ``constraints/NAME.sdc``, so
they are read from the hand-off folder itself. They count the port budgets
from the mean clock arrival through ``sdc.tcl``, a file of the sign-off
command's installation that ``functional_ports.sdc`` sources, so the top's
flow must be able to read it too.

Views check
-----------

``scripts/check_views.tcl`` compares the views with the routed block, and
``make handoff`` runs it in three parts.

- In the layout part, the abstract's size must equal the die. Every pin of
  the routed DEF must appear in the abstract with the same name, direction,
  layer and rectangles, and no other. Every signal pin must touch the
  outline and every supply shape must lie on M9. The obstructions must cover
  the whole die on M1 to M7 and every M8 supply shape, and none may lie over
  a supply pin.
- In the SS and FF parts, the Liberty view must read into the timer without
  a warning. The model, in a wrapper, and the routed block with its
  parasitics are both timed under the functional mode's constraints, with
  zero port delays and zero uncertainty against each port's own clock. For
  every interface port and edge, the input setup and hold and the output's
  late and early clock-to-output must agree within 3.0 ps. An arc found on
  one side only is a miss.

``make check-cases`` runs the check on damaged views and expects it to fail
on each: a missing abstract, an abstract with a line it cannot read, an
abstract with haddr[0] moved, and an SS view with the rising setup of
pt_in[7] 10 ps late.

On rel21-2's views the largest difference was 1.6 ps at SS and 1.0 ps at
FF, both in the hold of a pass-through input (pt_in[17] and pt_in[78], the
views' check on rel21-2).

Estimates
=========

The kit has a typical timing view only for ``fakeram_256x64`` and no layout
for it. These figures rest on that and are therefore estimates.

- Setup and hold on paths into and out of the SRAMs, at both SS and FF.
  They use the typical view, derated by 10% each way on its delays and by
  10% on its checks. No port path passes through an SRAM, so the Liberty views' arcs do
  not depend on it.
- The core_clk insertion and skew, in so far as the SRAM clock pins load the
  tree with the typical view's capacitance at both corners.
- Power and IR drop. Each SRAM is charged its model's power plus 1.5 mW.
- The GDS, DRC and LVS. The SRAM cells in the GDS are empty, so the block's
  DRC and LVS saw each SRAM only through its abstract. The top must merge
  the SRAM's real layout and check the merged chip.

What was run
============

.. list-table::
   :header-rows: 1

   * - run
     - what it gives here
   * - rel21-2 (the layout of release 2.1, which ``make THREADS=7 finish``
       built from commit 7b0181c, side by side with C's layout, the layout
       stages running at their pinned eight threads; SHA-256 of the finish
       DEF c52149b9..., of the GDS with its dates zeroed a6295d89..., of the
       netlist e034a35d..., in full in ``flow/products/hilo_fhm.digests``)
     - the pins, the layout, the finish report's clock arrivals and
       port-register offsets
   * - checks on rel21-2 (the own checks that ``make signoff`` runs once
       sign-off has ended, here at seven threads, in the same checkout)
     - the clock report above, and the Gray-bus report, whose worst pointer
       path is 233.1 ps at SS and 109.7 ps at FF with a spread of at most
       67.3 ps and 31.2 ps (all on lane 2), against limits of 700 ps and
       100 ps. The SLVT share (2.38%, 1,425 of 59,825 cells), the hold-cell
       count (2,399, limit 3,600), scan shift through all 32 chains and the
       reset check passed as well.
   * - signoff-11 (``make signoff THREADS=7 SIGNOFF_JOBS=7
       SIGNOFF_FLAGS=--record`` in the same checkout, side by side with C's
       signoff-c3)
     - the slack over all paths, scan_clk's arrival in the shift mode, the
       static IR drop and the block's power. Its verdict is SIGNOFF PASS
       with 28 checks passed, among them every goal.
   * - the views' check on rel21-2 (``make handoff THREADS=2`` in the same
       checkout)
     - the largest difference between the timing models and the block
   * - rel21-1 (2.1's first layout, which make built from commit 938b0e1,
       not signed off)
     - the core_clk mean arrival in its finish report that rel21-2's is
       compared with
   * - rel20-1 (2.0's layout, rebuilt from commit af143ec to the release's
       digests) and its views (``make handoff THREADS=2``)
     - the mean clock arrivals of 2.0 in its finish report, and the
       abstract that rel21-2's was compared with

No top level exists yet, so nothing here has been timed flat with the
chip, nor has the merged GDS with the SRAM layouts been checked. The SRAM
has not been timed at SS or FF. The own checks' damaged-input cases
(``make check-cases``) all failed as they must in the same checkout, on
rel21-2's build and views, and the proof of the elastic buffer (``make
formal``) passed there.
