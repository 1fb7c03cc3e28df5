Release 2.0: the margins of 1.1 at their causes
===============================================

Release 1.1 gave away margin in six places: core_clk insertion, setup, hold
cells, static drop, Gray spread and, against all of these, power. Before any
routed run of 2.0 we read each figure back to its cause on the 1.1 layout
(the release 1.2 build of the 1.1 base, whose DEF, GDS and netlist match the
1.1 release digests), with the own checks, the sign-off reports of signoff-5
and signoff-6 and our own timing of that layout with its extracted SPEF.
The fixes were then judged on trial layouts of the folded RTL:

.. list-table::
   :header-rows: 1

   * - run
     - what changed
   * - b20-1
     - the folded RTL (1.2's function) on the 1.1 flow, unchanged
   * - t1
     - AND-OR clock muxes, row-end straps, SRAM lift after the pads, lone
       root buffers removed, scan_clk evened out, setup margin 40 ps; hold
       margins still 15 and 20 ps
   * - t2
     - as t1, with hold margins of 5 ps at the tree and 10 ps at global route

Each trial ran the whole flow to the finish stage (about 15 minutes at eight
threads), so the fixes were judged on extracted parasitics and not only at
placement and global route. Detailed routing of t1 and t2 started with setup
met by more than 60 ps and no overflow.

core_clk insertion
------------------

On the 1.1 layout the latest core_clk sink is lane 2's SRAM clock pin at
339.4 ps (SS), and lane 5's SRAM is the earliest at 289.0 ps, so both ends
of the 50.4 ps skew are SRAMs. The flops alone span 293.8 to 323.7 ps.

.. list-table:: Late arrival at each level, 1.1 layout, finish.spef, SS (ps)
   :header-rows: 1

   * - level
     - latest sink (SRAM, north_1)
     - free flop (north_2)
     - gated flop (north_3, latest flop)
   * - port buffer
     - 24.5
     - 24.5
     - 24.5
   * - clock mux (OA222)
     - 64.5
     - 64.5
     - 64.5
   * - root, half, column
     - 144.1
     - 144.8
     - 148.1
   * - pad buffers
     - 162.9, 183.4
     - none
     - 171.9
   * - tap
     - 202.6
     - 166.4
     - 191.0
   * - builder's levels under the tap
     - 225.8, 251.8, 282.0
     - five, to 305.5
     - 216.1, 246.8
   * - gate
     - SRAM gate 335.3
     - none
     - ICGx8DC 268.7
   * - gate's own tree
     - none
     - none
     - 296.9, 323.3
   * - clock pin
     - 339.4
     - 306.1
     - 323.7

Four causes stand out:

- The SRAM gates were lifted to their level before the early taps got their
  pad buffers, so the pads then delayed the SRAMs behind them (37.8 ps on
  north_1). That cost 15.7 ps of insertion and 20.5 ps of skew.
- The mux put core_clk through two inputs of an OA222 (B2 and C2), 36.5 ps
  late and 29.8 ps early at SS, so the clock paid a slow cell and about 7 ps
  more early-late spread than a buffer's 5% at every port register.
- The builder roots each bank's tree in a buffer behind the gate, and 93 of
  the 109 core_clk gates drove that buffer alone. The gate and its lone root
  buffer take 16.2 ps and 20 to 28 ps, and the free registers of the tap are
  then clocked as late as the gated ones.
- The builder sized every bank gate to ICGx8DC, since it took the gate as
  its tree's root. Swapping them back to fan-out sizes on the routed layout
  made insertion no better (335.5 ps), so the size costs pin load and power,
  not insertion.

The fixes: the clock mux became one AND-OR cell with each clock on one
input; the SRAM gates are lifted after the pads, aiming 10 ps ahead of the
register mean, since routed SRAM clock nets came out up to 17 ps later than
on placement parasitics; and the lone root buffer behind a gate is removed
once the gated trees stand, so the gate drives its bank's tree.

.. list-table:: core_clk, own clock report on extracted parasitics
   :header-rows: 1

   * - run
     - insertion SS
     - skew SS
     - insertion FF
     - skew FF
     - latest sink at SS
   * - 1.1 (signoff-5 layout)
     - 339.5
     - 50.4
     - 214.7
     - 29.3
     - SRAM, lane 2
   * - b20-1
     - 326.0
     - 46.6
     - 208.3
     - 30.1
     - SRAM, lane 3
   * - t1
     - 303.4
     - 39.5
     - 196.4
     - 30.2
     - flop
   * - t2
     - 303.6
     - 38.9
     - 196.7
     - 29.8
     - flop

Every rx_clk tree became shorter with the mux (at most 191.8 ps of
insertion and 20.7 ps of skew at SS on t1, against 224.3 ps and 18.9 ps in
1.1), and the port registers stay within 11.1 ps of the mean.

Hold cells
----------

We count as hold cells the cells that hold repair inserts (named hold<N>)
and the input buffers that sizing turned into delay cells. By that count
1.1 carries 5,238: 3,631 from the clock-tree stage, 1,358 from the routing
stage and 249 sized port buffers (the record's 5,144 counted delay-cell
masters). We classed each by the path it sits on and timed every end at FF
in both modes with the cells at zero delay, loaded as sign-off loads it.

.. list-table:: Hold cells of the 1.1 layout by path, FF
   :header-rows: 1

   * - path
     - cells
     - would meet 10 ps without them
   * - register to data input
     - 2,506
     - 2,304
   * - pass-through inputs
     - 792
     - 0
   * - register to scan input
     - 741
     - 680
   * - register to SRAM input
     - 640
     - 29
   * - lane data inputs
     - 447
     - 76
   * - other
     - 112
     - 45

Three flow causes explain most of the surplus:

- The routing stage padded every end under 20 ps on global-route
  parasitics. About 1,200 of its cells sat on ends that had 10 to 20 ps
  without them, 627 of them on scan hops. Since the ECO stage now mends
  hold on the extracted layout, the margins are 5 ps at the tree and 10 ps
  at global route.
- In shift, scan_clk clocks every register through its domain's mux, and
  the lane and bus trees end 80 to 150 ps before core_clk's. The lane and
  bus flops then launch early into the core registers they feed (516 cells
  from hclk and 139 from rx_clk into core_clk D inputs, false paths in
  func). scan_clk is now evened out in front of each lane and bus mux.
- Restitching the scan chains by tap would free at most 21 cells: padded
  hops have the same arrival spread as the others, so this was not done.

The shift-mode hold check on functional D inputs stays. The scan flop's D
hold arc has no condition, and the same paths carry the capture cycle with
scan_en low.

.. list-table:: Hold cells by stage
   :header-rows: 1

   * - run
     - clock-tree stage
     - routing stage
     - all (own count)
   * - 1.1
     - 3,631
     - 1,358
     - 5,238
   * - b20-1
     - not counted
     - not counted
     - 5,224
   * - t1
     - 2,530
     - 2,081
     - 4,922
   * - t2
     - 1,373
     - 1,350
     - 2,877

Gray pointer spread
-------------------

In 1.1 hold cells make up 57 to 78% of every pointer bit's delay at SS.
All 113 on the 32 pointer paths came from the clock-tree stage and serve
shift alone (rx_clk to core_clk hold is false in func). With scan_clk the
lane-side pointer flop launched 79 to 98 ps (FF) and 119 to 138 ps (SS)
before the core synchronizer captured, almost all of it below the ten
muxes (core_clk's trunk and tap tree take about 145 ps, a lane tree 55 to
83 ps). Unequal chains (lane 1: 412 ps on bit 1, 300 ps on bit 0) and the
delay cells' slower falling edge gave the 118.8 ps. Equal chains on every
bit would still have left 106 to 123 ps on three lanes, so the fix is at
the scan_clk arrivals: buffers between scan_clk's tree and each lane and bus
mux (7 to 10 BUFx4f on t2) bring every domain to the core registers' mean.

.. list-table:: Gray pointers, own report
   :header-rows: 1

   * - run
     - worst bit SS
     - worst spread SS
     - worst bit FF
     - worst spread FF
   * - 1.1
     - 526.7
     - 118.8
     - 241.6
     - 46.5
   * - t1
     - 201.1
     - 44.5
     - not read
     - not read
   * - t2
     - 197.6
     - 62.3
     - not read
     - not read

Static drop
-----------

The 1.1 worst VSS point is the west end of channel 0's two lowest rails,
where five clock buffers of the south tap stand on rail ends 5.07 um west of
their first VSS stack, and the VDD worst point a leaf buffer at channel 0's
east end, 4.65 um from its first VDD stack. Measured on the grid stage's
database, 1.1 had 12 row-end positions whose first stack of a net stood more
than 2.7 um (half the strap pitch) in, the worst 5.12 um (VDD, east margin).
The grid stage now adds an M7 strap with its stacks at each such row end;
every rail end then has a stack within 2.42 um.

.. list-table:: Static drop, sign-off
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
   * - 1.1 (signoff-5)
     - 1.1
     - 2.18%
     - 2.08%
   * - b20-1 (so_b20_a)
     - 1.1
     - 2.00%
     - 2.13%
   * - t1 (so_t1)
     - row-end straps
     - 0.76%
     - 0.86%

Setup
-----

1.1's worst setup paths ran from the pass-through inputs through three HB3
hold cells each (about 260 ps at SS), needed because their stage-1 flops
sat on the padded west tap and the OA222 mux widened every port register's
early-late spread. On b20-1 the same inputs still led, at +17.5 ps in the
flow's own timing, behind two HB4 cells. With the AND-OR mux and scan_clk
evened out these paths need far less hold delay, and setup repair now works
to a 40 ps margin.

.. list-table:: Setup at SS and hold at FF, sign-off
   :header-rows: 1

   * - run
     - setup func SS
     - hold func FF
     - hold shift FF
   * - 1.1 (signoff-5)
     - +29.8
     - +13.1
     - +10.0
   * - t1 (so_t1)
     - +117.5
     - +10.0
     - +10.0

Power
-----

The power goal of 2.0 comes from a trial, as the targets pull against each
other: a shorter tree asks for stronger cells and more setup margin for
faster ones, while fewer hold cells and buffers give some back. The trial
was taken to a routed and extracted layout (t1) rather than stopped at
global route, since the whole flow takes about 15 minutes and the power run
reads the extracted wires. Sign-off's power run on t1 (so_t1, the same
workload and 1.5 mW per SRAM on top of its model) gives 29.33 mW against
1.1's 29.58 mW. The clock buffers lost 108 cells and 0.14 mW with the lone
root buffers, and the hold buffers 0.12 mW. The goal in the sign-off
configuration is 29.4 mW, the trial's figure rounded up to 0.1 mW.

.. Written by scripts/power_table.py from the sign-off power tables of 1.1 (signoff-6) and trial t1.

.. list-table:: Workload power by kind of cell, mW
   :header-rows: 1

   * - kind
     - 1.1 (signoff-6)
     - trial t1
     - change
     - cells
   * - spare cells
     - 0.00
     - 0.00
     - +0.00
     - 780 / 780
   * - flops
     - 5.35
     - 5.35
     - +0.00
     - 13,972 / 13,972
   * - clock gates
     - 0.24
     - 0.28
     - +0.04
     - 169 / 169
   * - clock buffers
     - 5.06
     - 4.92
     - -0.14
     - 1,480 / 1,372
   * - hold buffers
     - 0.39
     - 0.27
     - -0.12
     - 4,989 / 4,613
   * - SRAM models
     - 2.47
     - 2.47
     - +0.00
     - 8 / 8
   * - fill and taps
     - 0.00
     - 0.00
     - +0.00
     - 483,237 / 488,889
   * - other logic
     - 4.07
     - 4.04
     - -0.02
     - 41,544 / 41,489
   * - SRAM charge
     - 12.00
     - 12.00
     - +0.00
     - 
   * - total
     - 29.58
     - 29.33
     - -0.25
     - 

.. list-table:: Flop power by unit, mW
   :header-rows: 1

   * - unit
     - 1.1 (signoff-6)
     - trial t1
     - change
     - flops
   * - pass_through
     - 1.24
     - 1.23
     - -0.01
     - 528 / 528
   * - elastic_buffer
     - 0.95
     - 0.95
     - +0.00
     - 2,936 / 2,936
   * - lane_store
     - 0.64
     - 0.64
     - +0.00
     - 2,400 / 2,400
   * - delay_monitor
     - 0.59
     - 0.60
     - +0.00
     - 1,208 / 1,208
   * - oduflex_mapper
     - 0.54
     - 0.55
     - +0.00
     - 1,768 / 1,768
   * - lane_rx
     - 0.41
     - 0.41
     - +0.00
     - 824 / 824
   * - gearbox
     - 0.23
     - 0.23
     - +0.00
     - 1,096 / 1,096
   * - odu_scheduler
     - 0.23
     - 0.23
     - -0.00
     - 156 / 156
   * - transcoder
     - 0.20
     - 0.20
     - +0.00
     - 840 / 840
   * - core_path
     - 0.11
     - 0.11
     - +0.00
     - 84 / 84
   * - top
     - 0.06
     - 0.06
     - -0.00
     - 80 / 80
   * - core_registers
     - 0.04
     - 0.04
     - +0.00
     - 850 / 850
   * - ahb_regs
     - 0.04
     - 0.04
     - +0.00
     - 1,046 / 1,046
   * - group_aligner
     - 0.02
     - 0.03
     - +0.00
     - 140 / 140
   * - lane_path
     - 0.02
     - 0.02
     - +0.00
     - 16 / 16

Not run
-------

The fixes were judged on routed trials rather than at global route alone,
because the whole flow takes about 15 minutes. No trial was taken through
the clock audit of sign-off before the release build; DRC draws on t2 are
recorded with the release. A smaller bank gate than the builder's choice was
not tried, since it brings no insertion and the gate now drives its bank's
tree itself.
