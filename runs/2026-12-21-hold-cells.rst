Hold cells on the port paths
============================

The 1.0 layout (route-6) carries 4,387 hold cells. pt_in[24] has five, about
93 ps at FF and 200 ps at SS, and its setup at SS was +69.6 ps in signoff-4,
next to the block's worst (+61.7 ps). We traced each hold cell back to its
source, then timed route-6 as sign-off does, one corner at a time with the
extracted SPEF, once with the cells and once with them at zero delay.

.. list-table:: Hold cells of route-6 by source
   :header-rows: 1

   * - source
     - after the clock tree
     - final
   * - pt_in
     - 528
     - 903
   * - rx_data
     - 323
     - 372
   * - AHB inputs
     - 4
     - 10
   * - scan_in
     - 91
     - 72
   * - scan_en
     - 1
     - 3
   * - register to scan input
     - 125
     - 1,341
   * - register to data input (mostly elastic-buffer entries)
     - 914
     - 926
   * - register to SRAM inputs
     - 565
     - 704
   * - register to other logic and outputs
     - 55
     - 56
   * - total
     - 2,606
     - 4,387

Cause
-----

The pt_in cells answer a real check. The minimum input delay of 0 ps counts
from the register nearest the mean arrival of core_clk (func) or scan_clk
(shift). For hold the timer launches at that register's early arrival and
captures at the stage-1 flop's late arrival, and an input delay gets no
credit for the tree the two clock paths share. With the cells at zero delay
the worst bit misses by 14.3 ps in func and 31.9 ps in shift at FF. Shift
binds: the stage-1 flops sit 10 ps after scan_clk's mean, which the shorter
lane and AHB trees pull down, and early and late arrivals on scan_clk's
longer path differ by about 31 ps.

.. code-block:: text

   mode, FF      reference early   stage_1[24] late   slack with cells   cells at zero delay
   func          142.7             161.5              +67.1              -12.8
   shift         177.6             214.0              +49.5              -30.4

The constraints stay. The limits give every shift-mode port 0 to 4.0 ns
against scan_clk and the pass-through inputs 0 to 0.52 ns, the integration
notes promise the top that the minimum of 0 ps holds, and sign-off keeps a
clocked port's hold check. The stage-1 D input is timed in shift too,
because the scan flop's Liberty has a D hold arc without a condition.

Two causes of extra cells were in the flow:

- The clock-tree stage reads the layout SDC before and after the tree. The
  scan_in delays were set only with ``-add_delay``, so the first reading's
  delays, which count from the ideal clock edge, stayed beside the new ones
  and asked the first flop of each chain for the whole insertion delay.
  That stage's hold WNS of -112.2 ps on route-6 was entirely these 27 ends.
  The core_clk delay on scan_in now comes first and without ``-add_delay``,
  so the second reading replaces it.
- Hold repair kept slack in hand at ends that already met its margin. At the
  routing stage it added 1,531 cells to ends that met the 10 ps margin
  (one or two per pass-through input, 1,216 on scan inputs). Both repair
  steps now pad only ends under the margin (``-hold_missed_only``).

Follow-up runs
--------------

With the routing stage's hold repair padding only ends under 10 ps
(gated-2), the extracted layout missed hold by 11.2 ps at FF on one end:
scan_in[20] into ``status_image[592]``, the head of a chain behind the
deepest gated tree. Global-route parasitics had read that end about 30 ps
better. A margin of 20 ps (gated-3) still left -8.9 ps there, so the ECO
stage now extracts the routed layout, times hold at FF, and mends the ends
under 5 ps with hold cells and an incremental route (gated-4: -19.5 ps
before, +5.7 ps after, 2 cells, 4 nets rerouted).

Without padding beyond the margin, hold repair no longer put a cell on every
scan input, and two scan inputs reached their first flop with no buffer
between, which sign-off's port-buffer rule fails (electrical, on gated-4).
Stitching now puts a buffer beside each scan_in pin, as buffer_ports does
for the other inputs (gated-6).

A trial allowing only the two faster hold cells (HB1, HB2) gave 65,266
cells and setup +10.4 ps at finish, against +14.6 ps with all four, so all
four stay.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold cells added by the clock-tree, routing and ECO stages
     - finish setup SS (ps)
     - finish hold FF (ps)
   * - gated-1
     - 1.0 flow on the gated RTL
     - not counted
     - +30.5
     - +11.2
   * - gated-2
     - route stage pads only ends under 10 ps
     - 3,728 + 80 + 0
     - +26.4
     - -11.2
   * - gated-3
     - margin 20 ps
     - not kept + 1,075 + 0
     - +25.0
     - -8.9
   * - gated-4
     - spare cells; ECO stage mends hold on the extracted layout
     - not counted
     - +12.8
     - +5.7
   * - gated-5
     - clock-tree stage pads only ends under 15 ps
     - 3,893 + 1,396 + 4
     - +14.6
     - +5.9
   * - gated-6
     - scan input buffers
     - 3,631 + 1,358 + 0
     - +18.2
     - +5.5

gated-6 carries 5,144 hold cells in all, against 4,387 in route-6. We did
not trace the new layout's cells to their sources, so which paths the extra
757 serve is open. The pass-through
inputs still carry three HB3 cells each (about 260 ps at SS and 75 ps at
FF). Their capture flops sit behind the west tap,
which now has pad buffers to meet the gated taps (see the clock-gating
record), so hold there needs about 40 ps more than in 1.0, and those cells
set the block's worst setup path at the finish stage. Sign-off timed
gated-4 at +36.5 ps of setup at SS (func) and +9.0 ps of hold at FF
(shift), against +61.7 ps and +12.3 ps for 1.0.
