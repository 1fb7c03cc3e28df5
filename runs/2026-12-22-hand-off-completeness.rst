Hand-off completeness: C1.0 held to its digests, DRC window accounting
======================================================================

This record covers the rebuild rbm-2 of both release layouts from the main
line, the digest checks of C1.0 through make, the accounting of DRC draws
from a committed table, ten further DRC draws on each release layout, and
the estimate of each window's chance per draw. No layout, netlist, flow
setting, constraint or locked limit changed.

Rebuild rbm-2
-------------

From a clean build folder on the main line (commit af143ec, whose flow is
that of the releases), ``make THREADS=8 synth``, then ``make THREADS=7
finish`` and ``make THREADS=7 finish-c`` side by side (layout runs at eight
threads whatever ``THREADS`` says): synthesis 4 minutes, both layouts 6
minutes. Every digest of both products matched
(``make digests placed-digests digests-c placed-digests-c``):

.. code-block:: text

    digest ok   finish def: 54aacef6b06f3cef25675f4dcc357c1be06f275fb05cbc3b95f007208c203a55   (2.0)
    digest ok   finish gds: 1235a6192809306fed996361929989c83f0bcb87e1a761fab708b4bda6db2f6a
    digest ok   finish netlist: 305da90b7d890f233f5d58a6689a0ceb8384e17985ef8fd59899591b77c31618
    digest ok   place def: e25d2d42f8857cb88100fe85c8f9c844b2dee8ab2e0ed77c940861c7a2ac2bde
    digest ok   place netlist: 4ac6b3aca42a72179073306feedee1ca89c2061a069dadf5551ef894cf89c8ff
    digest ok   finish def: 4c6469ea8e250e5a0f89ca03cd6cbfa2747d604ce92d13d98df09d9a8fe40e9e   (C1.0)
    digest ok   finish gds: c1962b6857d9d2feaaec4b588ca5efed00002d51acbf70bb14e2bcd4a403d96e
    digest ok   finish netlist: 4a2133113bb1270270915321815d728d484f0b61723e74fe4b9d59384b49d6c6
    digest ok   place def: b03e22c1e46cc4d72a2a3a59e39a4dfa796a44a52c542e435a6dcf7a47b205fc
    digest ok   place netlist: ac76881aa8b42191d4c6157388fa137608166c88da18a674705184cca4d917b6

C1.0's five digests are those of its release record; nothing needed a
cause. An earlier rebuild of the same commit on a machine that was later
replaced (rbm-1) had matched the same digests; its logs were lost with that
machine, so the figures here name rbm-2.

C1.0 held to its digests
------------------------

