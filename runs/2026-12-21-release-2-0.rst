Release 2.0 from a clean checkout
=================================

Build
-----

The repository was cloned at b5931e3 with an empty build folder, and
``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran there:
synthesis and layout at eight threads (rel20-1, 14 minutes), then the
sign-off run signoff-8 (60 minutes) and the own checks. Once the layout
stood, ``make handoff THREADS=4`` and then ``make check-cases THREADS=4``
ran beside signoff-8, and ``make formal THREADS=2`` after it. Last came the
release run (release-4) with nothing else beside it. DRC seed draws on
rel20-1 ran beside signoff-8, one at a time, and CI (``.ci/run``) ran on a
second clean clone of b5931e3 with an empty HOME beside it as well.

A first release build, of 57df49f, was stopped during its sign-off run: its
abstract showed that the pin placer had moved 540 of 1.1's pins with the
2.0 netlist (same names, order and sides, other positions). b5931e3 places
those pins from a table of 1.1's pin boxes, and the floorplan of rel20-1
holds every one of the 1,162 signal pins on 1.1's layer and box.

The digests of rel20-1, the base of any later metal-only change (the GDS
hashed with the writer's dates set to zero, as the digest script of 1.2,
``eco/eco1/digest.py`` at a827959, does):

::

    finish DEF           54aacef6b06f3cef25675f4dcc357c1be06f275fb05cbc3b95f007208c203a55
    GDS, dates zeroed    1235a6192809306fed996361929989c83f0bcb87e1a761fab708b4bda6db2f6a
    netlist (finish.v)   305da90b7d890f233f5d58a6689a0ceb8384e17985ef8fd59899591b77c31618

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (``hilo_fhm``, rel20-1)
     - 1.1 (signoff-5)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup at SS, func / shift
     - +131.7 ps / +307.4 ps
     - +29.8 ps / +228.4 ps
   * - hold at FF, func / shift
     - +8.7 ps / +5.1 ps
     - +13.1 ps / +10.0 ps
   * - workload power
     - 29.20 mW (goal at most 29.4 mW)
     - 29.58 mW
   * - IR drop VDD / VSS
     - 0.81% / 0.80% (goal at most 1.5%)
     - 2.18% / 2.08%
   * - goals
     - 9 of 9
     - 6 of 6
   * - bench
     - 5 of 5 runs, 479 per mille, 46.18 cycles, 0.484 cycles
     - the same figures
   * - coverage
     - 100% of 846 lines and 356 branches, one point excluded
     - 100% of 840 lines and 354 branches
   * - mutants
     - 28 of 30, 19 of 20 (survivors 12, 27, 113)
     - 28 of 30, 16 of 20
   * - clocks, sdc, constrained (items passed)
     - 37 of 37, 32 of 32, 19 of 19
     - all passed
   * - DRC (default draw)
     - 0 judged, 91,435 stock-class markers
     - 0 judged, 79,788 stock-class markers
   * - cells
     - 51,723 synthesized, 60,082 placed, 9,763.5 um2 of cell area
     - 51,861 synthesized, 62,934 placed, 10,028.9 um2

signoff-8 wrote its figures to ``runs/signoff.csv``. Excerpt of its log::

    PASS  slack        48 of 48 items passed, 762 s
    PASS  power        12 of 12 items passed, 2132 s
    PASS  ir           2 of 2 items passed, 2442 s
    PASS  drc          3 of 3 items passed, 2544 s
    PASS  mutants      2 of 2 items passed, 2891 s
    figures: ... power_mw=29.202 period_ns=0.941 setup_slack_ns=0.1317 hold_slack_ns=0.005057 ...
    SIGNOFF PASS hilo_fhm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals' lines::

    setup_slack_ns    0.1317 (at least 0.047)
    ir_drop_pct       0.80971 (at most 1.5)
    power_mw          29.202 (at most 29.4)

Release run
-----------

``signoff run signoff/hilo_fhm.toml --release -j 8 --out FOLDER`` ran from
the clone with nothing else on the machine (release-4, 64 minutes). Under the
release bars nothing may be open, and the record check compares the run's
figures with the ``runs/signoff.csv`` that signoff-8 wrote::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        48 of 48 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  clocks       37 of 37 items passed, 3806 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hilo_fhm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The own checks of the same build (``make checks`` after signoff-8):

