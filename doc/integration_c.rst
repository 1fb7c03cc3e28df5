=================================
Hilo-FHM derivative C integration
=================================

Derivative C is release 2.1's block, ``hilo_fhm``, laid out in a die a
fifth smaller for a chip floorplan that gives the mapper less area. The
netlist, the function, the ports, the constraints and port budgets, the
clock, gating and scan structure and the spare cells are 2.1's. The
outline, the pin positions, the clock arrivals and the supply straps are
C's own and are given here. What the ports carry is in the interface
document, and how the block works, with C's floorplan, in the
specification (section Derivative C). The release's own notes, Hilo-FHM
integration, hold everything that is the same for both products, such as
the resets, the port budgets and the spare cells, and this page gives what
differs.

Every figure here comes from C1.1's layout, run relc11-2, which make built
from commit 7b0181c, from the own checks on it (run "checks on relc11-2"),
from the views' check on relc11-2 or from its sign-off run signoff-c3,
unless the text names another run.

Revision C1.1
=============

C1.1 has the function of release 2.1 and reads ``ID`` 0x4846_4D03 (C1.0
read 0x4846_4D02). Its 66-bit blocks carry the sync headers of IEEE 802.3
clause 49, STORE_OVERFLOW is no longer raised falsely when a lane's store
is cleared in the cycle in which its mapper takes a word, and a lane that
rejoins a running group is released only if it holds its start and the
word after it, or else the group realigns (REALIGN). What each change means
for the top is in Hilo-FHM integration, section Revision 2.1.

