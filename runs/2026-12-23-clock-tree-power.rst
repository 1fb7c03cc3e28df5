Release 2.1's power: one free bank per tap
==========================================

Release 2.1's first layout (rel21-1, from 938b0e1) drew 29.53 mW on the
workload in signoff-10, against the project's goal of 29.4 mW, and was not
signed off. 2.0 had drawn 29.20 mW on the same workload. The difference
lies in the core_clk trees below the taps. The flow now hangs a tap's free
registers on its tree through a buffer of their own, and both products were
laid out again from that one flow change (7b0181c). This record gives the cause, the three
trials and the sign-off runs of the result.

Cause
-----

By instance against 2.0's layout, rebuilt from af143ec to its release
digests (rbm-3, power run p20), 2.1's tree buffers between the taps and the
leaves drew 0.20 mW more and its leaf buffers 0.05 mW more. Under the four
south taps the builder had made 82 intermediate buffers against 48.

Each tap's tree was dumped from rel21-1's clock-tree database. The builder
balances every sink of a tap against the time behind it, and a bank gate
carries its gate delay and its bank's own tree. So each cluster of free
registers (9 to 21 flops under the south taps) was hung at the end of a
string of buffers that each drove one buffer, as deep as a gate and its
tree. Under south_0 the builder's root drove 13 such strings. A free
cluster sat four buffers below that root and a gate two, and nine of the
leaves drove a single gate each. Over the ten taps, 77 buffers drove one
buffer and 58 leaves one gate (44 and 46 in 2.0). 2.1's placement gave
the south taps more direct loads, free registers and gates (492 against
456), so more clusters paid for a string. Each
tap also drove the builder's BUFx16f root buffer alone.

Mend
----

Each tap that has gates now drives its free registers through one buffer
of their own at their middle (a free bank, ``clock_free_TAP``). The tap's
tree then has the bank gates and one free bank as its sinks, and the delay
that balances free registers against gated ones is paid once per tap.
Eight taps get a free bank. The two pass-through margins have no gates and
keep their trees. The builder's lone root buffer is removed behind free
banks and taps as it was behind gates, so each tap drives its tree
directly.

The free banks are built in a run of the builder of their own. Built in
one run with the gated banks (trial t2), the free banks of 2.1 were split
into 111 leaves, near the size of the gated banks' clusters, and C drew
more power than before. In their own run they came out as 90 leaves of up
to 37 flops (t3).

Trials
------

Each trial ran the clock-tree stage and the rest of the flow on rel21-1's
and relc11-1's placements (identical to the new layouts' placements, since
the change starts at the clock-tree stage), at seven threads, each in a
folder of its own. ``signoff run --only power,slack,electrical -D
build=FOLDER`` judged the routed trials.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - t1
     - taps built with gates as plain sinks, then each bank gate lifted up
       its branch to its tap's free registers' mean
     - core_clk skew 139.7 ps and latest arrival 374.9 ps at SS on placement
       parasitics; the lifted gates loaded the top nets of each tree, which
       came out later. Stopped at the clock-tree stage.
   * - t2
     - free banks, built in one run with the gated banks
     - 1,168 tree buffers (1,293 in rel21-1); routed core_clk 276.7 / 28.6 ps;
       power 29.438 mW for 2.1 and 29.801 mW for C (29.32 in signoff-c2);
       setup +84.2 / +108.2 ps, hold +5.3 / +3.9 ps
   * - t3
     - free banks in a run of their own (7b0181c)
     - routed core_clk 273.8 / 24.2 ps (2.1) and 270.9 / 27.7 ps (C); power
       29.051 / 29.015 mW; setup +96.9 / +104.7 ps, hold +4.4 / +3.7 ps;
       electrical 13 of 13 on both

Between the trials the trees' power was compared at SS with the tools'
default activity on placement parasitics (tap, free-bank and builder
buffers and the gates). That estimate fell from 4.153 mW (rel21-1) to
4.106 mW in t2 and 3.941 mW in t3, in the same order as sign-off's figures.

Layouts and sign-off
--------------------

``make THREADS=7 finish`` and ``make THREADS=7 finish-c`` in the main
checkout at 7b0181c built rel21-2 and relc11-2 side by side (layout pinned
at eight threads). Placement is byte for byte that of rel21-1 and relc11-1,
so the placed digests stand, and rel21-2's finish DEF has the same digest as t3's.

