Sign-off from a clean checkout and release 1.2
==============================================

Build
-----

The repository was cloned with an empty build folder at 0a2d779 and
``make finish`` rebuilt the 1.1 layout there (8 threads, 17 minutes). The
base's sources and scripts are those of a397a73 in both commits. The clone
was then brought to a827959, and ``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record`` ran from there: the base was current, so make went
on with the patched copy, its synthesis, the patch plan (16 minutes), the
base's digest check and the change (3 minutes), both sign-off runs side by
side (signoff-6 on the 1.1 layout with the new testbench, signoff-7 on the
changed layout, 98 and 78 minutes), and the own checks of both layouts.
Then, one after another: ``make handoff-eco1 THREADS=4``, ``make handoff
THREADS=4``, ``make check-cases THREADS=4``, the release run (release-3,
below) with nothing else beside it, and ``make formal-eco1 THREADS=2``.
The DRC seed draws ran beside the first of these, and stopped before the
release run.

::

    base def: ae81b32d4ef9392991e72b323dc9b3272f29e036fa5d8518103199b2f7be6a7f matches
    base gds: f14cab20b0a529ae78e9a785ae1eb6b29f907757755b93653c3ab0214c6915af matches
    base netlist: b30a62d87ca9c62907de6a8d1737c68ed5dcc224e2ff6de29d00c13dbb87f9d3 matches
    base matches release 1.1

The changed layout's DEF (SHA-256 b675ad0c7b9b...) and netlist
(6904d6cbe7d0...) are the same as those of the working runs that preceded
the release build.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 (``hilo_fhm``, 1.1 layout, 1.2 testbench)
     - signoff-7 (``hilo_fhm_eco1``, changed layout)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, func / shift
     - +29.8 ps / +228.4 ps
     - +27.4 ps / +228.4 ps
   * - hold at FF, func / shift
     - +13.1 ps / +10.0 ps
     - +13.1 ps / +10.0 ps
   * - workload power
     - 29.58 mW
     - 29.58 mW
   * - IR drop VDD / VSS
     - 2.18% / 2.08%
     - 2.18% / 2.08%
   * - frozen, goals
     - (no frozen table); 6 of 6
     - 11 of 11; 10 of 10, cells added, removed, moved and resized 0
   * - bench
     - 5 of 5 runs, 479 per mille, 46.18 cycles, 0.484 cycles
     - 5 of 5 runs, the same figures
   * - coverage
     - 100% of 840 lines and 354 branches
     - 100% of 846 lines and 356 branches
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - gatesim
     - 10 of 10
     - 10 of 10
   * - DRC (default draw)
     - 0 judged, 79,788 stock-class markers
     - 0 judged, 79,800 stock-class markers

Both runs recorded their figures in ``runs/signoff.csv``.

Own checks
----------

``make checks-eco1`` on the changed layout (and ``make checks`` on the 1.1
layout, with 1.1's figures):

::

    ok   core_clk  slow insertion 339.5 ps, mean 283.7 ps, 9830 flops and 8 SRAMs, limit 350 ps
    ok   core_clk  slow skew 50.4 ps, limit 80 ps
    ok   core_clk  slow port registers at most 7.3 ps from the mean, 660 registers, limit 47 ps
    ok   core_clk  fast insertion 214.7 ps, skew 29.3 ps, port registers at most 3.6 ps
    ok   rx_clk_N  at most 224.3 ps and 18.9 ps at SS, 146.1 ps and 25.1 ps at FF
    clock report: every figure within its limit
    ok   lane 4: pointer delay 526.7 ps (limit 700), spread 117.4 ps (limit 150)
    ok   lane 1: pointer delay 525.2 ps (limit 700), spread 118.8 ps (limit 150)
    fast: worst pointer delay 241.6 ps, spread at most 46.5 ps
    ok   SLVT share 2.64%, limit 25%
    SCAN PASS: 32 chains shifted, reset and registers after scan correct
    RESET PASS: odu_valid, odu_lane, hreadyout, hresp, irq, scan_out and every register read known

The patched scan-shift and reset checks expect ID 0x4846_4D02 and read it.
``make formal-eco1``: depths 6 and 12 pass, 17 fault tasks fail.

Views
-----

``make handoff-eco1``: the layout part passed, and the SS and FF views
agree with the block within 2.0 ps and 1.1 ps (late clock-to-output of
hrdata[21]). ``make handoff`` of the 1.1 layout in the same build gave 2.1
and 1.1 ps as in 1.1. The abstract and the constraints of the two are the
same files; the integration notes give the differences of the rest.

Damaged inputs
--------------

``make check-cases`` on the same build: each of the ten damaged inputs made
its check fail or stop, as it must.

::

    floorplan_bad: the check failed as it must
    spare_flops_bad: the check failed as it must
    scan_chain_cut: the check failed as it must
    reset_unknown_output: the check failed as it must
    slvt_share_bad: the check failed as it must
    clock_skew_bad: the report failed as it must
    gray_bus_bad: the report failed as it must
    eco1_base_damaged: stopped as it must
    views_pin_moved: the check failed as it must
    views_arc_off: the check failed as it must

Release run
-----------

``signoff run signoff/hilo_fhm_eco1.toml --release -j 8 --out
/var/cache/hilo_fhm/release-3`` from the release build's root, with no
other run on the machine (16:22 to 17:38):

::

    PASS  frozen       11 of 11 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       37 of 37 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       18 of 18 items passed
          setup_slack_ns pass 0.027386, recorded as 0.027386
          hold_slack_ns pass 0.010011, recorded as 0.010011
          power_mw pass 29.578, recorded as 29.578
    SIGNOFF PASS hilo_fhm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure recorded by signoff-7 was measured again within its margin.

DRC windows
-----------

Eight ``--seed`` draws on the changed layout (seeds 1 to 8, own ``--out``
each, two at a time, before the release run) each passed with no judged
marker and together judged 210 of the 325 windows; with the six draws on
the unchanged 1.1 layout, 218 windows have been judged on one layout or the
other. 115 windows were never judged on the changed layout, among them six
that hold rerouted wiring of the change. The draws favour windows with
much signal wiring, so full coverage would take hundreds of draws. The map
and the lists are in ``runs/2026-12-21-drc-windows-eco1.rst``.

Not run
-------

Nothing was timed flat with a top level. The release run was not made for
``hilo_fhm`` (the 1.1 layout with the new testbench), whose run of record
is signoff-6; the 1.1 release run is release-2. The DRC deck judged 210 of
the 325 windows of the changed layout, as above. CI (``.ci/run``) ran on a
clean clone of 5165bf7 with an empty home folder and passed in 22 minutes.
