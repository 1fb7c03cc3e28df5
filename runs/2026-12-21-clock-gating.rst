Clock trees through the bank gates
==================================

With every register bank behind its own gate, about three quarters of the
core_clk registers sit behind a gate. The tree builder hangs a gate on a
leaf net as it would a register, and builds no tree behind a gate whose net
it is not given. The first trials ran on the RTL with 65 bank gates (the
register units, lane stores, mappers and group aligners, 4,484 gated
core_clk registers), placed once and taken through the clock-tree stage
only. Figures are the flow's own report on placement parasitics at SS,
after the clock tree and before repair. The full RTL (161 bank gates) then
ran through to the routed layout.

Trials
------

tree-1 handed the gated nets to the builder with the taps in one call.
Each bank got its own tree, but nothing balanced it against the free
registers: the gated registers came 82 ps later on average (mean 363.0 ps
against 281.4 ps) and skew reached 132.4 ps. This is the failing case of
the review's DR-26.

tree-2 and tree-3 clocked each gate from higher up its branch. tree-2 went
up by the depth of the gate's own tree plus one, and tree-3 picked the level
at which the gate's registers would land nearest the free registers' mean.
Skew fell to 64.0 and 60.7 ps, but the free registers spread from 21 ps to
about 49 ps. The gates, moved to nets higher in the leaf trees, loaded
those nets with long wires and slowed the free branches below them.

tree-4 and tree-5 gave the builder the gated nets in a first call and the
taps in a second, so that the delay behind each gate was known when the tap
trees were built. The builder then balanced gated against free registers
within each tap, by clocking the free registers later. tree-4 kept the
lifting of tree-3 on top, which undid that balance (108.6 ps). tree-5,
without it, reached 70.7 ps. Its per-tap figures showed the cause of what
was left:

.. code-block:: text

   TAP clock_tap_north_1 free   n=  558 mean 327.7 min 326.1 max 330.3
   TAP clock_tap_north_1 gated  n= 1722 mean 331.3 min 325.5 max 379.8
   TAP clock_tap_south_1 free   n=  633 mean 275.4 min 273.1 max 279.3
   TAP clock_tap_west    free   n=  279 mean 275.7 min 275.3 max 276.0

Within a tap the registers agreed to about 5 ps, but taps with many gated
banks ended about 50 ps later than taps with none, and the SRAM gates, left
on their leaf nets, clocked the SRAMs up to 66 ps after the mean.

tree-6 kept tree-5's two calls and added two steps after the tree. Each SRAM
gate takes its clock from the net up its branch at which the SRAM lands
nearest the mean register arrival (two levels up for seven of the eight).
Each early tap gets BUFx2 pad buffers in front of it until its registers'
mean arrival meets the latest tap's (three pads on the south and margin
taps, about 17 ps each). Skew fell to 31.5 ps at SS, with the port
registers at most 5.1 ps from the mean.

.. list-table::
   :header-rows: 1

   * - run
     - builder calls
     - after the tree
     - core_clk insertion, skew (ps)
     - gated mean, free mean (ps)
     - port registers (ps)
   * - tree-1
     - taps and gated nets together
     - none
     - 402.9, 132.4
     - 363.0, 281.4
     - -41.5
   * - tree-2
     - together
     - gates lifted by depth
     - 334.5, 64.0
     - 299.4, 291.2
     - -18.9
   * - tree-3
     - together
     - gates lifted to the free mean
     - 333.0, 60.7
     - 298.8, 292.6
     - -19.4
   * - tree-4
     - gated nets, then taps
     - gates lifted to the free mean
     - 379.1, 108.6
     - 327.2, 314.0
     - -40.3
   * - tree-5
     - gated nets, then taps
     - none
     - 341.2, 70.7
     - 323.5, 297.4
     - -32.8
   * - tree-6
     - gated nets, then taps
     - SRAM gates to the mean, taps padded
     - 345.8, 31.5
     - 332.0, 330.9
     - -5.1

