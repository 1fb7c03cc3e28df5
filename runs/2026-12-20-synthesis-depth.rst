Synthesis at full size and the elastic-buffer depth
===================================================

The first synthesis of the whole RTL, flat, at the slow corner with RVT and
LVT cells, gave 66,026 cells (14,588 registers) at ``EB_DEPTH`` 8, and the
synthesis estimate put core_clk 48 ps short of 941 ps. The plan expected
about 50,000 cells and allowed the depth to move between 6 and 12 to come
nearest that figure.

A second run with the final elastic buffer at each end of the depth's range
showed how little the depth moves the count:

.. list-table::
   :header-rows: 1

   * - run
     - EB_DEPTH
     - cells
     - registers
     - cell area (um2)
     - estimated core_clk miss
   * - synth-d8
     - 8
     - 67,630
     - 14,708
     - 14,815
     - 39 ps
   * - synth-d6
     - 6
     - 65,518
     - 13,972
     - 14,490
     - 50 ps

Each entry costs about 132 cells a lane. The depth is set to 6, the nearest
the range comes to 50,000 cells, and the specification's planned size is
corrected to about 66,000. The cells per unit come from a build that kept
the top-level modules apart: core path 35,794, elastic buffers 12,665, lane
receivers 11,984, AHB registers 3,686, core-side registers 2,621,
pass-through 1,056, reset synchronizers and top 190.

Not checked here: the estimate's miss is before placement and without
timing repair; the placed runs decide timing.
