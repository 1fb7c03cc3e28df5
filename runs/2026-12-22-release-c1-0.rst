Release C1.0 of derivative C, with 2.0 rebuilt, from a clean checkout
=====================================================================

Build
-----

The repository was cloned at 314332c into a folder with an empty build
folder, and ran there (``/var/cache`` scratch, eight layout threads):

1. ``make synth THREADS=8`` (one synthesis for both products);
2. side by side, ``make signoff THREADS=8 SIGNOFF_JOBS=7`` (2.0's layout
   rb20-2, its digest check, the sign-off run signoff-9 and 2.0's own
   checks) and ``make signoff-c THREADS=8 SIGNOFF_JOBS=7
   SIGNOFF_FLAGS=--record`` (C's layout relc-1, the sign-off run signoff-c1,
   which wrote C's figures to ``runs/signoff.csv``, and C's own checks);
3. once both layouts stood, beside the sign-off runs: ``make handoff-c
   THREADS=4``, ``make handoff THREADS=4``, ``make check-cases THREADS=4``
   and ``make formal THREADS=2``; CI (``.ci/run``) on a second clean clone of
   314332c with an empty HOME;
4. last, with nothing else on the machine, ``signoff run
   signoff/hilo_fhm_c.toml --release -j 8`` with its own ``--out``
   (release-c1).