The pins and the outline are those of C1.0, so the top's floorplan and pin
map stay as they are. The abstract of relc11-2, compared with that of
relc-1 (whose layout was rebuilt from commit af143ec to C1.0's digests), is
the identical file: the same 1,164 pins in the same order, with
the same directions, layers and rectangles, on the same 225.072 x
112.320 um outline. The pin sections of the two routed DEFs agree as well.
No supply pin changed, and the supply nets of the routed DEF are identical
to C1.0's.

The clock trees were built anew, and the mean arrivals at the registers
moved by up to 28.0 ps, as the table shows, so a top timed or balanced for
C1.0 must re-time with C1.1's views. Of those views, the abstract and the
constraints are the same files as C1.0's. The GDS, the netlist, the
parasitics, both Liberty views and the Gray-bus report are new.

.. list-table:: Mean clock arrival at the registers in ps, finish reports of relc-1 and relc11-2
   :header-rows: 1

   * - clock
     - SS, C1.0
     - SS, C1.1
     - FF, C1.0
     - FF, C1.1
   * - core_clk
     - 252.4
     - 235.5
     - 163.8
     - 154.2
   * - rx_clk_0
     - 151.0
     - 161.5
     - 95.9
     - 101.6
   * - rx_clk_1
     - 144.9
     - 143.3
     - 91.6
     - 90.7
   * - rx_clk_2
     - 142.4
     - 149.6
     - 90.1
     - 98.6
   * - rx_clk_3
     - 143.0
     - 147.9
     - 92.0
     - 93.6
   * - rx_clk_4
     - 166.4
     - 150.1
     - 104.1
     - 95.1
   * - rx_clk_5
     - 151.8
     - 179.8
     - 95.9
     - 113.7
   * - rx_clk_6
     - 146.6
     - 145.9
     - 92.7
     - 92.2
   * - rx_clk_7
     - 146.1
     - 159.0
     - 92.1
     - 99.4
   * - hclk
     - 186.2
     - 185.4
     - 119.6
     - 119.9

C1.1 was first signed off on relc11-1, a layout from commit 938b0e1
(signoff-c2, and release-c2 under the release bars). relc11-2 replaces it.
It keeps relc11-1's placement and has new clock trees, in which each
core_clk tap with gates drives its free flops through a free bank of their
own (see Hilo-FHM integration, section Clocks). Between the finish reports
of relc11-1 and relc11-2 the mean arrivals moved by up to 40.4 ps (rx_clk_1
at SS), so a top that took relc11-1's views must re-time with relc11-2's.

Outline
=======

The die is 225.072 x 112.320 um (25,280 um2). Its core of 220.752 x
108.000 um sits 2.16 um inside the die on every side, and the ring between
them holds no cells. The signal pins lie on the die edge on M4, M5 and M6,
and the supply pins are M9 straps over the core. Inside, signals use M2 to
M7, and the power grid uses M1, M7, M8 and M9, with M5 and M6 over the
SRAMs. The macro in the abstract is named ``hilo_fhm``, as 2.1's is, since
the netlist is the same, so a chip that takes both products must keep
their views apart by folder.

Pins
====

Every pin keeps the edge and the order along it that it has in 2.1, and
stands on a whole track of its layer, at least two tracks (0.096 um on M4
and M5) from its neighbour. Positions are measured along the edge from the
die's south-west corner, in x on the south and north edges and in y on the
west and east edges. A span runs from the first pin centre of a group to
the last. Pins on M4 and M5 are 24 nm wide and 84 nm deep, pins on M6 32 nm
wide and 70 nm deep. The exact rectangles are in C's abstract. Within a
group the pins are in 2.1's order, which is not bit order, except on the
pass-through bus.

.. list-table:: South edge, all on M5; lane N's tile starts at x = 2.16 + 27.594 N
   :header-rows: 1

   * - signal group
     - span (um)
     - rx_clk_N at (um)
   * - rx_data_0[39:0], rx_clk_0, rx_rst_n_0
     - 7.068 to 28.812
     - 28.812
   * - rx_data_1[39:0], rx_clk_1, rx_rst_n_1
     - 40.092 to 53.340
     - 53.340
   * - rx_data_2[39:0], rx_clk_2, rx_rst_n_2
     - 65.484 to 77.868
     - 77.772
   * - rx_data_3[39:0], rx_clk_3, rx_rst_n_3
     - 95.580 to 106.812
     - 104.940
   * - rx_data_4[39:0], rx_clk_4, rx_rst_n_4
     - 116.364 to 132.204
     - 118.428
   * - rx_data_5[39:0], rx_clk_5, rx_rst_n_5
     - 150.684 to 161.964
     - 151.356
   * - rx_data_6[39:0], rx_clk_6, rx_rst_n_6
     - 172.428 to 184.812
     - 174.876
   * - rx_data_7[39:0], rx_clk_7, rx_rst_n_7
     - 196.284 to 217.932
     - 196.284

Each lane's pins lie inside its own tile of 27.594 um, lane 0 at the west
end; lane 0's last pin stands 0.94 um from its tile's east end.

.. list-table:: North edge, all on M5 (midpoint x = 112.536)
   :header-rows: 1

   * - signal group
     - span (um)
     - order
   * - scan_en, test_mode, scan_clk, scan_in[31:0]
     - 52.140 to 68.604
     - 1st from the west (scan_clk at 63.228)
   * - odu_data[127:0], odu_lane[2:0], odu_valid
     - 76.908 to 106.380
     - 2nd
   * - core_clk, core_rst_n
     - 112.044 and 113.004
     - 3rd, either side of the midpoint
   * - scan_out[31:0]
     - 156.732 to 159.708
     - 4th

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
     - 32.272 to 65.936
     - by bit, pt_in[0] at 32.272, one bit every 0.128 um
   * - pt_out[263:0]
     - east
     - M6
     - 32.272 to 65.936
     - by bit, each level with its pt_in
   * - hclk, hresetn, hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0],
       hburst[2:0], hprot[3:0], hmastlock, hready, hwdata[31:0],
       hrdata[31:0], hreadyout, hresp, irq
     - east
     - M4
     - 71.100 to 109.164
     - above the SRAM row (hclk at 99.084)

The pass-through bus is centred on the SRAM row, which stands 2.16 um lower
than in 2.1, so the bus runs 2.112 um lower than 2.1's (34.384 to 68.048 um).

Clocks
======