A trial with the builder's own copying of clock gates allowed (tree-1c,
tree-1's single call) copied none, and skew stayed at 128.1 ps. The hold
figures of these clock-tree runs (-120 to -173 ps) are those of the stage
report, which then still carried stale scan_in delays (see the hold-cell
record); they say nothing about the trees.

Routed
------

tree-6 routed with 0 router violations: core_clk 322.7 ps insertion and
44.3 ps skew at SS, 210.3 and 29.8 ps at FF. The full RTL with 161 bank
gates (gated-1) then went through the same flow, and the hold changes of
the hold-cell record led to gated-6, the layout of release 1.1. The finish
stage's report on extracted parasitics, in ps from the clock pin:

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - core_clk insertion, skew
     - gated sinks, late arrival (mean)
     - free sinks, late arrival (mean)
     - port registers from the mean
     - rx_clk insertion, skew (worst lane)
   * - gated-1
     - SS
     - 315.3, 42.9
     - 283.8 to 314.4 (302.3)
     - 272.5 to 315.3 (297.4)
     - -8.4
     - 190.7, 15.3 (lane 0)
   * - gated-1
     - FF
     - 208.5, 29.2
     - 185.7 to 208.5 (198.5)
     - 179.4 to 203.0 (193.6)
     - -5.9
     - 127.5, 20.7 (lane 0)
   * - gated-6
     - SS
     - 327.6, 29.8
     - 301.5 to 327.6 (311.6)
     - 297.8 to 326.3 (310.0)
     - +7.4
     - 227.5 (lane 5), 18.9 (lane 2)
   * - gated-6
     - FF
     - 215.7, 21.9
     - 195.8 to 215.7 (203.6)
     - 193.8 to 209.9 (201.1)
     - -3.6
     - 148.2 (lane 5), 25.1 (lane 2)

The own clock report on gated-7 (the release layout, gated-6 with 13 flops
moved by one site), which counts the SRAM clock pins with the flops and
takes the mean midway between early and late arrivals:

.. list-table:: Own clock report on gated-7 (checks on gated-7), ps from the clock pin
   :header-rows: 1

   * - clock
     - corner
     - insertion
     - skew
     - mean
     - gated flops: late arrival (mean)
     - free flops: late arrival (mean)
     - port registers from the mean
   * - core_clk
     - SS
     - 339.4
     - 50.4
     - 283.7
     - 7436: 297.5 to 323.7 (307.7)
     - 2394: 293.8 to 322.3 (306.1)
     - 7.3
   * - core_clk
     - FF
     - 214.7
     - 29.3
     - 185.7
     - 7436: 193.1 to 212.9 (200.9)
     - 2394: 191.0 to 207.1 (198.4)
     - 3.6
   * - rx_clk_0
     - SS
     - 186.8
     - 18.1
     - 163.9
     - 270: 180.7 to 186.8 (183.9)
     - 116: 168.7 to 176.3 (172.8)
     - n/a
   * - rx_clk_0
     - FF
     - 124.6
     - 22.4
     - 106.4
     - 270: 119.6 to 124.6 (122.4)
     - 116: 102.1 to 108.0 (105.4)
     - n/a
   * - rx_clk_1
     - SS
     - 189.7
     - 5.7
     - 171.6
     - 270: 184.7 to 189.7 (187.1)
     - 116: 183.9 to 187.9 (186.3)
     - n/a
   * - rx_clk_1
     - FF
     - 120.4
     - 7.6
     - 108.5
     - 270: 116.3 to 120.4 (118.3)
     - 116: 112.8 to 117.7 (116.0)
     - n/a
   * - rx_clk_2
     - SS
     - 195.0
     - 18.9
     - 170.9
     - 270: 188.5 to 195.0 (191.2)
     - 116: 176.0 to 189.3 (182.6)
     - n/a
   * - rx_clk_2
     - FF
     - 130.9
     - 25.1
     - 112.1
     - 270: 126.4 to 130.9 (128.5)
     - 116: 105.8 to 117.6 (113.2)
     - n/a
   * - rx_clk_3
     - SS
     - 184.9
     - 17.6
     - 163.3
     - 270: 179.1 to 184.9 (182.0)
     - 116: 167.3 to 179.2 (174.0)
     - n/a
   * - rx_clk_3
     - FF
     - 121.5
     - 19.9
     - 104.8
     - 270: 117.1 to 121.5 (119.0)
     - 116: 101.7 to 109.8 (106.2)
     - n/a
   * - rx_clk_4
     - SS
     - 189.4
     - 6.7
     - 170.6
     - 270: 183.4 to 189.4 (186.2)
     - 116: 182.7 to 186.4 (184.1)
     - n/a
   * - rx_clk_4
     - FF
     - 120.2
     - 7.2
     - 107.5
     - 270: 115.4 to 120.2 (117.3)
     - 116: 113.0 to 115.9 (114.8)
     - n/a
   * - rx_clk_5
     - SS
     - 224.3
     - 18.0
     - 196.7
     - 270: 212.4 to 218.4 (215.0)
     - 116: 206.2 to 224.3 (216.5)
     - n/a
   * - rx_clk_5
     - FF
     - 146.1
     - 22.0
     - 128.5
     - 270: 140.5 to 146.1 (143.0)
     - 116: 124.1 to 145.6 (138.1)
     - n/a
   * - rx_clk_6
     - SS
     - 183.2
     - 9.5
     - 163.4
     - 270: 179.4 to 183.2 (181.3)
     - 116: 173.7 to 177.9 (175.7)
     - n/a
   * - rx_clk_6
     - FF
     - 119.1
     - 13.0
     - 104.2
     - 270: 115.2 to 119.1 (117.3)
     - 116: 106.1 to 110.6 (107.9)
     - n/a
   * - rx_clk_7
     - SS
     - 180.5
     - 9.6
     - 159.7
     - 270: 172.8 to 180.5 (176.5)
     - 116: 170.9 to 176.2 (174.0)
     - n/a
   * - rx_clk_7
     - FF
     - 115.9
     - 11.4
     - 101.4
     - 270: 109.7 to 115.9 (112.7)
     - 116: 104.5 to 110.0 (107.3)
     - n/a

