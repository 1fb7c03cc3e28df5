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

A trial with the builder's own copying of clock gates allowed (tree-1's
single call) copied none and gave tree-1's figures.

Routed
------

tree-6 routed with 0 router violations: core_clk 322.7 ps insertion and
44.3 ps skew at SS, 210.3 and 29.8 ps at FF. The full RTL with 161 bank gates
(gated-1) then went through the same flow:
