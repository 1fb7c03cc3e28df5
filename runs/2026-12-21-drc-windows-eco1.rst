DRC windows of the eco1 layout
==============================

The eco1 layout (the finish DEF and streamed GDS of the metal-only change
on 1.1) was taken through the DRC deck in eight draws, seeds 1 to 8, each
run from the repository's root as
``signoff run signoff/hilo_fhm_eco1.toml --only drc --seed N -j 2`` with
its own output folder, two draws side by side. A draw judges 65 of the
die's 325 windows, which form a grid of 25 columns of 9.953 um by 13 rows
of 9.803 um, counted from the south-west corner. Every draw passed with no
judged marker, and between them they judged 210 windows. The other 115
were never run through the deck.

Each draw writes its windows as ``drc/windowK.gds``, numbered in the
draw's own order, so the folder does not name their places. A window file
holds every shape that touches the window or its 0.6 um margin, written
whole. Long wires, the die boundary and a tap cell reach far beyond the
window, so the file's extent places nothing. Cuts are short, and the
bounding box of all cut shapes (V1 to V9) spans exactly the window and its
margin. We take the window as the grid square that holds the centre of
that box, and require that most cuts fall in that square and none beyond
its margin, which held for all 520 windows. All cut layers are used, not
V1 and V2 alone, because a window over an SRAM holds neither. Seed 1's
c6r4 holds only V4 to V8, and a window like it could not be placed on
gated-7.

The placing was checked by hand on seed 1. For windows 0, 60 and 64
(placed at c10r8, c24r3 and c6r4) the V1, V2, V4 and V8 cuts of the full
GDS within each square and its margin were counted, and every count
matched the window file (3,975 V1 cuts in c10r8, for example, and no V1
or V2 in c6r4). The markers of each window's own report lie in the placed
square or its margin, all but 438 of the 94,185 in seed 1.

.. list-table:: Draws on the eco1 layout, two at a time with -j 2
   :header-rows: 1

   * - seed
     - verdict
     - drc
     - minutes
     - judged markers
     - stock-class markers
     - new windows
     - windows so far
   * - 1
     - PARTIAL
     - PASS
     - 33
     - 0
     - 78,313
     - 65
     - 65
   * - 2
     - PARTIAL
     - PASS
     - 34
     - 0
     - 82,259
     - 44
     - 109
   * - 3
     - PARTIAL
     - PASS
     - 35
     - 0
     - 79,904
     - 31
     - 140
   * - 4
     - PARTIAL
     - PASS
     - 35
     - 0
     - 79,579
     - 26
     - 166
   * - 5
     - PARTIAL
     - PASS
     - 34
     - 0
     - 83,069
     - 16
     - 182
   * - 6
     - PARTIAL
     - PASS
     - 33
     - 0
     - 79,307
     - 11
     - 193
   * - 7
     - PARTIAL
     - PASS
     - 32
     - 0
     - 78,941
     - 6
     - 199
   * - 8
     - PARTIAL
     - PASS
     - 31
     - 0
     - 78,046
     - 11
     - 210

Every draw ends ``SIGNOFF PARTIAL`` because ``--only`` leaves the other
checks out. The drc check itself passed each time, for example on seed 8:

::

    PASS  drc          3 of 3 items passed, 1886 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 65 of the die's 325 windows; --seed draws others
            note: 78046 markers lie in 14 rules that stock blocks break too, and are not judged

The windows of each draw, row by row from the south:

::

    seed 1:
      c1r0 c4r0 c10r0 c13r0 c14r0 c16r0 c20r0 c23r0 c24r0 c1r1 c6r1 c7r1 c8r1
      c10r1 c17r1 c20r1 c23r1 c1r2 c22r2 c24r2 c1r3 c4r3 c14r3 c23r3 c24r3
      c6r4 c20r4 c21r4 c0r5 c9r5 c10r5 c4r6 c10r6 c15r6 c16r7 c18r7 c19r7
      c20r7 c6r8 c10r8 c12r8 c13r8 c19r8 c4r9 c5r9 c6r9 c7r9 c13r9 c15r9 c18r9
      c22r9 c4r10 c7r10 c13r10 c14r10 c15r10 c16r10 c17r10 c10r11 c15r11
      c17r11 c18r11 c21r11 c15r12 c21r12
    seed 2:
      c13r0 c18r0 c20r0 c1r1 c4r1 c13r1 c20r1 c22r1 c24r1 c1r2 c2r2 c7r2 c8r2
      c10r2 c16r2 c19r2 c22r2 c23r2 c8r3 c19r3 c20r3 c9r4 c20r4 c21r4 c4r5
      c9r5 c14r5 c3r6 c9r6 c15r6 c20r6 c4r7 c6r7 c8r7 c10r7 c14r7 c18r7 c19r7
      c20r7 c4r8 c7r8 c10r8 c11r8 c21r8 c5r9 c7r9 c15r9 c16r9 c19r9 c20r9
      c7r10 c9r10 c14r10 c16r10 c18r10 c20r10 c24r10 c12r11 c14r11 c17r11
      c20r11 c13r12 c16r12 c17r12 c19r12
    seed 3:
      c4r0 c6r0 c7r0 c10r0 c11r0 c14r0 c16r0 c17r0 c0r1 c4r1 c7r1 c10r1 c11r1
      c13r1 c14r1 c20r1 c12r2 c23r2 c0r3 c10r3 c3r4 c9r4 c10r4 c14r4 c23r4
      c9r5 c10r5 c9r6 c5r7 c9r7 c12r7 c16r7 c18r7 c21r7 c4r8 c5r8 c6r8 c8r8
      c11r8 c12r8 c13r8 c16r8 c17r8 c6r9 c9r9 c12r9 c17r9 c21r9 c7r10 c13r10
      c14r10 c15r10 c16r10 c19r10 c20r10 c21r10 c8r11 c10r11 c12r11 c21r11
      c14r12 c15r12 c16r12 c19r12 c20r12
    seed 4:
      c1r0 c4r0 c5r0 c11r0 c13r0 c21r0 c23r0 c1r1 c2r1 c6r1 c7r1 c10r1 c11r1
      c14r1 c15r1 c16r1 c22r1 c23r1 c0r2 c4r2 c11r2 c17r2 c20r2 c9r3 c0r4 c2r4
      c4r4 c5r4 c9r4 c15r4 c20r4 c21r4 c23r4 c9r5 c10r5 c15r5 c23r5 c3r6 c9r6
      c14r6 c15r6 c4r7 c5r7 c9r7 c13r7 c15r7 c16r7 c19r7 c20r7 c5r8 c7r8 c11r8
      c12r8 c18r8 c10r9 c12r9 c14r9 c15r9 c7r10 c13r10 c16r10 c17r10 c13r11
      c15r11 c9r12
    seed 5:
      c1r0 c4r0 c9r0 c14r0 c17r0 c22r0 c1r1 c2r1 c8r1 c13r1 c17r1 c19r1 c20r1
      c21r1 c23r1 c4r2 c6r2 c10r2 c11r2 c0r4 c23r4 c4r5 c14r5 c19r5 c0r6 c9r6
      c10r6 c14r6 c23r6 c10r7 c13r7 c14r7 c20r7 c21r7 c4r8 c7r8 c8r8 c9r8
      c14r8 c18r8 c21r8 c8r9 c10r9 c11r9 c12r9 c13r9 c15r9 c16r9 c17r9 c8r10
      c10r10 c13r10 c14r10 c16r10 c17r10 c19r10 c21r10 c9r11 c12r11 c13r11
      c15r11 c17r11 c19r11 c20r11 c15r12
    seed 6:
      c2r0 c4r0 c11r0 c14r0 c18r0 c19r0 c20r0 c23r0 c2r1 c5r1 c8r1 c11r1 c16r1
      c22r1 c24r1 c2r2 c8r2 c10r2 c11r2 c13r2 c15r2 c18r2 c19r2 c3r3 c4r3
      c15r3 c10r4 c15r4 c20r4 c0r5 c20r5 c4r6 c14r6 c15r6 c20r6 c23r6 c24r6
      c4r7 c10r7 c18r7 c21r7 c4r8 c5r8 c10r8 c13r8 c1r9 c6r9 c7r9 c10r9 c13r9
      c14r9 c15r9 c8r10 c9r10 c14r10 c15r10 c17r10 c24r10 c12r11 c15r11 c19r11
      c13r12 c15r12 c16r12 c19r12
    seed 7:
      c0r0 c11r0 c12r0 c13r0 c16r0 c18r0 c21r0 c23r0 c1r1 c2r1 c4r1 c11r1
      c17r1 c18r1 c20r1 c21r1 c22r1 c1r2 c6r2 c10r2 c12r2 c13r2 c3r3 c5r3
      c15r3 c20r3 c23r3 c3r4 c11r4 c14r4 c9r5 c10r5 c14r5 c15r5 c20r5 c3r6
      c14r6 c5r7 c6r7 c15r7 c8r8 c10r8 c11r8 c13r8 c14r8 c19r8 c4r9 c8r9 c12r9
      c14r9 c16r9 c21r9 c7r10 c9r10 c14r10 c15r10 c18r10 c20r10 c21r10 c11r11
      c13r11 c18r11 c20r11 c13r12 c19r12
    seed 8:
      c3r0 c4r0 c7r0 c9r0 c11r0 c19r0 c1r1 c2r1 c5r1 c10r1 c12r1 c16r1 c19r1
      c21r1 c22r1 c2r2 c3r2 c4r2 c13r2 c14r2 c17r2 c20r2 c3r3 c15r3 c19r3
      c20r3 c0r4 c4r4 c14r4 c0r5 c3r5 c4r5 c10r5 c20r5 c4r6 c9r6 c15r6 c19r6
      c4r7 c5r7 c8r7 c15r7 c3r8 c4r8 c9r8 c12r8 c17r8 c19r8 c20r8 c21r8 c9r9
      c11r9 c15r9 c9r10 c11r10 c12r10 c13r10 c15r11 c4r12 c13r12 c14r12 c15r12
      c17r12 c19r12 c20r12

Window map
-----------

The number of draws that judged each window, with row 12 (north) at the
top and column 0 (west) on the left. A dot marks a window never judged.

::

    r/c  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
     12  .  .  .  .  1  .  .  .  .  1  .  .  .  4  2  5  3  2  .  5  2  1  .  .  .
     11  .  .  .  .  .  .  .  .  1  1  2  1  4  3  1  5  .  3  2  2  3  2  .  .  .
     10  .  .  .  .  1  .  .  5  2  4  1  1  1  5  6  4  5  4  2  2  3  3  .  .  2
      9  .  1  .  .  2  2  3  3  2  2  3  2  4  3  3  6  3  2  1  1  1  2  1  .  .
      8  .  .  .  1  5  3  2  3  3  2  4  4  4  4  2  .  1  2  2  3  1  3  .  .  .
      7  .  .  .  .  4  4  2  .  2  2  3  .  1  2  2  3  3  .  4  3  4  3  .  .  .
      6  1  .  .  3  3  .  .  .  .  5  2  .  .  .  4  5  .  .  .  1  2  .  .  2  1
      5  3  .  .  1  3  .  .  .  .  5  5  .  .  .  3  2  .  .  .  1  3  .  .  1  .
      4  3  .  1  2  2  1  1  .  .  3  2  1  .  .  3  2  .  .  .  .  4  3  .  3  .
      3  1  1  .  3  2  1  .  .  1  1  1  .  .  .  1  3  .  .  .  2  3  .  .  2  1
      2  1  3  3  1  3  .  2  1  2  .  4  3  2  3  1  1  1  2  1  2  2  .  2  2  1
      1  1  6  5  .  3  2  2  3  3  .  4  4  1  3  2  1  3  3  1  2  5  3  5  3  2
      0  1  3  1  1  6  1  1  2  .  2  2  5  1  4  4  .  3  2  3  2  3  2  1  4  1

What was not judged
-------------------

These 115 windows were never run through the deck:

::

    c8r0 c15r0 c3r1 c9r1 c5r2 c9r2 c21r2 c2r3 c6r3 c7r3 c11r3 c12r3 c13r3
    c16r3 c17r3 c18r3 c21r3 c22r3 c1r4 c7r4 c8r4 c12r4 c13r4 c16r4 c17r4
    c18r4 c19r4 c22r4 c24r4 c1r5 c2r5 c5r5 c6r5 c7r5 c8r5 c11r5 c12r5 c13r5
    c16r5 c17r5 c18r5 c21r5 c22r5 c24r5 c1r6 c2r6 c5r6 c6r6 c7r6 c8r6 c11r6
    c12r6 c13r6 c16r6 c17r6 c18r6 c21r6 c22r6 c0r7 c1r7 c2r7 c3r7 c7r7 c11r7
    c17r7 c22r7 c23r7 c24r7 c0r8 c1r8 c2r8 c15r8 c22r8 c23r8 c24r8 c0r9 c2r9
    c3r9 c23r9 c24r9 c0r10 c1r10 c2r10 c3r10 c5r10 c6r10 c22r10 c23r10 c0r11
    c1r11 c2r11 c3r11 c4r11 c5r11 c6r11 c7r11 c16r11 c22r11 c23r11 c24r11
    c0r12 c1r12 c2r12 c3r12 c5r12 c6r12 c7r12 c8r12 c10r12 c11r12 c12r12
    c18r12 c22r12 c23r12 c24r12

The draws were still adding windows when drawing stopped after seed 8, so
that the release run could have the machine alone (seed 7 added 6
and seed 8 added 11). Coverage grows slowly, because the draw favours
windows that hold more signal wiring. We counted the routed signal wiring
of each window in the finish DEF and sampled draws with that weighting.
The estimate gave 109, 141, 163, 180, 192, 202 and 210 windows after two
to eight draws, against 109, 140, 166, 182, 193, 199 and 210 seen. By
that estimate a draw picks 45 of the 115 windows with a chance under 1%,
29 with 1 to 3%, 23 with 3 to 10% and 18 with more (c15r8 the most
likely, at 39%). The emptiest windows (c2r6, c6r6, c23r8, c24r8 and c24r12)
hold no signal wiring at all. Of the never-judged windows, 43 lie mostly
over the eight SRAMs (rows 3 to 7) and 43 in the north-west and north-east
corners. A hundred more draws would add about 87 windows, and
judging all 325 with a 90% chance would take about 850 draws.