The port budgets count from the mean arrival of each clock at the block's
registers, so the top should balance each clock to C's means, which differ
from 2.1's. At SS a core_clk edge reaches C's registers on average 235.4 ps
after the core_clk pin, and at FF 153.9 ps (241.6 ps and 157.4 ps in 2.1,
checks on rel21-2). A top balanced for 2.1 must therefore re-time with C's
views. The means, insertion delays and skews below come from the clock
report in the functional mode, as for 2.1. The mean is taken midway
between each register's early and late arrival, the insertion delay is the
latest late arrival and the skew the spread of the late arrivals, in ps
from the clock pin. core_clk's sinks include the eight SRAM clock pins, and
at both corners the earliest of them, lane 2's, is also the earliest
core_clk sink.

.. list-table:: Clock report, functional mode (checks on relc11-2)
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
     - 9830 flops, 8 SRAMs
     - 235.4
     - 270.7
     - 29.2
     - 153.9
     - 184.7
     - 32.7
   * - rx_clk_0
     - 386 flops
     - 161.3
     - 178.7
     - 10.0
     - 101.3
     - 113.3
     - 9.3
   * - rx_clk_1
     - 386 flops
     - 143.3
     - 159.2
     - 11.3
     - 90.5
     - 100.5
     - 7.8
   * - rx_clk_2
     - 386 flops
     - 149.4
     - 176.0
     - 33.4
     - 98.3
     - 121.0
     - 38.8
   * - rx_clk_3
     - 386 flops
     - 147.8
     - 163.4
     - 10.5
     - 93.3
     - 104.0
     - 10.4
   * - rx_clk_4
     - 386 flops
     - 150.0
     - 169.5
     - 14.1
     - 94.9
     - 108.6
     - 12.7
   * - rx_clk_5
     - 386 flops
     - 179.4
     - 197.6
     - 9.3
     - 113.4
     - 126.7
     - 11.3
   * - rx_clk_6
     - 386 flops
     - 145.8
     - 162.1
     - 7.2
     - 92.0
     - 102.3
     - 6.2
   * - rx_clk_7
     - 386 flops
     - 158.9
     - 177.7
     - 10.3
     - 99.1
     - 110.5
     - 7.9

Every figure is within the targets of 320 ps and 50 ps for core_clk and
350 ps and 80 ps for the lane clocks. The own clock report judges core_clk
and the lane clocks, and hclk is reported by the finish stage and the
sign-off command's clock check, which passed every item in signoff-c3. In
the finish report of relc11-2, hclk reaches its registers on average
185.4 ps after its pin at SS and 119.9 ps at FF, with a latest arrival of
206.9 ps and 137.5 ps. In shift, scan_clk reaches every domain through its
clock mux, as in 2.1. Its mean arrival at the registers is 321.0 ps at SS
and 213.5 ps at FF, and the 1,904 registers on the shift mode's port paths
lie within 15.4 ps of that mean at SS and 11.0 ps at FF (signoff-c3).

Power
=====

The supply pins are the top layer of C's grid: 1.6 um M9 straps running
north to south over the core, from y = 2.151 um to 110.960 um (VDD) and to
110.169 um (VSS), a VDD and VSS pair every 10.8 um as in 2.1.

.. list-table:: Supply pins
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - strap centres, x (um)
   * - VSS
     - M9
     - 21
     - 1.6 um
     - 4.86 + 10.8 k, k = 0 to 20 (4.86 to 220.86)
   * - VDD
     - M9
     - 20
     - 1.6 um
     - 10.26 + 10.8 k, k = 0 to 19 (10.26 to 215.46)

Below the pins the grid has 2.1's levels and pitches: the cells' M1
rails, 0.288 um M7 straps with VDD and VSS alternating every 2.7 um and 13
more at row ends, and 1.6 um M8 straps alternating every 2.7 um. The drop
figure assumes that every M9 strap is fed, so the top must join all 41. The
block's share of the chip's drop budget is 2.1's, 3% of 0.63 V or 18.9 mV
on each of VDD and VSS, counted from these pins. C1.1's static drop is
0.88% on VDD (6.13 mV) and 0.83% on VSS (5.79 mV) at the typical corner's
0.7 V, with the block drawing 29.01 mW in the bench workload (signoff-c3).
Both are within C's goals of 1.5% and 29.4 mW.

