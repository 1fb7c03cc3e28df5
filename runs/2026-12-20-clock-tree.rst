First clock trees and routing
=============================

The clock-tree, routing and finish stages were first run on a copy of
place-8 (runs cts-1 to cts-3). The plan asked for insertion under 350 ps and
skew under 80 ps for core_clk and each rx_clk, every core_clk register on a
port path within 47 ps of the mean arrival, and feared 390 to 520 ps of
insertion from trial trees (DR-18).

core_clk's clock mux, swapped to SLVT, stands at the root just north of the
SRAM row at mid-width. A four-level trunk found by floorplan queries (root,
two halves, four channel columns and two margin buffers, ten taps: a north
and a channel tap per SRAM pair and one tap per pass-through margin at the
bus's height) runs on M6 and M7; the tree builder grows the leaf trees
from the ten tap nets with SLVT buffers. The SRAM clock pins are taken off
before the tree and put back two buffer levels above their leaves.

.. list-table:: Trees tried, placement parasitics, before repair
   :header-rows: 1

   * - run
     - tree
     - latest arrival at SS (ps)
     - skew (ps)
   * - cts-1
     - tree builder alone, no trunk
     - 266
     - 17
   * - cts-2
     - three-level trunk, columns feeding the builder
     - 314
     - 52
   * - cts-3
     - four-level trunk to ten taps (kept)
     - 302
     - 31

The builder alone is faster and tighter here; the trunk is kept for the
balanced margin taps, which hold the pass-through flops, the tree's
farthest sinks, near the mean. All three meet 350 ps, so SLVT clock cells
are enough and LVT logic is not needed on the clock. A double-width
non-default rule is illegal on ASAP7's M6 and M7 (their width table jumps
from 32 to 160 nm), and the router silently routed it at default width, so
the trunk rule is double spacing only.

.. list-table:: cts-3 to GDS, extracted parasitics
   :header-rows: 1

   * - clock
     - corner
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - port registers, worst offset from mean (ps)
   * - core_clk
     - SS
     - 231.7
     - 271.2
     - 34.3
     - -19.8 (0 of 660 over 47.1)
   * - core_clk
     - FF
     - 152.3
     - 178.6
     - 22.6
     - -10.8
   * - rx_clk_0 to 7
     - SS
     - 119 to 127
     - 142 to 151
     - 9 to 16
     - at most 8.1
   * - hclk
     - SS
     - 159.3
     - 185.8
     - 4.2
     - at most 2.3

Setup +51.4 ps at SS and hold +10.3 ps at FF after extraction, no global
route overflow, 0 router violations, 74,147 cells, 0.9% SLVT. Freeing the
kit's delay cells for hold repair cut the hold buffers after the tree from
about 7,700 to 3,200.

A timing-only sign-off run on this layout passed the clocks check (37 of 37)
and failed two items that led to the next changes::

    FAIL  slack  setup/func/SS: -0.096828 ns, scan_in[14] to
          u_core_path.u_lane_path_1.u_oduflex_mapper.bip_sum[7]$_DFFE_PP_/SI
    FAIL  electrical  port_buffers: 32 ports meet logic with no buffer or pad
          between: core_rst_n, haddr[0], haddr[10], haddr[11], haddr[1] and 27 more

The functional mode bounds scan_in at 700 ps, but the flow's constraints,
where scan_clk excludes the functional clocks, never timed those paths, so
they now give scan_in a core_clk input delay and the same bound. The place
stage now buffers every port (the clock ports get theirs in the tree
stage).

Not run on this layout: DRC, LVS, power, IR drop and the logic checks. The
kit has no GDS for fakeram_256x64, so the merged GDS holds that cell empty.