``make digests-c`` and ``make placed-digests-c`` check
``build/hilo_fhm_c/layout`` against ``flow/products/hilo_fhm_c.digests``,
and ``make -n signoff-c`` shows that check before the sign-off run. The
damaged case (``tests/cases/digest_bad/run.sh``, one placed cell moved in a
copy under the product's layout folder) failed through make for both
products, on the DEF alone:

.. code-block:: text

    DIGEST FAIL place def: 717263419ff138362c0971f3783f7ebd02966bedbf4fce682c79687b71b36864, recorded e25d2d42f8857cb88100fe85c8f9c844b2dee8ab2e0ed77c940861c7a2ac2bde
    digest_bad: make placed-digests failed as it must on build/hilo_fhm/layout/digest_bad against flow/products/hilo_fhm.digests
    DIGEST FAIL place def: f3793d1397c20ac81580392b63990d5df8e40598123b93670efd097c98f5fd7f, recorded b03e22c1e46cc4d72a2a3a59e39a4dfa796a44a52c542e435a6dcf7a47b205fc
    digest_bad: make placed-digests-c failed as it must on build/hilo_fhm_c/layout/digest_bad against flow/products/hilo_fhm_c.digests

The same case run against the Makefile of 128b51f, whose ``-c`` suffix
only set the product, passed the damaged copy: its ``placed-digests-c``
compared 2.0's folder with 2.0's digests.

.. code-block:: text

    digest_bad: make placed-digests-c passed a damaged layout of hilo_fhm_c
    make PRODUCT=hilo_fhm_c placed-digests
    scripts/digest.py check flow/products/hilo_fhm.digests place build/hilo_fhm/layout
    digest: place of build/hilo_fhm/layout matches flow/products/hilo_fhm.digests

DRC draws counted from a table
------------------------------

``scripts/drc_windows.py`` keeps each counted draw's windows in
``runs/drc_draws.tsv`` (product, draw, seed, the digests of the layout the
sign-off command exported from the database it judged, markers, minutes,
windows) and builds the maps from that table alone. The draws made before
the table (2.0: signoff-8's default draw and seeds 1 to 4; C1.0:
signoff-c1's default draw and seeds 1 and 2) were added from their folders,
and the map after them is 183 of 325 on 2.0 and 125 of 276 on C1.0, the
counts of the release records' maps (the "so far" column of ``make
drc-map`` at seed4 and ``make drc-map-c`` at seed2).

A draw counts only when its report exists and reads, its drc check and the
deck item ended in a verdict with the rules run, the marker counts and the
window note are in the report, its exported DEF and netlist have the digests
of the release's export (the ``signoff`` rows of each product's digest
file), its clips match the note and each lies on one square, and its seed
and window list are not in the table already. On this machine, seed 3 was
drawn again on C1.0's rbm-2 layout (13 minutes at ``-j 2``, drc PASS, 0
judged and 72,908 stock-class markers, the same as the table's seed-3 row),
a copy of that folder had its report removed, and a 2.0 draw (seed 5) was
stopped by a time-out after 8 minutes, with 65 clips written and no report:

.. code-block:: text

    $ scripts/drc_windows.py hilo_fhm_c map c_seed3 c_seed3_noreport
    left out: c_seed3: its windows are those of the table's draw seed3: the same draw again
    left out: c_seed3_noreport: no report.json (56 window clips): the draw did not end
    never judged: 66
    $ scripts/drc_windows.py hilo_fhm map s20_seed5
    left out: s20_seed5: no report.json (65 window clips): the draw did not end
    never judged: 81
    $ scripts/drc_windows.py hilo_fhm_c add c_seed3 3 seed3-again
    left out: c_seed3: seed 3 is in the table for hilo_fhm_c already
    exit 1

All three were left out and the never-judged counts stayed at 66 and 81.
The same draw again is refused by its seed and by its window list, and a
repeated seed judges the same windows. ``tests/cases/drc_draw_bad`` shows
the same on synthetic folders (stopped, timed out, another layout) in
``make check-cases`` and CI.

Ten further draws on each layout
--------------------------------