Both sign-off runs passed side by side (``make signoff THREADS=7
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` and the same for ``-c``), and the
own checks that make runs behind them passed::

    signoff-11: PASS  goals        9 of 9 items passed
                SIGNOFF PASS hilo_fhm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-c3: SIGNOFF PASS hilo_fhm_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1: rel21-1 (signoff-10)
     - 2.1: rel21-2 (signoff-11)
     - C1.1: relc11-1 (signoff-c2)
     - C1.1: relc11-2 (signoff-c3)
   * - workload power (goal 29.4 mW)
     - 29.53 mW
     - 29.05 mW
     - 29.32 mW
     - 29.01 mW
   * - setup at SS, func / shift
     - +125.4 / +199.9 ps
     - +96.9 / +244.3 ps
     - +133.1 / +217.5 ps
     - +104.7 / +315.5 ps
   * - hold at FF, func / shift
     - +7.7 / +7.1 ps
     - +6.4 / +4.4 ps
     - +3.5 / +3.5 ps
     - +3.7 / +3.7 ps
   * - static drop, VDD / VSS
     - 1.28% / 0.89%
     - 0.95% / 0.98%
     - 1.01% / 0.94%
     - 0.88% / 0.83%
   * - core_clk insertion, skew at SS (checks)
     - 308.2, 34.6 ps
     - 276.4, 26.7 ps
     - 293.5, 35.1 ps
     - 270.7, 29.2 ps
   * - Gray pointer spread at SS, worst lane (checks)
     - 64.4 ps
     - 67.3 ps (lane 2)
     - 89.9 ps
     - 77.0 ps (lane 2)
   * - hold cells (checks, limit 3,600)
     - 2,392
     - 2,399
     - 3,016
     - 2,590
   * - SLVT share (checks)
     - 2.67%
     - 2.38%
     - 2.61%
     - 2.42%
   * - tree buffers in all clock trees, under the taps
     - 1,293, 396
     - 1,125, 226
     - 1,303, 370
     - 1,174, 246
   * - placed and routed cells
     - 60,232
     - 59,825
     - 60,790
     - 60,243

Under the four south taps of 2.1 there are now 5 intermediate buffers
(82 in rel21-1, 48 in 2.0) and 69 leaves, free banks included. The setup
margin fell by 28.5 ps on 2.1. The worst path is now inside lane 3's store
(``u_gearbox.word_valid`` to ``u_lane_store.read_address[7]``). In rel21-1
its capture flop was clocked about 50 ps before its launch flop, so setup
repair at the clock-tree stage had swapped its cells to LVT (705 ps of
logic at SS). Both flops now hang on one free bank, the path met the
repair margin without the swap, and its RVT cells take 809 ps. It keeps
49.9 ps over the goal of 47 ps.

Power by kind of cell, from the sign-off command's instance table
(``power/instances.tsv``, TT, the workload), in mW:

.. list-table::
   :header-rows: 1

   * - cells
     - rel21-1
     - rel21-2
     - relc11-1
     - relc11-2
   * - taps, free-bank buffers, builder's root buffers
     - 0.387
     - 0.495
     - 0.375
     - 0.447
   * - builder's intermediate buffers
     - 1.080
     - 0.280
     - 0.921
     - 0.549
   * - builder's leaf buffers
     - 3.404
     - 3.709
     - 3.342
     - 3.600
   * - flops
     - 5.371
     - 5.344
     - 5.379
     - 5.286
   * - all cells
     - 17.530
     - 17.051
     - 17.315
     - 17.015

The leaves draw more because the free banks' leaves are BUFx12f, where the
strings had ended in leaves of every size, but the intermediate level
nearly goes away.

``make handoff`` and ``make handoff-c`` (two threads each) wrote the views
of both layouts and checked them against the block: within 1.6 ps at SS and
1.0 ps at FF on rel21-2, 1.5 ps and 0.9 ps on relc11-2. Both abstracts are
byte for byte those of 2.0 and C1.0 (rebuilt rel20-1 and relc-1). ``make
check-cases`` failed every damaged input as it must, and ``make formal``
passed (k-induction at depths 6 and 12, 17 fault tasks fail), in the same
checkout.

Release runs
------------

``signoff run signoff/hilo_fhm.toml --release -j 7 --out
build/signoff/release-5`` and the same for ``hilo_fhm_c.toml`` (``--out
build/signoff/release-c3``) ran side by side in the same checkout, with
nothing else beside them but the views and ``make check-cases`` at two
threads, in 35 minutes each::

    release-5:  PASS  goals        9 of 9 items passed
                PASS  record       18 of 18 items passed
                SIGNOFF PASS hilo_fhm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-c3: PASS  goals        12 of 12 items passed
                PASS  record       19 of 19 items passed
                SIGNOFF PASS hilo_fhm_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild
-------

The machine that made these runs was replaced before the documents
landed. On its successor (15 cores, same installed tools, signoff 1.6d),
rbm-5 built both layouts by make in a clean clone of 58c063a with an empty
build and an empty HOME: ``make synth`` (9 minutes), then ``make finish``
and ``make finish-c`` side by side (13 minutes, layout pinned at eight
threads), then ``make digests``, ``make digests-c``, ``make
placed-digests`` and ``make placed-digests-c``. Every finish and placed
digest equals ``flow/products/``::

    digest: finish of build/hilo_fhm/layout matches flow/products/hilo_fhm.digests
    digest: finish of build/hilo_fhm_c/layout matches flow/products/hilo_fhm_c.digests
    digest: place of build/hilo_fhm/layout matches flow/products/hilo_fhm.digests
    digest: place of build/hilo_fhm_c/layout matches flow/products/hilo_fhm_c.digests

The sign-off runs, views and power tables above were not made again on
this machine; the layouts they judged are the ones rbm-5 rebuilt.

CI
--

On the machine of the layouts, ci-34 had run ``.ci/run`` on a clean clone
of 58c063a with an empty HOME and passed in 612 s; its log was lost with
that machine. On its successor, ci-35 ran ``.ci/run`` on a clean clone of 16318e4 under ``env -i`` with
only PATH and an empty HOME, alone on the successor machine: it passed in
1,006 s. Both placements matched their recorded placed digests, both
damaged digest copies failed through make as they must, both DRC maps were
rebuilt from the table with the three bad draws left out, and equivalence,
the early checks and the rules check passed for each product; the longest
step was lock, sources, bench, mutants and coverage of ``hilo_fhm``
(1,006 s at six workers)::

    ci: place_2_0 passed (75 s)
    ci: early_2_0 passed (509 s)
    ci: early_c passed (509 s)
    ci: sources passed (1006 s)
    ci: passed in 1006 s

DRC draws
---------

Seeds 4 and 5 on each layout (``make drc-draw SEED=N`` and ``-c``, two
workers each, in the main checkout after the release runs; draws-34)
judged every window clean: 0 judged markers, 89,365 and 92,956 markers of
stock-block rules on 2.1 and 77,062 and 80,781 on C1.1. Each draw's export
carried the release digests, and each was added to ``runs/drc_draws.tsv``.
Their logs and folders were lost with that machine, so their run times are
not on record; the table's rows are their record.

Seeds 6 to 8 on each layout ran in rbm-5's clone on the successor machine
(draws-35), each ``make drc-draw`` checking that clone's layout against the
release digests first, with the table of draws copied in beside it and its
new rows copied back. All six judged every window clean: 0 judged markers,
86,538 to 89,384 stock-block markers on 2.1 and 72,963 to 76,249 on C1.1,
21 to 30 minutes of drc each with four to six draws side by side at two
workers. Of the first six started together, four stopped at once with
``make`` errors on the synthesis and floorplan stamps: draws started at the
same moment in one checkout race on a stamp's temporary file. They counted
nothing and were started again 40 s apart.

With the default draws, ``make drc-map`` gives 198 of 325 windows judged on
rel21-2 and 170 of 276 on relc11-2; 127 and 106 were never run through the
deck. The rows of earlier layouts are left out of these maps.

Not run or still open
---------------------

- relc11-1 had been signed off as C1.1 (signoff-c2, release-c2). Its
  layout is replaced by relc11-2, and a top that took relc11-1's views
  must re-time with relc11-2's.
- DRC windows: 127 of rel21-2's 325 windows and 106 of relc11-2's 276
  were never judged (see DRC draws above).
- Two ``make`` runs started in the same second in one checkout can race
  on a content stamp's temporary file (each stamp has one temporary name,
  ``STAMP.new``) and stop. The Makefile was not changed in this revision;
  draws in one checkout are started some seconds apart.
- The lane and hclk trees keep the builder's balancing of gates against
  free registers (13 buffers that drive one buffer and 19 leaves that
  drive one gate on 2.1's, 7 and 33 on C's). Free banks there would add a
  buffer per tree for fewer strings, and no run was made of that.
- Under the taps, 49 leaves on each product still drive a single gate,
  where the builder balances gates whose banks' trees differ in depth, and
  4 buffers on 2.1 (25 on C) drive one buffer.
- The picture of C's routed layout was reduced to 128 colours (ImageMagick
  ``convert -colors 128``) to keep it small; the finish stage writes it in
  full colour.
