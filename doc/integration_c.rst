=================================
Hilo-FHM derivative C integration
=================================

Derivative C is release 2.0's block, ``hilo_fhm``, laid out in a die a
fifth smaller for a chip floorplan that gives the mapper less area. The
netlist, the function, the ports, the constraints and port budgets, the
clock, gating and scan structure and the spare cells are 2.0's; the
outline, the pin positions, the clock arrivals and the supply straps are
C's own and are given here. What the ports carry is in the interface
document; how the block works, and C's floorplan, in the specification
(section Derivative C). The integration notes of 2.0 hold everything that
is the same for both, such as the resets, the port budgets and the spare
cells; this page gives what differs.

Every figure here comes from C1.0's layout, run relc-1, built from
commit 314332c with ``make signoff-c``, from the own checks on it
(``make checks-c``) or from its sign-off run signoff-c1, unless the text
names another run.

Outline
=======

The die is 225.072 x 112.320 um (25,280 um2). Its core of 220.752 x
108.000 um sits 2.16 um inside the die on every side, and the ring between
them holds no cells. The signal pins lie on the die edge on M4, M5 and M6,
and the supply pins are M9 straps over the core. Inside, signals use M2 to
M7, and the power grid uses M1, M7, M8 and M9, with M5 and M6 over the
SRAMs. The macro in the abstract is named ``hilo_fhm``, as 2.0's is, since
the netlist is the same; a chip that takes both products must keep their
views apart by folder.

Pins
====

Every pin keeps 2.0's edge and 2.0's order along it, and stands on a whole
track of its layer, at least two tracks (0.096 um on M4 and M5) from its
neighbour. Positions are measured along the edge from the die's south-west
corner, in x on the south and north edges and in y on the west and east
edges; a span runs from the first pin centre of a group to the last. Pins on
M4 and M5 are 24 nm wide and 84 nm deep, pins on M6 32 nm wide and 70 nm
deep. The exact rectangles are in C's abstract. Within a group the pins are
in 2.0's order, which is not bit order, except on the pass-through bus.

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
than in 2.0, so the bus runs 2.112 um lower than 2.0's (34.384 to 68.048 um).

Clocks
======

The port budgets count from the mean arrival of each clock at the block's
registers, so the top should balance each clock to C's means, which differ
from 2.0's: at SS a core_clk edge reaches C's registers on average
252.3 ps after the core_clk pin (2.0: 255.9 ps), at FF 163.5 ps (2.0: 167.0 ps).
A top balanced for 2.0 must therefore re-time with C's views. The means,
insertion delays and skews below come from the clock report in the
functional mode, as for 2.0 (mean midway between each register's early and
late arrival, insertion the latest late arrival, skew the spread of the late
arrivals, in ps from the clock pin; core_clk's sinks include the eight SRAM
clock pins).

.. list-table:: Clock report, functional mode (checks on relc-1)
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
     - 252.3
     - 288.4
     - 34.3
     - 163.5
     - 189.9
     - 26.7
   * - rx_clk_0
     - 386 flops
     - 150.8
     - 170.9
     - 10.1
     - 95.5
     - 108.9
     - 13.5
   * - rx_clk_1
     - 386 flops
     - 145.0
     - 161.8
     - 9.6
     - 91.3
     - 101.8
     - 8.6
   * - rx_clk_2
     - 386 flops
     - 142.2
     - 162.4
     - 14.8
     - 89.8
     - 106.4
     - 17.4
   * - rx_clk_3
     - 386 flops
     - 142.9
     - 160.9
     - 12.4
     - 91.7
     - 106.3
     - 17.8
   * - rx_clk_4
     - 386 flops
     - 166.2
     - 183.2
     - 8.9
     - 103.8
     - 113.9
     - 4.4
   * - rx_clk_5
     - 386 flops
     - 151.6
     - 170.2
     - 14.0
     - 95.7
     - 108.1
     - 11.8
   * - rx_clk_6
     - 386 flops
     - 146.4
     - 164.8
     - 12.4
     - 92.4
     - 105.8
     - 11.4
   * - rx_clk_7
     - 386 flops
     - 145.9
     - 163.2
     - 10.6
     - 91.8
     - 103.8
     - 9.9

hclk is reported by the sign-off command's clock check and the finish
stage's report (signoff-c1 passes every clock item); the own clock report
judges core_clk and the lane clocks. In shift, scan_clk reaches every domain
through its clock mux with the lane and bus muxes evened out to the core
registers' mean, as in 2.0.

Power
=====

The supply pins are the top layer of C's grid: 1.6 um M9 straps running
north to south over the core, from y = 2.151 um to 110.960 um (VDD) and to
110.169 um (VSS), a VDD and VSS pair every 10.8 um as in 2.0.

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

Below the pins the grid has 2.0's levels and pitches: the cells' M1 rails,
0.288 um M7 straps with VDD and VSS alternating every 2.7 um and 13 more at
row ends, and 1.6 um M8 straps alternating every 2.7 um. The drop figure
assumes that every M9 strap is fed, so the top must join all 41. The
block's share of the chip's drop budget is 2.0's: 3% of 0.63 V, 18.9 mV on
each of VDD and VSS, counted from these pins. C1.0's static drop is
0.81% on VDD (5.66 mV) and 0.94% on VSS (6.58 mV) at the typical corner's 0.7 V, with the block drawing 28.86 mW in
the bench workload (signoff-c1).

Routing over the block
======================

As for 2.0: over the block the top routes nothing below M8, and on M8 and
M9 only supply. The abstract closes M1 to M7 over the whole die and M8 over
the block's M8 straps and vias, so the top should add a signal routing
blockage on M8 and M9 over the block's outline.

Hand-off views
==============

``make handoff-c`` writes C's views into ``build/hilo_fhm_c/handoff``, made
as 2.0's are (see 2.0's integration notes, section Hand-off views): the GDS
with the SRAM cells empty, the abstract ``hilo_fhm.lef`` with C's outline,
pins and supply straps, the Liberty views ``hilo_fhm_slow.lib`` and
``hilo_fhm_fast.lib`` (each written in a session with one corner loaded, from
the functional constraints without the input driving cell), the netlist and
parasitics, the mode constraints and the Gray-bus report. The constraints
are 2.0's files, since the port budgets are the same. The views' check then
holds the abstract to C's routed DEF and compares every interface arc of
each Liberty view with the block's own extracted timing within 3 ps:
the largest difference was 1.7 ps at SS and 0.9 ps at FF, both in the late clock-to-output of hrdata[11], against 3 ps.

What was run
============

.. list-table::
   :header-rows: 1

   * - run
     - what it gives here
   * - relc-1 (C's layout in the release build of C1.0, ``make
       signoff-c THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on a clean
       checkout of commit 314332c)
     - the pins, the supply straps and the layout
   * - checks on relc-1 (``make checks-c`` in the same build)
     - the clock report, the Gray-bus report, the SLVT share, the hold-cell
       count, scan shift and the reset check
   * - signoff-c1 (the sign-off run of the same build)
     - the slack, the static IR drop and the block's power
   * - the views' check on relc-1 (``make handoff-c THREADS=4`` in the
       same build)
     - the largest difference between C's timing models and the block

No top level exists yet, so nothing here has been timed flat with the chip,
nor has the merged GDS with the SRAM layouts been checked.
