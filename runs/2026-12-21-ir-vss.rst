VSS drop of release 1.1 at the south-west corner of channel 0
=============================================================

Release 1.1 (gated-7, signoff-5) draws 29.58 mW in the workload against
40.97 mW in 1.0 (route-6, signoff-4), yet its worst VSS drop rose from
6.85 mV to 14.58 mV. The grid is the same in both layouts, so we read both
sign-off drop and current maps, the instance powers of both power runs and
both routed databases to find out where the current goes.

Cause
-----

The rise comes from one spot. Away from it no VSS point of 1.1 drops more
than 7.05 mV (a clock leaf of channel 2's south tap, midway between two
stacks), and the mean drop fell from 0.234 mV to 0.132 mV with the power.
The worst point is the west end of the two lowest rails of channel 0
(x = 35.59 um, rails at y = 30.24 and 30.78 um), between SRAM 0's halo and
SRAM 1's. The VSS strap that would feed these rails near the halo
(x = 35.2 um) stands over SRAM 0's halo, so their first VSS stack is at
x = 40.6 um and every row of channel 0 runs about 5 um of bare M1 west of
it. No other VSS row end of the die runs more than 3.05 um past its first
stack. That rail end was already there in 1.0, since the grid is unchanged.
The VSS via counts per layer are equal in both maps (8,559 V1, 6,348 V7 and
15,111 V8), every shape is connected, and the stacks at x = 40.6 um have the
same cuts.

What changed is the clock tree on top of that rail end. With the bank
gates, the core_clk tap south of channel 0 feeds 687 sinks through a tree of
depth 4 to 5 (36 buffers at depth 3 in 1.0), and five of its buffers
now stand within 1.1 um of the row ends of the channel's two lowest rows,
at SRAM 0's halo edge. The loads of the three leaves lie 18 to 24 um to the
south-west, in the lane tiles below SRAM 0, and the level-3 buffer drives
one leaf beside it and one 21 um to the west, in the west margin. The tree's
sinks, depth and buffer counts are those of the clock-tree stage's log. In
1.0 the same corner held
a similar clock load (46.9 uW within 1.5 um of the row ends, 58.7 uW in
1.1), but one clock buffer stood on each of five rails, and the largest
(15.2 uW) drew from rail 29.70, which continues under the halo to a stack at
x = 35.2 um. In 1.1, 52.7 uW of the 58.7 uW sits on rails 30.24 and 30.78
alone:

.. list-table:: Clock buffers of the south tap of channel 0 at the worst point, 1.1
   :header-rows: 1

   * - buffer
     - cell
     - VSS pin (um)
     - power (uW)
     - drop (mV)
   * - ``clkbuf_3_0__f_clock_tap_south_05306``
     - BUFx8
     - 35.96, 30.24
     - 7.87
     - 14.58
   * - ``clkbuf_leaf_0_clock_tap_south_05306``
     - BUFx12f
     - 36.13, 30.24
     - 12.79
     - 14.58
   * - ``clkbuf_1_0_0_clock_tap_south_05306``
     - BUFx8
     - 36.61, 30.24
     - 6.68
     - 13.23
   * - ``clkbuf_leaf_11_clock_tap_south_05306``
     - BUFx8
     - 35.96, 30.78
     - 11.26
     - 13.06
   * - ``clkbuf_leaf_9_clock_tap_south_05306``
     - BUFx8
     - 36.61, 30.78
     - 10.05
     - 12.17

Rail 30.24 then carries 44.7 uA into its stack at x = 40.6 um, 39 uA of it
from the last 0.65 um of the rail. At 70 ohm per um of M1, the 4.6 um
between the buffers and the stack drop about 12.6 mV, and the stack with
M7 to M9 about 2 mV more. In 1.0 the worst rail end (y = 32.40) carried
18.4 uA from one buffer (``clkbuf_3_1__f_clock_tap_south_06367``, 12.87 uW),
which gave 6.85 mV. The gated flops take less power everywhere, and the
load on all 79 west rail ends of channel 0 fell from 288 uW to 157 uW, but
the drop follows the worst single rail end and not the total.

The sign-off IR check::

    signoff-4  drop/VSS 0.97829 % (at most 3), 6.85 mV at clkbuf_3_1__f_clock_tap_south_06367 (36.396, 32.4)
    signoff-5  drop/VSS 2.083 % (at most 3), 14.6 mV at clkbuf_3_0__f_clock_tap_south_05306 (35.964, 30.24)
    signoff-4  drop/VDD 1.8903 % (at most 3), 13.2 mV at clkbuf_leaf_1_clock_tap_east6365 (233.28, 33.75)
    signoff-5  drop/VDD 2.1819 % (at most 3), 15.3 mV at clkbuf_leaf_14_clock_tap_south_05306 (52.92, 31.05)

VDD shows the same pattern at the other side of the channel. Its first stack
stands 4.75 um in from the east row ends of channel 0, and the 1.1 worst
point is a leaf buffer of the same tap there.

