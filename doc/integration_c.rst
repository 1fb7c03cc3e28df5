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

Every figure here comes from C1.0's layout, run RELC_LAYOUT, built from
commit RELC_COMMIT with ``make signoff-c``, from the own checks on it
(``make checks-c``) or from its sign-off run RELC_SIGNOFF, unless the text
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

CLOCKS_C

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
RELC_IR at the typical corner's 0.7 V, with the block drawing RELC_POWER in
the bench workload (RELC_SIGNOFF).

Routing over the block
======================

As for 2.0: over the block the top routes nothing below M8, and on M8 and
M9 only supply. The abstract closes M1 to M7 over the whole die and M8 over
the block's M8 straps and vias, so the top should add a signal routing
blockage on M8 and M9 over the block's outline.

VIEWS_C

WHAT_RAN_C