Seeds 3 to 12 on C1.0 and 5 to 14 on 2.0 ran with ``make drc-draw`` style
commands (``signoff run signoff/PRODUCT.toml --only drc --seed N -j 2``,
each into its own folder that no sign-off run empties, up to six side by
side), on a build of the release layouts whose exports carry the release
digests, and each was added with ``drc_windows.py PRODUCT add``. None
stopped or failed. Every draw passed its drc check with no judged marker;
the stock-class markers (rules that the kit's own blocks break too) are
between 71,698 and 93,997 a draw. Minutes are the drc check's own time.
The draw folders were lost with the machine they ran on; the table is their
record, and the rerun of C's seed 3 above reproduced its row.

.. list-table:: Draws on 2.0's release layout, from the table of draws
   :header-rows: 1

   * - draw
     - seed
     - windows judged
     - new
     - so far
     - judged markers
     - stock-class markers
     - minutes
   * - signoff-8
     - none
     - 65
     - 65
     - 65
     - 0
     - 91,435
     - 42
   * - seed1
     - 1
     - 65
     - 44
     - 109
     - 0
     - 86,664
     - 31
   * - seed2
     - 2
     - 65
     - 32
     - 141
     - 0
     - 88,256
     - 26
   * - seed3
     - 3
     - 65
     - 25
     - 166
     - 0
     - 86,170
     - 39
   * - seed4
     - 4
     - 65
     - 17
     - 183
     - 0
     - 89,381
     - 48
   * - seed5
     - 5
     - 65
     - 11
     - 194
     - 0
     - 93,997
     - 33
   * - seed6
     - 6
     - 65
     - 9
     - 203
     - 0
     - 89,134
     - 33
   * - seed7
     - 7
     - 65
     - 7
     - 210
     - 0
     - 88,811
     - 32
   * - seed8
     - 8
     - 65
     - 10
     - 220
     - 0
     - 87,376
     - 29
   * - seed9
     - 9
     - 65
     - 3
     - 223
     - 0
     - 88,972
     - 29
   * - seed10
     - 10
     - 65
     - 5
     - 228
     - 0
     - 90,227
     - 29
   * - seed11
     - 11
     - 65
     - 6
     - 234
     - 0
     - 88,848
     - 29
   * - seed12
     - 12
     - 65
     - 4
     - 238
     - 0
     - 91,045
     - 28
   * - seed13
     - 13
     - 65
     - 2
     - 240
     - 0
     - 89,603
     - 27
   * - seed14
     - 14
     - 65
     - 4
     - 244
     - 0
     - 90,370
     - 27

.. list-table:: Draws on C1.0's release layout, from the table of draws
   :header-rows: 1

   * - draw
     - seed
     - windows judged
     - new
     - so far
     - judged markers
     - stock-class markers
     - minutes
   * - signoff-c1
     - none
     - 56
     - 56
     - 56
     - 0
     - 75,933
     - 35
   * - seed1
     - 1
     - 56
     - 38
     - 94
     - 0
     - 72,025
     - 39
   * - seed2
     - 2
     - 56
     - 31
     - 125
     - 0
     - 76,567
     - 38
   * - seed3
     - 3
     - 56
     - 18
     - 143
     - 0
     - 72,908
     - 25
   * - seed4
     - 4
     - 56
     - 17
     - 160
     - 0
     - 75,087
     - 29
   * - seed5
     - 5
     - 56
     - 13
     - 173
     - 0
     - 78,441
     - 30
   * - seed6
     - 6
     - 56
     - 11
     - 184
     - 0
     - 73,998
     - 26
   * - seed7
     - 7
     - 56
     - 4
     - 188
     - 0
     - 74,735
     - 25
   * - seed8
     - 8
     - 56
     - 7
     - 195
     - 0
     - 71,698
     - 25
   * - seed9
     - 9
     - 56
     - 1
     - 196
     - 0
     - 75,218
     - 24
   * - seed10
     - 10
     - 56
     - 6
     - 202
     - 0
     - 74,706
     - 26
   * - seed11
     - 11
     - 56
     - 4
     - 206
     - 0
     - 73,422
     - 25
   * - seed12
     - 12
     - 56
     - 4
     - 210
     - 0
     - 77,358
     - 25

Maps (``make drc-map``, ``make drc-map-c``; each square the number of
draws that judged it, ``.`` never judged):

.. code-block:: text

    244 of 325 windows judged; row/column, north at the top
    r/c   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
     12   .  .  .  .  1  .  .  1  1  3  3  1  .  3  2  6  3  3  1  7  4  4  .  .  .
     11   .  .  .  .  .  .  .  .  4  5  2  2  9  5  2  4  1  6  4  2  7  3  .  1  .
     10   .  .  .  .  1  1  1  5  4  5  6  2  2  7  8  3  8  9  3  6  8  7  .  .  2
      9   .  2  .  1  2  7  7  7  6  8  6  5  7  4  7  9  5  4  3  3  4  2  1  .  .
      8   .  .  .  2  6  4  4  6  4  3  8  7  9  6  6  4  5  3  6  5  6  4  .  .  .
      7   .  .  .  2  5  4  2  3  3  5  5  4  2  5  2  9  8  .  5  7  5  5  1  .  .
      6   5  .  .  6  6  2  .  .  .  7  3  .  .  .  6  8  1  .  .  1  5  4  .  3  2
      5   5  .  .  3  5  4  .  .  1  9  8  .  .  .  4  3  .  1  1  1  5  2  .  2  .
      4   4  2  1  2  6  3  1  .  .  4  2  1  .  .  8  4  1  .  .  4  6  5  .  3  .
      3   1  4  .  4  6  2  .  .  1  3  6  .  .  .  1  3  3  .  1  3  6  2  .  2  1
      2   1  2  6  2  7  4  4  3  3  1  5  4  3  5  3  1  5  2  4  4  3  2  4  3  2
      1   3  9  7  1  3  5  3  6  4  .  7  6  1  5  5  5  7  6  1  7  7  5  6  5  2
      0   .  4  5  2  9  4  2  4  4  1  3  6  2  6  6  1  6  2  4  3  4  1  4  5  1
    never judged: 81
    c0r0 c9r1 c2r3 c6r3 c7r3 c11r3 c12r3 c13r3 c17r3 c22r3 c7r4 c8r4
    c12r4 c13r4 c17r4 c18r4 c22r4 c24r4 c1r5 c2r5 c6r5 c7r5 c11r5 c12r5
    c13r5 c16r5 c22r5 c24r5 c1r6 c2r6 c6r6 c7r6 c8r6 c11r6 c12r6 c13r6
    c17r6 c18r6 c22r6 c0r7 c1r7 c2r7 c17r7 c23r7 c24r7 c0r8 c1r8 c2r8
    c22r8 c23r8 c24r8 c0r9 c2r9 c23r9 c24r9 c0r10 c1r10 c2r10 c3r10 c22r10
    c23r10 c0r11 c1r11 c2r11 c3r11 c4r11 c5r11 c6r11 c7r11 c22r11 c24r11 c0r12
    c1r12 c2r12 c3r12 c5r12 c6r12 c12r12 c22r12 c23r12 c24r12

    210 of 276 windows judged; row/column, north at the top
    r/c   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22
     11   .  .  .  .  .  3  6  5  5  4  2  .  7  3  2  3  1  4  2  2  5  3  .
     10   .  .  .  .  6  3  4  4  3  3  5  5  1  7  5  3  5  9  3  3  5  2  .
      9   .  .  5  5  5  4  5  6  5  5  1  3  8  5  3  6  3  3  .  3  4  1  .
      8   .  .  2  1  6  3  2  5  3  3  4  8  8  3  4  3  3  4  4  2  2  .  .
      7   .  .  2  3  5  .  2  3  2  2  .  3  2  3  4  2  2  5  6  7  1  .  1
      6   4  .  .  7  2  .  .  .  5  3  .  .  .  7  6  1  1  1  5  5  1  .  2
      5   3  .  1  4  2  .  .  .  4  7  .  .  .  1  3  .  .  1  3  4  1  .  1
      4   4  1  1 10  2  .  1  .  6  3  .  1  .  5  4  2  .  .  3  8  1  .  1
      3   1  .  1  3  3  .  .  .  3  1  1  .  .  2  1  .  .  .  1  6  .  .  .
      2   2  2  4  1  5  4  4  2  1  3  5  2  3  4  2  1  2  1  5  2  2  2  .
      1   2  8  5  1  2  2  5  3  3  2  7  4  7  2  3  8  4  3  3  4  4  5  2
      0   5  3  3  1  8  .  4  4  1  4  2  .  6  6  4  6  5  1  6  3  2  6  1
    never judged: 66
    c5r0 c11r0 c22r2 c1r3 c5r3 c6r3 c7r3 c11r3 c12r3 c15r3 c16r3 c17r3
    c20r3 c21r3 c22r3 c5r4 c7r4 c10r4 c12r4 c16r4 c17r4 c21r4 c1r5 c5r5
    c6r5 c7r5 c10r5 c11r5 c12r5 c15r5 c16r5 c21r5 c1r6 c2r6 c5r6 c6r6
    c7r6 c10r6 c11r6 c12r6 c21r6 c0r7 c1r7 c5r7 c10r7 c21r7 c0r8 c1r8
    c21r8 c22r8 c0r9 c1r9 c18r9 c22r9 c0r10 c1r10 c2r10 c3r10 c22r10 c0r11
    c1r11 c2r11 c3r11 c4r11 c11r11 c22r11

Estimate against the batch
--------------------------

``drc_windows.py PRODUCT estimate FINISH_DEF`` takes a draw as weighted
sampling without replacement, each window weighted by the signal wire
segments and via cuts of the routed DEF in it plus a floor, as the eco1
window record did; the weighting is this project's model of the draw, not
a documented property of the sign-off command. Before the batch (the table
up to seed 4 on 2.0 and seed 2 on C1.0) it gave, for each further draw:

.. code-block:: text

    further draw        expected new            expected judged         further draw            expected new            expected judged
    +1      11.8        195         +1          20.5        146
    +2      9.1         204         +2          15.2        161
    +3      7.2         211         +3          11.5        172
    +4      5.9         217         +4          8.9         181
    +5      4.9         222         +5          7.0         188
    +6      4.1         226         +6          5.6         194
    +7      3.6         230         +7          4.6         198
    +8      3.1         233         +8          3.8         202
    +9      2.8         235         +9          3.2         206
    +10     2.5         238         +10         2.7         208

The ten draws found 61 new windows on 2.0 (estimate 55, 244 judged against
238 expected) and 85 on C1.0 (estimate 83, 210 against 208). Draw by
draw, each expected count beside what the draw found:

.. code-block:: text

    draw    expected new            found new   judged so far           draw        expected new            found new   judged so far
    signoff-8           65.0        65          65          signoff-c1  56.0        56          56
    seed1   44.4        44          109         seed1       39.8        38          94
    seed2   31.6        32          141         seed2       29.4        31          125
    seed3   23.0        25          166         seed3       20.5        18          143
    seed4   16.5        17          183         seed4       16.0        17          160
    seed5   11.8        11          194         seed5       12.1        13          173
    seed6   9.0         9           203         seed6       8.0         11          184
    seed7   7.2         7           210         seed7       5.8         4           188
    seed8   6.1         10          220         seed8       5.1         7           195
    seed9   4.4         3           223         seed9       4.0         1           196
    seed10  3.9         5           228         seed10      4.0         6           202
    seed11  2.9         6           234         seed11      2.6         4           206
    seed12  2.4         4           238         seed12      2.4         4           210
    seed13  2.2         2           240         
    seed14  2.1         4           244         

After the batch a further draw would add 2.0 windows on release 2.0 and 2.2 on
C1.0, falling below two from the second; the cap of ten draws per layout
ended both series.

Windows still unreached
-----------------------

Each unreached window with its wiring count, chance per draw and what it
holds (SRAM: at least half its area over one; SRAM edge: partly; channel:
between SRAMs in the SRAM row; SRAM row margin: west or east of the row;
lane band: south of the row; north band: north of it; corner: a corner of
the die). 2.0, 81 windows:

.. code-block:: text

    unreached by kind   windows     sum of chances per draw
    SRAM    33          0.595
    SRAM row margin     2           0.124
    SRAM row margin, SRAM edge      2           0.061
    lane band           1           0.265
    lane band, corner   1           0.026
    north band          36          0.740
    north band, SRAM edge           4           0.126
    north band, corner  2           0.014
    window  wires       chance per draw         holds
    c5r11   12          0.0066      north band
    c24r8   0           0.0066      north band
    c22r12  27          0.0069      north band
    c6r11   12          0.0069      north band
    c0r12   4           0.0070      north band, corner
    c0r11   28          0.0070      north band
    c7r4    28          0.0072      SRAM
    c5r12   52          0.0073      north band
    c7r5    12          0.0073      SRAM
    c2r8    45          0.0073      north band
    c22r4   32          0.0075      SRAM
    c24r12  0           0.0075      north band, corner
    c7r11   31          0.0076      north band
    c12r5   33          0.0076      SRAM
    c17r6   7           0.0076      SRAM
    c3r11   24          0.0077      north band
    c7r6    12          0.0077      SRAM
    c22r8   29          0.0077      north band
    c24r7   41          0.0078      north band
    c2r7    43          0.0078      north band, SRAM edge
    c23r12  45          0.0078      north band
    c1r11   56          0.0080      north band
    c2r11   44          0.0083      north band
    c3r12   76          0.0084      north band
    c23r8   49          0.0084      north band
    c2r12   72          0.0086      north band
    c2r6    24          0.0086      SRAM
    c2r5    52          0.0087      SRAM
    c17r4   31          0.0088      SRAM
    c1r12   56          0.0089      north band
    c18r4   90          0.0090      SRAM
    c4r11   59          0.0091      north band
    c0r8    106         0.0092      north band
    c2r9    96          0.0094      north band
    c11r5   96          0.0095      SRAM
    c12r6   140         0.0097      SRAM
    c0r10   103         0.0099      north band
    c23r9   93          0.0101      north band
    c22r5   121         0.0103      SRAM
    c24r9   119         0.0106      north band
    c22r6   99          0.0106      SRAM
    c3r10   140         0.0107      north band
    c18r6   137         0.0109      SRAM
    c6r12   143         0.0110      north band
    c12r4   99          0.0112      SRAM
    c17r3   140         0.0115      SRAM
    c13r5   163         0.0116      SRAM
    c11r6   169         0.0122      SRAM
    c6r6    180         0.0124      SRAM
    c0r9    180         0.0127      north band
    c6r5    172         0.0127      SRAM
    c23r7   177         0.0129      north band, SRAM edge
    c2r10   221         0.0132      north band
    c13r4   237         0.0133      SRAM
    c1r7    255         0.0134      north band, SRAM edge
    c13r6   284         0.0160      SRAM
    c22r3   316         0.0175      SRAM
    c11r3   405         0.0176      SRAM
    c24r11  378         0.0192      north band
    c23r10  432         0.0194      north band
    c1r8    439         0.0198      north band
    c1r10   359         0.0200      north band
    c6r3    564         0.0227      SRAM
    c0r7    594         0.0248      north band
    c12r3   578         0.0255      SRAM
    c7r3    654         0.0257      SRAM
    c2r3    600         0.0261      SRAM
    c0r0    632         0.0263      lane band, corner
    c13r3   717         0.0276      SRAM
    c1r5    711         0.0306      SRAM row margin, SRAM edge
    c1r6    789         0.0306      SRAM row margin, SRAM edge
    c12r12  1158        0.0404      north band
    c8r4    1328        0.0453      SRAM
    c24r5   1924        0.0616      SRAM row margin
    c24r4   1841        0.0629      SRAM row margin
    c16r5   2084        0.0687      SRAM
    c8r6    2610        0.0858      SRAM
    c17r7   2901        0.0921      north band, SRAM edge
    c22r11  5982        0.1731      north band
    c22r10  6192        0.1794      north band
    c9r1    10157       0.2652      lane band

C1.0, 66 windows:

.. code-block:: text

    unreached by kind   windows     sum of chances per draw
    SRAM    37          0.547
    SRAM row margin     1           0.132
    lane band           3           0.389
    north band          19          0.929
    north band, SRAM edge           4           0.185
    north band, corner  2           0.024
    window  wires       chance per draw         holds
    c0r11   8           0.0060      north band, corner
    c1r8    0           0.0060      north band
    c1r11   4           0.0062      north band
    c1r9    12          0.0063      north band
    c21r7   17          0.0065      north band, SRAM edge
    c22r8   3           0.0065      north band
    c0r8    71          0.0066      north band
    c5r4    16          0.0066      SRAM
    c16r5   63          0.0066      SRAM
    c2r11   16          0.0066      north band
    c0r10   4           0.0067      north band
    c10r6   11          0.0067      SRAM
    c1r10   0           0.0069      north band
    c21r8   4           0.0072      north band
    c10r4   39          0.0073      SRAM
    c10r5   25          0.0075      SRAM
    c16r4   62          0.0076      SRAM
    c11r3   102         0.0077      SRAM
    c5r6    64          0.0078      SRAM
    c22r9   90          0.0080      north band
    c1r7    51          0.0084      north band, SRAM edge
    c5r3    87          0.0085      SRAM
    c21r6   111         0.0086      SRAM
    c5r5    71          0.0087      SRAM
    c11r6   137         0.0090      SRAM
    c16r3   76          0.0094      SRAM
    c0r9    95          0.0097      north band
    c21r3   148         0.0097      SRAM
    c6r5    94          0.0097      SRAM
    c21r5   173         0.0100      SRAM
    c21r4   124         0.0106      SRAM
    c17r4   226         0.0107      SRAM
    c12r5   216         0.0109      SRAM
    c6r3    162         0.0111      SRAM
    c12r3   234         0.0111      SRAM
    c17r3   264         0.0122      SRAM
    c7r5    242         0.0124      SRAM
    c6r6    268         0.0125      SRAM
    c12r4   249         0.0128      SRAM
    c11r5   201         0.0132      SRAM
    c12r6   319         0.0144      SRAM
    c1r5    441         0.0169      SRAM
    c22r11  439         0.0176      north band, corner
    c7r4    437         0.0181      SRAM
    c1r6    435         0.0184      SRAM
    c7r3    470         0.0184      SRAM
    c1r3    472         0.0198      SRAM
    c7r6    577         0.0210      SRAM
    c15r3   599         0.0218      SRAM
    c15r5   674         0.0219      SRAM
    c2r10   915         0.0288      north band
    c0r7    1107        0.0344      north band
    c4r11   1385        0.0414      north band
    c3r11   1585        0.0453      north band
    c11r0   1662        0.0486      lane band
    c20r3   1796        0.0536      SRAM
    c10r7   2088        0.0551      north band, SRAM edge
    c2r6    2936        0.0735      SRAM
    c22r10  3093        0.0847      north band
    c5r7    4336        0.1152      north band, SRAM edge
    c22r2   5195        0.1288      lane band
    c22r3   5324        0.1325      SRAM row margin
    c3r10   5586        0.1411      north band
    c11r11  7307        0.1805      north band
    c5r0    8890        0.2113      lane band
    c18r9   13314       0.2965      north band

Most unreached windows lie over SRAMs, whose layout the kit does not
have (the GDS holds the SRAM empty, so the deck finds only the block's own
wiring over it), and at the west end of the north band, where little is
wired. No draw found a marker of a class beyond a stock block's, so nothing
is listed open against either release for a metal-only change.

CI
--

``.ci/run`` on a clean clone of 03d50e6 with an empty HOME (ci-23) passed
in 472 s: both products placed (38 s), both placed digest checks and both
damaged digest cases through make, both maps from the table (244 of 325 and
210 of 276), the draw case, equivalence of both placed netlists (55 s),
the sign-off command's early checks (249 s) and the sources, bench, mutant
and coverage checks (472 s). An earlier run of 4a3d61d under a bare
environment stopped in synthesis for want of FLOW_HOME; 03d50e6 gives CI
the installed place when the environment names none.

Not done here: no window list of a draw on any other layout; no draw
beyond the cap of ten per layout.