.. figure:: 2026-12-21-vss-drop.png

   VSS drop by cell pin, signoff-4 (top) and signoff-5 (bottom), from
   0 mV (dark blue) to 15 mV (red), with the eight SRAMs in grey.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 1.0, route-6 (signoff-4)
     - 1.1, gated-7 (signoff-5)
   * - workload power
     - 40.97 mW
     - 29.58 mW
   * - worst VSS drop
     - 6.85 mV (0.98%) at (36.40, 32.40)
     - 14.58 mV (2.08%) at (35.96, 30.24)
   * - VSS drop at (35.96, 30.24)
     - 4.78 mV
     - 14.58 mV
   * - VSS drop at (36.40, 32.40)
     - 6.85 mV
     - 0.20 mV
   * - worst VSS drop away from that corner
     - 6.11 mV at (35.59, 62.10)
     - 7.05 mV at (151.63, 30.24)
   * - mean VSS drop
     - 0.234 mV
     - 0.132 mV
   * - worst VDD drop
     - 13.2 mV (1.89%) at (233.28, 33.75)
     - 15.3 mV (2.18%) at (52.92, 31.05)
   * - load on the worst VSS rail end
     - 22.5 uW, rail 32.40
     - 31.3 uW, rail 30.24
   * - clock cells within 1.5 um of channel 0's west row ends
     - 46.9 uW on five rails, at most 15.5 uW on one
     - 58.7 uW, 27.9 uW on rail 30.24 and 24.8 uW on rail 30.78
   * - south tap of channel 0
     - 576 sinks, 36 buffers, depth 3
     - 687 sinks, 29 buffers, depth 4 to 5

Sign-off gives its percentage against the typical corner's 0.7 V. The
specification's limit is 18.9 mV (3% of 0.63 V), so signoff-5 uses 77% of
it on VSS and 81% on VDD.

Fix for a later base revision
-----------------------------

The 1.1 layout stays as signed off. For the next base we propose to close
the rail ends at the grid stage rather than to steer the clock tree, since
the tree will move again with the next netlist. Every row end whose first
stack of a net stands more than 2.7 um in gets one more M7 strap of that
net, 0.288 um as the others, centred 0.244 um inside the row end (0.1 um
clear of it), with the same stack down to M1 and V7 up to M8. That keeps the
specification's rule that no point of a rail lies more than 2.7 um from a
stack of its own net. On the 1.1 grid this means VSS at the west ends of
channel 0 (79 rails, 5.0 um) and at the east ends of the west margin
(3.0 um), and VDD at eight row ends beside the SRAM halos (2.85 to 5.07 um,
channel 0's east ends at 4.75 um among them) and at both sides of the core
on the full-width rows (3.3 to 3.7 um). Keeping clock buffers out of the
first 2 um of each channel row would also help, but it only moves the load
to the next rail end.

To size the effect, we added these columns in memory to signoff-5's
database and ran our own static analysis (OpenROAD's solver, the kit's
resistances, signoff-5's instance powers with 1.5 mW on each SRAM, the M9
supply pins as sources). Each new column is a copy of the nearest column of
its net, moved to the row end.

.. list-table:: Drop with extra stack columns on the 1.1 layout
   :header-rows: 1

   * - run
     - columns added
     - worst VSS
     - worst VDD
   * - ir-1
     - none
     - 14.58 mV at (35.96, 30.24)
     - 15.27 mV at (52.92, 31.05)
   * - ir-2
     - VSS at x = 35.78 um (channel 0, west)
     - 7.05 mV at (151.63, 30.24), 1.60 mV at (35.96, 30.24)
     - not run
   * - ir-3
     - as ir-2, and VSS at x = 16.39 um (west margin, east)
     - 7.05 mV, the margin's row ends 3.12 to 1.44 mV
     - not run
   * - ir-4
     - VDD at seven of the eight row ends beside the halos (not channel 1's
       west ends, 2.85 um)
     - not run
     - 7.18 mV at (240.68, 29.97), 1.86 mV at (52.92, 31.05)

ir-1 gives exactly sign-off's figures, so the analysis matches signoff-5's.
With the VSS column the corner drops 1.60 mV, and the worst VSS point
becomes the one that signoff-5 already had next, the leaf of channel 2's
south tap at 7.05 mV, close to 1.0's 6.85 mV.

Not checked
-----------

No sign-off IR run was made, since signoff-4 and signoff-5 had written every
map needed. ir-2 to ir-4 changed only the supply wires in memory. The new
columns were not put through the deck, the router or timing. Each adds an
M7 strap over the channel's edge, where signal wires on M7 may run, and V1
cuts beside cell pins, which the ECO stage's V1 check would have to clear.
The positions at which the clock tree builder first put the five buffers
were not read, since the clock-tree stage's databases are written in a
newer database revision than the OpenROAD here reads. The VDD rise was not
traced in the same detail as VSS.