Two earlier release builds were stopped: one of b3bdd05, once c-1's
sign-off showed the missing row-end stacks, and one of 2ec1dd1, once its
sign-off of C failed the port-buffer item (both in the derivative's record).

Release 2.0 held to its digests
-------------------------------

``make digests`` in this build::

    digest ok   finish def: 54aacef6b06f3cef25675f4dcc357c1be06f275fb05cbc3b95f007208c203a55
    digest ok   finish gds: 1235a6192809306fed996361929989c83f0bcb87e1a761fab708b4bda6db2f6a
    digest ok   finish netlist: 305da90b7d890f233f5d58a6689a0ceb8384e17985ef8fd59899591b77c31618
    digest: finish of build/hilo_fhm/layout matches flow/products/hilo_fhm.digests

The placed DEF and netlist of rb20-2 equal the digests recorded in
``flow/products/hilo_fhm.digests``, which CI compares on every landing
(``make placed-digests``, run by CI on the second clone as well).

Digests of C1.0
---------------

The base of any later metal-only change of C (the GDS hashed with the
writer's dates set to zero, by ``scripts/digest.py``)::

    finish DEF           4c6469ea8e250e5a0f89ca03cd6cbfa2747d604ce92d13d98df09d9a8fe40e9e
    GDS, dates zeroed    c1962b6857d9d2feaaec4b588ca5efed00002d51acbf70bb14e2bcd4a403d96e
    netlist (finish.v)   4a2133113bb1270270915321815d728d484f0b61723e74fe4b9d59384b49d6c6
    placed DEF           b03e22c1e46cc4d72a2a3a59e39a4dfa796a44a52c542e435a6dcf7a47b205fc
    placed netlist       ac76881aa8b42191d4c6157388fa137608166c88da18a674705184cca4d917b6

relc-1 is byte for byte the layout c-4 that the same commit built in the
working build, on which the C seed draws below ran.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-c1 (``hilo_fhm_c``, relc-1)
     - signoff-9 (``hilo_fhm``, rb20-2)
   * - verdict
     - SIGNOFF PASS, 27 passed (lock not applicable: no locked set beside
       the clone)
     - SIGNOFF PASS, 28 passed (lock not applicable, as beside); record 18 of 18 against signoff-8's figures
   * - die, ratio
     - 25,280 um2 (225.072 x 112.320 um), 2.004
     - 31,711 um2, 1.953
   * - setup at SS, func / shift
     - +97.1 ps / +363.2 ps
     - +131.7 ps / +307.4 ps
   * - hold at FF, func / shift
     - +4.5 ps / +4.5 ps
     - +8.7 ps / +5.1 ps
   * - workload power
     - 28.86 mW (goal at most 29.4 mW)
     - 29.20 mW (goal at most 29.4 mW)
   * - IR drop VDD / VSS
     - 0.81% / 0.94% (goal at most 1.5%)
     - 0.81% / 0.80% (goal at most 1.5%)
   * - goals
     - 12 of 12
     - 9 of 9
   * - bench, coverage, mutants
     - 18 of 18; 100% of lines and branches; 28 of 30, 19 of 20 (survivors
       12, 27, 113)
     - the same
   * - slack, clocks, sdc, constrained (items passed)
     - 48 of 48, 37 of 37, 32 of 32, 19 of 19
     - 48 of 48, 37 of 37, 32 of 32, 19 of 19
   * - DRC (default draw)
     - 0 judged, 75,933 stock-class markers, 56 of 276 windows
     - 0 judged, 65 of 325 windows
   * - cells
     - 51,723 synthesized, 60,307 placed, 9,736.4 um2; utilization 64.8%
     - 51,723, 60,082, 9,763.5 um2

The goals' lines of signoff-c1::

    die_area_um2 25280 (at most 25369)
    die_ratio/min 2.0038 (at least 1.9)
    die_ratio/max 2.0038 (at most 2.1)
    setup_slack_ns 0.097081 (at least 0.047)
    ir_drop_pct 0.94029 (at most 1.5)
    power_mw 28.864 (at most 29.4)
    die_area_um2 25280 (at most 31712)     (the locked limits' outline)
    power_mw 28.864 (at most 36.9)         (the locked limits' power)

Release run
-----------

``signoff run signoff/hilo_fhm_c.toml --release -j 8 --out FOLDER`` ran from
the clone with nothing else on the machine (release-c1, 62 minutes), with
the locked set beside the clone, so the lock check compared it. Under the
release bars nothing may be open, and the record check compares the run's
figures with the ``runs/signoff.csv`` that signoff-c1 wrote::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       37 of 37 items passed, 3692 s
    PASS  sdc          32 of 32 items passed, 3694 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hilo_fhm_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

The own checks of the same build (``make checks-c`` after signoff-c1, ``make
checks`` after signoff-9):

.. list-table::
   :header-rows: 1

   * - check
     - relc-1 (C1.0)
     - rb20-2 (2.0)
   * - core_clk insertion, skew at SS
     - 288.4 ps, 34.3 ps
     - 292.3 ps, 31.0 ps
   * - core_clk insertion, skew at FF
     - 189.9 ps, 26.7 ps
     - 193.6 ps, 23.5 ps
   * - rx_clk insertion, skew (worst of eight), SS / FF
     - 183.2 ps, 14.8 ps / 113.9 ps, 17.8 ps
     - 202.7 ps, 19.3 ps / 128.4 ps, 21.4 ps
   * - port registers from the mean core_clk arrival, SS / FF
     - 8.8 ps / 3.6 ps
     - 6.2 ps / 6.8 ps
   * - Gray pointer bit path, spread at SS / FF
     - 209.5 ps, 73.8 ps / 97.1 ps, 32.7 ps
     - 223.2 ps, 61.2 ps / 104.0 ps, 26.6 ps
   * - hold cells
     - 2,795
     - 2,389
   * - SLVT share
     - 2.56% (1,542 of 60,307)
     - 2.61% (1,568 of 60,082)
   * - scan shift, reset check
     - 32 chains, longest 469, pass; pass
     - 32 chains, longest 469, pass; pass
   * - floorplan and scan rules (placed design)
     - pass: utilization 62.4% within 58 to 70%, 1,162 signal pins on whole
       tracks, 4,800 rail ends with a stack within 2.7 um
     - pass (CI on the second clone)

``make handoff-c`` wrote C's views and checked them: the largest difference
between C's timing models and the block was 1.7 ps at SS and 0.9 ps at FF,
both in the late clock-to-output of hrdata[11], against 3 ps; the abstract
matched C's routed DEF pin for pin. ``make handoff`` gave 2.0's views with
1.5 ps and 0.8 ps, as in 2.0's release. ``make check-cases`` made each own
check fail on its damaged input, twelve cases in all: the floorplan rules
check on damaged placements of both products (an SRAM turned, another moved
3 um into its channel, a pass-through pin moved, a bus pin between tracks,
the VDD stacks near the west side taken out, a chain cut), the digest check
on a placed DEF with one cell moved, and the spare-flop, scan-chain, reset,
SLVT, clock, Gray-bus, hold-cell and two views cases. ``make formal`` proved
the elastic buffer at depths 6 and 12, and its fault tasks each failed their
check.

CI (``.ci/run``) on a clean clone of 314332c with an empty HOME passed in
886 s (14.8 minutes), beside the two sign-off runs of this build (the
machine had 15 cores and was fully loaded): synthesis and both placements
91 s, both equivalence checks 124 s, both early checks 595 s, the sources
check 886 s.

Power
-----

The same workload as 2.0's (the testbench's workload run, typical corner,
1.5 mW charged to each SRAM on top of its model), signoff-8 against
signoff-c1:

.. Written by scripts/power_table.py from the sign-off power tables of 2.0 and C1.0.

.. list-table:: Workload power by kind of cell, mW
   :header-rows: 1

   * - kind
     - 2.0
     - C1.0
     - change
     - cells
   * - spare cells
     - 0.00
     - 0.00
     - +0.00
     - 780 / 780
   * - flops
     - 5.36
     - 5.31
     - -0.05
     - 13,972 / 13,972
   * - clock gates
     - 0.28
     - 0.28
     - -0.00
     - 169 / 169
   * - clock buffers
     - 4.84
     - 4.68
     - -0.16
     - 1,389 / 1,363
   * - hold buffers
     - 0.18
     - 0.17
     - -0.01
     - 2,237 / 2,682
   * - SRAM models
     - 2.47
     - 2.47
     - +0.00
     - 8 / 8
   * - fill and taps
     - 0.00
     - 0.00
     - +0.00
     - 492,641 / 277,703
   * - other logic
     - 4.08
     - 3.96
     - -0.12
     - 41,535 / 41,341
   * - SRAM charge
     - 12.00
     - 12.00
     - -0.00
     - 
   * - total
     - 29.20
     - 28.86
     - -0.34
     - 

.. list-table:: Flop power by unit, mW
   :header-rows: 1

   * - unit
     - 2.0
     - C1.0
     - change
     - flops
   * - pass_through
     - 1.24
     - 1.19
     - -0.05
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
     - 0.60
     - 0.59
     - -0.00
     - 1,208 / 1,208
   * - oduflex_mapper
     - 0.55
     - 0.55
     - +0.00
     - 1,768 / 1,768
   * - lane_rx
     - 0.41
     - 0.41
     - -0.00
     - 824 / 824
   * - gearbox
     - 0.23
     - 0.23
     - -0.00
     - 1,096 / 1,096
   * - odu_scheduler
     - 0.23
     - 0.24
     - +0.00
     - 156 / 156
   * - transcoder
     - 0.20
     - 0.20
     - -0.00
     - 840 / 840
   * - core_path
     - 0.11
     - 0.11
     - -0.00
     - 84 / 84
   * - top
     - 0.06
     - 0.06
     - +0.00
     - 80 / 80
   * - core_registers
     - 0.04
     - 0.04
     - +0.00
     - 850 / 850
   * - ahb_regs
     - 0.04
     - 0.04
     - -0.00
     - 1,046 / 1,046
   * - group_aligner
     - 0.02
     - 0.02
     - -0.00
     - 140 / 140
   * - lane_path
     - 0.02
     - 0.02
     - +0.00
     - 16 / 16



DRC windows
-----------

Each draw of the deck judges 56 of C's 276 windows of 10 um (65 of 2.0's
325). Maps from ``scripts/drc_windows.py`` (rows north at the top, each
square the number of draws that judged it); every judged window was clean.

C1.0 (relc-1): signoff-c1's default draw and seeds 1 and 2 on c-4, the same
layout::

    hilo_fhm_c	56 windows	56 new	56 so far
    seed1	56 windows	38 new	94 so far
    seed2	56 windows	31 new	125 so far
    125 of 276 windows judged; row/column, north at the top
    r/c   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22
     11   .  .  .  .  .  1  2  1  2  1  1  .  2  .  1  1  1  2  .  .  1  1  .
     10   .  .  .  .  1  .  2  1  1  .  1  1  .  1  2  .  2  2  1  .  1  .  .
      9   .  .  1  2  1  2  1  2  .  .  .  .  1  2  1  .  2  1  .  1  2  .  .
      8   .  .  1  .  1  .  1  1  .  .  2  2  2  2  .  1  1  1  .  1  1  .  .
      7   .  .  .  1  1  .  1  1  1  .  .  .  .  .  2  .  .  2  3  3  1  .  .
      6   1  .  .  1  1  .  .  .  1  1  .  .  .  2  1  .  .  .  .  1  .  .  .
      5   2  .  .  .  1  .  .  .  .  3  .  .  .  1  1  .  .  .  .  1  .  .  .
      4   .  .  .  2  1  .  1  .  1  1  .  .  .  1  .  1  .  .  1  1  .  .  1
      3   .  .  1  .  1  .  .  .  1  .  .  .  .  1  1  .  .  .  .  1  .  .  .
      2   .  .  1  .  1  1  .  1  .  .  1  .  .  .  .  .  1  .  1  1  .  .  .
      1   .  3  .  .  1  .  2  2  2  2  2  .  2  1  1  2  .  1  .  1  2  .  .
      0   2  1  .  .  1  .  .  1  .  .  1  .  2  2  .  1  1  .  1  .  1  2  .
    never judged: 151
    c2r0 c3r0 c5r0 c6r0 c8r0 c9r0 c11r0 c14r0 c17r0 c19r0 c22r0 c0r1
    c2r1 c3r1 c5r1 c11r1 c16r1 c18r1 c21r1 c22r1 c0r2 c1r2 c3r2 c6r2
    c8r2 c9r2 c11r2 c12r2 c13r2 c14r2 c15r2 c17r2 c20r2 c21r2 c22r2 c0r3
    c1r3 c3r3 c5r3 c6r3 c7r3 c9r3 c10r3 c11r3 c12r3 c15r3 c16r3 c17r3
    c18r3 c20r3 c21r3 c22r3 c0r4 c1r4 c2r4 c5r4 c7r4 c10r4 c11r4 c12r4
    c14r4 c16r4 c17r4 c20r4 c21r4 c1r5 c2r5 c3r5 c5r5 c6r5 c7r5 c8r5
    c10r5 c11r5 c12r5 c15r5 c16r5 c17r5 c18r5 c20r5 c21r5 c22r5 c1r6 c2r6
    c5r6 c6r6 c7r6 c10r6 c11r6 c12r6 c15r6 c16r6 c17r6 c18r6 c20r6 c21r6
    c22r6 c0r7 c1r7 c2r7 c5r7 c9r7 c10r7 c11r7 c12r7 c13r7 c15r7 c16r7
    c21r7 c22r7 c0r8 c1r8 c3r8 c5r8 c8r8 c9r8 c14r8 c18r8 c21r8 c22r8
    c0r9 c1r9 c8r9 c9r9 c10r9 c11r9 c15r9 c18r9 c21r9 c22r9 c0r10 c1r10
    c2r10 c3r10 c5r10 c9r10 c12r10 c15r10 c19r10 c21r10 c22r10 c0r11 c1r11 c2r11
    c3r11 c4r11 c11r11 c13r11 c18r11 c19r11 c22r11

Release 2.0 (rel20-1, and rb20-1/rb20-2 with equal digests): signoff-8's
default draw, seeds 1 and 2 on rel20-1, seeds 3 and 4 on rb20-1::

    hilo_fhm	65 windows	65 new	65 so far
    seed1	65 windows	44 new	109 so far
    seed2	65 windows	32 new	141 so far
    seed3	65 windows	25 new	166 so far
    seed4	65 windows	17 new	183 so far
    183 of 325 windows judged; row/column, north at the top
    r/c   0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
     12   .  .  .  .  .  .  .  .  .  2  .  .  .  1  1  3  2  1  .  2  1  2  .  .  .
     11   .  .  .  .  .  .  .  .  1  1  1  .  3  1  1  2  1  2  1  .  2  2  .  .  .
     10   .  .  .  .  1  .  .  3  1  1  1  .  .  3  4  1  4  3  1  1  3  2  .  .  1
      9   .  .  .  1  1  3  2  2  1  2  2  .  2  1  2  3  2  2  1  1  2  1  1  .  .
      8   .  .  .  .  1  2  3  2  1  .  2  4  4  3  .  1  2  1  1  1  1  1  .  .  .
      7   .  .  .  1  2  2  1  .  1  2  1  1  1  1  1  2  4  .  4  4  3  2  .  .  .
      6   1  .  .  2  1  .  .  .  .  4  1  .  .  .  2  4  .  .  .  .  1  .  .  .  .
      5   2  .  .  .  2  1  .  .  .  5  3  .  .  .  1  1  .  .  .  .  .  .  .  1  .
      4   1  .  1  1  2  1  1  .  .  3  1  .  .  .  2  2  .  .  .  1  3  3  .  2  .
      3   1  2  .  .  2  .  .  .  1  2  .  .  .  .  1  .  3  .  .  1  1  1  .  .  1
      2   1  .  1  .  2  1  .  1  1  .  1  1  1  .  .  .  2  1  .  2  1  .  2  1  2
      1   1  4  1  .  1  1  3  4  2  .  4  2  .  2  3  1  1  2  .  1  3  .  3  1  1
      0   .  2  2  .  3  1  1  2  .  .  2  2  .  3  2  1  2  1  1  .  2  .  2  3  1
    never judged: 142
    c0r0 c3r0 c8r0 c9r0 c12r0 c19r0 c21r0 c3r1 c9r1 c12r1 c18r1 c21r1
    c1r2 c3r2 c6r2 c9r2 c13r2 c14r2 c15r2 c18r2 c21r2 c2r3 c3r3 c5r3
    c6r3 c7r3 c10r3 c11r3 c12r3 c13r3 c15r3 c17r3 c18r3 c22r3 c23r3 c1r4
    c7r4 c8r4 c11r4 c12r4 c13r4 c16r4 c17r4 c18r4 c22r4 c24r4 c1r5 c2r5
    c3r5 c6r5 c7r5 c8r5 c11r5 c12r5 c13r5 c16r5 c17r5 c18r5 c19r5 c20r5
    c21r5 c22r5 c24r5 c1r6 c2r6 c5r6 c6r6 c7r6 c8r6 c11r6 c12r6 c13r6
    c16r6 c17r6 c18r6 c19r6 c21r6 c22r6 c23r6 c24r6 c0r7 c1r7 c2r7 c7r7
    c17r7 c22r7 c23r7 c24r7 c0r8 c1r8 c2r8 c3r8 c9r8 c14r8 c22r8 c23r8
    c24r8 c0r9 c1r9 c2r9 c11r9 c23r9 c24r9 c0r10 c1r10 c2r10 c3r10 c5r10
    c6r10 c11r10 c12r10 c22r10 c23r10 c0r11 c1r11 c2r11 c3r11 c4r11 c5r11 c6r11
    c7r11 c11r11 c19r11 c22r11 c23r11 c24r11 c0r12 c1r12 c2r12 c3r12 c4r12 c5r12
    c6r12 c7r12 c8r12 c10r12 c11r12 c12r12 c18r12 c22r12 c23r12 c24r12

A third seed draw on C was stopped for the release run.