On core_clk the latest and earliest sinks are SRAM clock pins (lanes 2 and
5); the flops alone spread 29.9 ps at SS.

Every figure is within 350 ps of insertion and 80 ps of skew, and the 660
port registers are within 47 ps of the mean at both corners. On each lane
clock the 270 gated sinks (six write entries of 45 flops) and the 116 free
ones are balanced by the builder itself, since each lane's tree is one call
from its mux. hclk, whose tree is likewise one call, reaches its 1,024 gated
and 30 free registers within 14.6 ps at SS. The own clock report on the
same layout, which adds the SRAM clock pins, is in the release record.

In gated-6 the taps' registers ended 0 to 63.3 ps before the latest tap
(north_2, 332.6 ps on placement parasitics), and the early taps took 14 pad
buffers in all: four on the west margin, two on the east margin and on
north_1, one on each other tap but north_2. The new core_clk tree is drawn
in ``doc/core_clk_tree.png``.

Enables
-------

Timed on gated-7 with the func SDC and the finish SPEF (``report_checks``
to the 169 gate enables), the worst enable setup at SS is the lane store's
take and its hold at FF a transcoder gate:

.. code-block:: text

   u_core_path.u_lane_path_7.u_lane_store.u_fifo_0_gate.u_icg/ENA      setup  73.34 (MET)
   u_core_path.u_lane_path_5.u_transcoder.u_first_word_gate.u_icg/ENA  hold   73.19 (MET)

Sign-off's slack check times these with every other endpoint.

What was not done
-----------------

The flow sizes each bank gate by its fan-out (ICGx2 to ICGx4), but the tree
builder, given the gate's net, sizes the gate as the root of that tree, and
all 161 came out as ICGx8DC. That costs some clock power at every edge; a
smaller root was not tried.

The builder's clustering behind a gate was left at its defaults, so the
largest banks (the two 672-flop status images) have two buffer levels
behind the gate. Splitting them into several gates would shorten the
gated branches and let the taps end earlier, which was not tried.