.. list-table::
   :header-rows: 1

   * - check
     - rel20-1
     - 1.1 (gated-7)
   * - core_clk insertion, skew at SS
     - 292.3 ps, 31.0 ps
     - 339.5 ps, 50.4 ps
   * - core_clk insertion, skew at FF
     - 193.6 ps, 23.5 ps
     - 214.7 ps, 29.3 ps
   * - rx_clk insertion, skew at SS (worst of eight)
     - 202.7 ps, 19.3 ps
     - 224.3 ps, 18.9 ps
   * - rx_clk insertion, skew at FF (worst of eight)
     - 128.4 ps, 21.4 ps
     - 146.1 ps, 25.1 ps
   * - port registers from the mean core_clk arrival
     - 6.2 ps at SS, 6.8 ps at FF
     - 7.3 ps, 3.6 ps
   * - Gray pointer bit path, spread at SS
     - 223.2 ps, 61.2 ps (corrected from lane 6's 204.5 ps; see below)
     - 526.7 ps, 118.8 ps
   * - Gray pointer bit path, spread at FF
     - 104.0 ps, 26.6 ps (corrected from 94.8 ps)
     - 241.6 ps, 46.5 ps
   * - hold cells
     - 2,389
     - 5,238
   * - SLVT share
     - 2.61% (1,568 of 60,082)
     - 2.64%
   * - scan shift
     - 32 chains, longest 469, pass
     - pass
   * - four-state reset check
     - pass
     - pass

Correction (release build of C1.0): the Gray-bus report's worst pointer
path on this layout is lane 7's, 223.2 ps at SS and 104.0 ps at FF; this
table first gave lane 6's 204.5 ps and 94.8 ps. The report of rb20-2, whose
digests equal rel20-1's, reads the same; both are within the 700 ps limit.

``make handoff`` wrote the views and checked them: the largest difference
between the timing models and the block was 1.5 ps at SS (hold of
pt_in[104]) and 0.8 ps at FF (hold of pt_in[114]), against 3 ps. The
abstract's 1,164 pins (signal and supply) have the same names, order,
layers and boxes as 1.1's, and the die is 248.832 by 127.44 um as before.
``make check-cases`` made each of the ten own checks fail on its damaged
input (floorplan, spare flops, scan chain, reset, SLVT share, clock skew and
insertion, Gray bus, hold-cell count, a moved pin, an arc 10 ps off).
``make formal`` proved the elastic buffer at depths 6 and 12, and its 17
fault tasks each failed their check.

CI (``.ci/run``) on a clean clone of b5931e3 with an empty HOME passed in
19 minutes.

Power
-----

The same workload as every release (the testbench's workload run, typical
corner, 1.5 mW charged to each SRAM on top of its model). The clock
buffers lost 0.22 mW with the lone root buffers, and the hold buffers 0.21 mW
with 2,752 fewer cells.

.. Written by scripts/power_table.py from the sign-off power tables of 1.1 (signoff-6) and 2.0 (signoff-8).

.. list-table:: Workload power by kind of cell, mW
   :header-rows: 1

   * - kind
     - 1.1 (signoff-6)
     - 2.0 (signoff-8)
     - change
     - cells
   * - spare cells
     - 0.00
     - 0.00
     - +0.00
     - 780 / 780
   * - flops
     - 5.35
     - 5.36
     - +0.01
     - 13,972 / 13,972
   * - clock gates
     - 0.24
     - 0.28
     - +0.04
     - 169 / 169
   * - clock buffers
     - 5.06
     - 4.84
     - -0.22
     - 1,480 / 1,389
   * - hold buffers
     - 0.39
     - 0.18
     - -0.21
     - 4,989 / 2,237
   * - SRAM models
     - 2.47
     - 2.47
     - -0.00
     - 8 / 8
   * - fill and taps
     - 0.00
     - 0.00
     - +0.00
     - 483,237 / 492,641
   * - other logic
     - 4.07
     - 4.08
     - +0.01
     - 41,544 / 41,535
   * - SRAM charge
     - 12.00
     - 12.00
     - +0.00
     - 
   * - total
     - 29.58
     - 29.20
     - -0.38
     - 

.. list-table:: Flop power by unit, mW
   :header-rows: 1

   * - unit
     - 1.1 (signoff-6)
     - 2.0 (signoff-8)
     - change
     - flops
   * - pass_through
     - 1.24
     - 1.24
     - +0.00
     - 528 / 528
   * - elastic_buffer
     - 0.95
     - 0.95
     - -0.00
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
     - +0.00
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
     - 0.02
     - +0.00
     - 140 / 140
   * - lane_path
     - 0.02
     - 0.02
     - +0.00
     - 16 / 16

DRC windows
-----------

The DRC deck judges 65 of the die's 325 windows (a grid of 25 columns of
9.953 um by 13 rows of 9.803 um) in each draw. On rel20-1 signoff-8's
default draw and two ``--seed`` draws (seeds 1 and 2, ``signoff run
signoff/hilo_fhm.toml -D build=FOLDER --only drc --seed N -j 2``, each with
its own ``--out``, beside signoff-8) judged 141 windows, every one clean.
A third draw was stopped unfinished so that the release run could run alone.
Windows are placed by the bounding box of their cut shapes, as in the DRC
record of 1.2.