The change rerouted 31 nets, the 30 it touched and ``_09314_`` at a pin of
a patched cell (``_11888_`` lost its load and has no wiring left). Their
wiring passes through 31 windows, and 25 of them were judged:

.. list-table:: Windows that hold rerouted wiring of the change
   :header-rows: 1

   * - window
     - draws that judged it
     - rerouted nets
   * - c8r8
     - 3
     - ``_11887_``, ``eco1_mode0_0``, ``eco1_mode0_2``, ``net5456``, ``net5457``, ``net5551``, ``spare_lane_path_2_low0``
   * - c8r9
     - 2
     - ``_11887_``, ``eco1_mode0_0``, ``eco1_mode0_2``, ``net5456``, ``net5457``, ``net5551``
   * - c13r9
     - 3
     - ``_09314_``
   * - c14r9
     - 3
     - ``_09314_``
   * - c15r9
     - 6
     - ``_09314_``
   * - c16r9
     - 3
     - ``_09070_``, ``_09314_``, ``_11349_``, ``_11377_``, ``_11381_``, ``_11382_``, ``_11383_``, ``eco1_mode1_3``, ``eco1_mode1_5``, ``net2758``, ``net2791``, ``spare_lane_path_5_low2``
   * - c17r9
     - 2
     - ``spare_lane_path_5_low2``
   * - c8r10
     - 2
     - ``_11883_``, ``_11884_``, ``_11887_``, ``eco1_mode0_0``, ``eco1_mode0_2``, ``net5456``, ``net5457``, ``net5551``
   * - c9r10
     - 4
     - ``net5456``, ``net5457``
   * - c10r10
     - 1
     - ``net5457``
   * - c13r10
     - 5
     - ``_11698_``
   * - c14r10
     - 6
     - ``_11698_``
   * - c18r10
     - 2
     - ``_11207_``
   * - c19r10
     - 2
     - ``net1116``
   * - c20r10
     - 3
     - ``eco1_id_clear_9``
   * - c21r10
     - 3
     - ``eco1_id_clear_9``
   * - c22r10
     - 0
     - ``eco1_id_clear_9``
   * - c23r10
     - 0
     - ``eco1_id_clear_9``
   * - c24r10
     - 2
     - ``eco1_id_clear_9``, ``eco1_id_set_10``
   * - c13r11
     - 3
     - ``_11207_``, ``_11698_``
   * - c14r11
     - 1
     - ``_11207_``, ``_11698_``
   * - c15r11
     - 5
     - ``_11207_``, ``_11698_``
   * - c16r11
     - 0
     - ``_11207_``, ``_11698_``
   * - c17r11
     - 3
     - ``_11207_``, ``_11698_``, ``net4526``
   * - c18r11
     - 2
     - ``_11207_``, ``_11698_``, ``net4526``
   * - c19r11
     - 2
     - ``_11207_``, ``_11698_``, ``eco1_id_clear_9``, ``eco1_id_inverted_8``, ``eco1_id_select_7``, ``eco1_id_set_10``, ``net1116``, ``net4526``, ``spare_ahb_regs_low1``
   * - c20r11
     - 3
     - ``eco1_id_clear_9``, ``eco1_id_set_10``, ``spare_ahb_regs_low1``
   * - c21r11
     - 2
     - ``eco1_id_set_10``
   * - c22r11
     - 0
     - ``eco1_id_set_10``
   * - c23r11
     - 0
     - ``eco1_id_set_10``
   * - c24r11
     - 0
     - ``eco1_id_set_10``

The six windows left hold the ID nets ``eco1_id_clear_9`` and
``eco1_id_set_10`` along the north-east (c22r10, c23r10, c22r11, c23r11,
c24r11) and ``_11207_`` and ``_11698_`` at c16r11. By the estimate a draw
picks them with chances of 16%, 2.0%, 13%, 1.4%, 2.0% and 34%, so a
hundred more draws would judge all six with about an even chance, and two
hundred with 90%. Nothing failed to run.

Windows that eco1 did not change hold the same shapes as gated-7, whose six
draws in the release 1.1 record judged 190 windows. Counting those with the
eight draws here, 218 windows have been judged on one layout or the other,
and 107 have never been run through the deck. Along the six unjudged
windows of the change, the ECO stage ran the deck's V1 spacing rules on the
whole die (0 markers) and the router reported 0 violations; neither is the
sign-off deck.