Routing over the block
======================

As for 2.1, the top routes nothing over the block below M8, and on M8 and
M9 only supply. The abstract closes M1 to M7 over the whole die and M8 over
the block's M8 straps and vias, so the top should add a signal routing
blockage on M8 and M9 over the block's outline.

Hand-off views
==============

``make handoff-c`` writes C's views into ``build/hilo_fhm_c/handoff``, made
as 2.1's are (see Hilo-FHM integration, section Hand-off views). They are
the GDS with the SRAM cells empty, the abstract ``hilo_fhm.lef`` with C's
outline, pins and supply straps, the Liberty views ``hilo_fhm_slow.lib``
and ``hilo_fhm_fast.lib`` (each written in a session with one corner
loaded, from the functional constraints without the input driving cell),
the netlist and parasitics, the mode constraints and the Gray-bus report.
The constraints are 2.1's files, since the port budgets are the same. The
views' check then holds the abstract to C's routed DEF and compares every
interface arc of each Liberty view with the block's own extracted timing
within 3 ps. On relc11-2's views the largest difference was 1.5 ps at SS
and 0.9 ps at FF, both in the late clock-to-output of an AHB read-data
output (hrdata[7] and hrdata[20], the views' check on relc11-2).

What was run
============

.. list-table::
   :header-rows: 1

   * - run
     - what it gives here
   * - relc11-2 (C's layout of C1.1, which ``make THREADS=7 finish-c``
       built from commit 7b0181c, side by side with 2.1's layout, the
       layout stages running at their pinned eight threads; SHA-256 of the
       finish DEF d2076328..., of the GDS with its dates zeroed
       ff996b9c..., of the netlist b47d7139..., in full in
       ``flow/products/hilo_fhm_c.digests``)
     - the pins, the supply straps, the layout and the finish report's
       clock arrivals
   * - checks on relc11-2 (the own checks that ``make signoff-c`` runs once
       sign-off has ended, here at seven threads, in the same checkout)
     - the clock report, and the Gray-bus report, whose worst pointer path
       is 222.3 ps at SS and 102.2 ps at FF with a spread of at most 77.0 ps
       and 32.0 ps (all on lane 2), against limits of 700 ps and 100 ps. The
       SLVT share (2.42%, 1,460 of 60,243 cells), the hold-cell count
       (2,590, limit 3,600), scan shift through all 32 chains and the reset
       check passed as well.
   * - signoff-c3 (``make signoff-c THREADS=7 SIGNOFF_JOBS=7
       SIGNOFF_FLAGS=--record`` in the same checkout, side by side with
       2.1's signoff-11)
     - the slack, scan_clk's arrival in the shift mode, the static IR drop
       and the block's power. Its verdict is SIGNOFF PASS with 28 checks
       passed, among them every goal, with a worst setup slack of +104.7 ps
       at SS and a worst hold slack of +3.7 ps at FF over all paths and
       both modes.
   * - the views' check on relc11-2 (``make handoff-c THREADS=2`` in the
       same checkout)
     - the largest difference between C's timing models and the block
   * - relc11-1 (C1.1's first layout, which make built from commit
       938b0e1)
     - the mean clock arrivals in its finish report that relc11-2's are
       compared with
   * - relc-1 (C1.0's layout, rebuilt from commit af143ec to its digests)
       and its views (``make handoff-c THREADS=2``)
     - the mean clock arrivals of C1.0 in its finish report, and the
       abstract that relc11-2's was compared with

No top level exists yet, so nothing here has been timed flat with the chip,
nor has the merged GDS with the SRAM layouts been checked. The own checks'
damaged-input cases (``make check-cases``) all failed as they must in the
same checkout, with relc11-2's placement and sign-off layout among their
inputs.