.. list-table:: Draws on rel20-1
   :header-rows: 1

   * - draw
     - drc
     - judged markers
     - stock-class markers
     - new windows
     - windows so far
   * - default (signoff-8)
     - PASS
     - 0
     - 91,435
     - 65
     - 65
   * - seed 1
     - PASS
     - 0
     - 86,664
     - 44
     - 109
   * - seed 2
     - PASS
     - 0
     - 88,256
     - 32
     - 141

Times each window of rel20-1 was judged, row 12 at the top::

    r/c   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
     12   .  .  .  .  .  .  .  .  .  1  .  .  .  1  .  2  1  1  .  1  .  1  .  .  .
     11   .  .  .  .  .  .  .  .  1  1  1  .  2  .  1  1  1  2  1  .  2  1  .  .  .
     10   .  .  .  .  1  .  .  1  1  1  1  .  .  1  3  .  2  2  1  .  2  1  .  .  1
      9   .  .  .  1  1  3  1  2  .  1  1  .  .  1  1  2  2  1  1  1  2  .  1  .  .
      8   .  .  .  .  .  .  1  1  .  .  2  2  2  2  .  1  1  .  .  1  1  1  .  .  .
      7   .  .  .  1  1  .  1  .  1  .  1  .  .  .  1  1  2  .  3  3  2  1  .  .  .
      6   1  .  .  1  1  .  .  .  .  2  1  .  .  .  1  3  .  .  .  .  1  .  .  .  .
      5   2  .  .  .  2  1  .  .  .  3  1  .  .  .  1  .  .  .  .  .  .  .  .  .  .
      4   .  .  .  .  1  .  1  .  .  1  .  .  .  .  1  1  .  .  .  1  2  2  .  .  .
      3   .  2  .  .  2  .  .  .  1  1  .  .  .  .  1  .  2  .  .  1  1  1  .  .  1
      2   .  .  1  .  1  1  .  1  1  .  1  .  .  .  .  .  2  .  .  2  .  .  2  1  2
      1   .  3  .  .  1  .  2  2  2  .  2  .  .  1  1  .  .  2  .  1  2  .  2  1  1
      0   .  1  2  .  1  .  .  1  .  .  1  .  .  2  1  1  1  .  1  .  2  .  1  2  1

The 184 windows that no draw judged on rel20-1 are::

    c0r0 c3r0 c5r0 c6r0 c8r0 c9r0 c11r0 c12r0 c17r0 c19r0
    c21r0 c0r1 c2r1 c3r1 c5r1 c9r1 c11r1 c12r1 c15r1 c16r1
    c18r1 c21r1 c0r2 c1r2 c3r2 c6r2 c9r2 c11r2 c12r2 c13r2
    c14r2 c15r2 c17r2 c18r2 c20r2 c21r2 c0r3 c2r3 c3r3 c5r3
    c6r3 c7r3 c10r3 c11r3 c12r3 c13r3 c15r3 c17r3 c18r3 c22r3
    c23r3 c0r4 c1r4 c2r4 c3r4 c5r4 c7r4 c8r4 c10r4 c11r4
    c12r4 c13r4 c16r4 c17r4 c18r4 c22r4 c23r4 c24r4 c1r5 c2r5
    c3r5 c6r5 c7r5 c8r5 c11r5 c12r5 c13r5 c15r5 c16r5 c17r5
    c18r5 c19r5 c20r5 c21r5 c22r5 c23r5 c24r5 c1r6 c2r6 c5r6
    c6r6 c7r6 c8r6 c11r6 c12r6 c13r6 c16r6 c17r6 c18r6 c19r6
    c21r6 c22r6 c23r6 c24r6 c0r7 c1r7 c2r7 c5r7 c7r7 c9r7
    c11r7 c12r7 c13r7 c17r7 c22r7 c23r7 c24r7 c0r8 c1r8 c2r8
    c3r8 c4r8 c5r8 c8r8 c9r8 c14r8 c17r8 c18r8 c22r8 c23r8
    c24r8 c0r9 c1r9 c2r9 c8r9 c11r9 c12r9 c21r9 c23r9 c24r9
    c0r10 c1r10 c2r10 c3r10 c5r10 c6r10 c11r10 c12r10 c15r10 c19r10
    c22r10 c23r10 c0r11 c1r11 c2r11 c3r11 c4r11 c5r11 c6r11 c7r11
    c11r11 c13r11 c19r11 c22r11 c23r11 c24r11 c0r12 c1r12 c2r12 c3r12
    c4r12 c5r12 c6r12 c7r12 c8r12 c10r12 c11r12 c12r12 c14r12 c18r12
    c20r12 c22r12 c23r12 c24r12

Every column that holds a row-end strap of the new grid (c0, c1, c3, c5, c9,
c10, c14, c15, c19, c21, c23 and c24) has at least one judged window. The
trial t2, whose grid is the same and whose pins alone differ, had the default
draw of so_t2full and seeds 1 to 4 judged: 180 windows, all clean. Over both
layouts 184 windows were judged and 141 never.
