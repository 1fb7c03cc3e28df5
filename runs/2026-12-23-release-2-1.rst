Releases 2.1 and C1.1: three RTL mends, both products laid out again
====================================================================

Three faults seen at the ports were mended in one change of the RTL
(8df500d), and both products were laid out again from all layers with
their outlines and pins unchanged. This record gives each fault's cause and
the test that failed before the mend, the layout runs, the sign-off runs
and the own checks of the result.

The faults
----------

Sync headers. The transcoder wrote ``header = data_block ? 2'b01 : 2'b10``
into bits 1 and 0 of the block, so a data block sent a 1 first on the line.
IEEE 802.3 clause 49 sends 01 (0 first) for data and 10 for control blocks,
and the specification's own block table said so; its notes beside the table
said the reverse. The reference model now sends the clause 49 headers. With
it, the RTL of 84ecb53 failed all five bench runs at the first payload word
of a hyperframe, for example::

    BENCH FAIL 66859.7 ns: lane 0: hyperframe 2 payload word 0 bit 0 (block 0 bit 0) is 0, expected 1
    BENCH FAIL 24 failures in workload        (groups 24, errors 18, resets 12, rejoin 24)

The two constants are swapped. ID now reads 0x4846_4D03, because the
function seen at the ports changed.

Store overflow on a clear. ``lane_store`` subtracted a payload word's take
from the held count also in a cycle in which a clear had already emptied the
ring, so the count wrapped to 510, the next store write was dropped and
STORE_OVERFLOW was set. Every source of a clear goes through the ring's
empty term (disable, mode change, loss of sync or signal, fit error,
realign), so the take is now left out wherever the ring is emptied or
restarted. The new bench run ``rearm`` re-arms eight lone lanes while they
run, by GROUP_MODE and then LANE_ENABLE writes whose lead steps over the 9
to 34 core cycles a write takes to reach the core. On 84ecb53 with only the
header mend (seeds 1 to 16 all fail)::

    216409.3 ns: lane 7 raised STORE_OVERFLOW after its LANE_ENABLE bit was cleared with a lead of 18 cycles
    407633.3 ns: lane 7 status 0x10 has unexpected 0x10

Rejoin. A rejoining lane was released at its group's start when it held a
start and at most 250 words, one word being enough, and the mapper paced a
lane released with one word from its second word's write, so a lane back
just too late trailed its group by up to a store word (8.4 core cycles) for
good. Now the lane is released only if it holds its start and the word after
it, a word written in that very cycle counting (``start_pair``), and
otherwise the group realigns. The new run ``pair`` resets the later lane of
a pair twice: back with its old delay it rejoins at the next start with no
flag, back two decoded words later it must raise REALIGN and the pair is
released afresh. The rejoin run's lane 7, back 4.5 cycles later, was
expected to trail lane 6 by 4.5 cycles and now realigns its pair. On 84ecb53
with only the header mend::

    pair:   343565.3 ns: lane 1 status 0x00 lacks 0x80
            group of lane 0: hyperframe 6 starts 9 cycles apart        (14 failures)
    rejoin: 286901.3 ns: lane 7 status 0x00 lacks 0x80
            group of lane 6: hyperframe 6 starts 4 cycles apart        (13 failures)

The old-delay check of ``pair`` also failed on two copies of the mended RTL
broken on purpose (every rejoining lane realigns; a word written in the due
cycle does not count): "lane 1 raised REALIGN after lane 1 came back from a
reset with its old delay". On 8df500d all seven runs pass in the simulator
(4 s each at most) and in the sign-off command's bench check (20 of 20).

Layouts
-------

Both products were built in one checkout, side by side at eight layout
threads (``make THREADS=8 synth``, then ``make THREADS=7 finish`` and
``make THREADS=7 finish-c``): synthesis 51,836 cells (51,723 in 2.0), each
layout about 6 minutes. Every build below starts from the same netlist.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - flow's own finish report: setup SS, hold FF, cells; hold cells
     - sign-off
   * - b21-1 (2.1)
     - 8df500d
     - +118.3 ps, +5.8 ps, 60,194; 2,303
     - pre21 (no bench checks): every check run passed but slack, hold in
       shift at FF -2.2 ps, scan_in[21] to ``u_ahb_regs.config_image[167]``;
       power 29.53 mW
   * - bc11-1 (C1.1)
     - 8df500d
     - +116.6 ps, +5.4 ps, 60,778; 2,988
     - prec11: every check run passed, slack 48 of 48; power 29.32 mW
   * - b21-2 (2.1)
     - df49a65 (scan_in hold guard in the layout constraints)
     - +115.8 ps, +5.2 ps, 60,079; 2,318
     - signoff-10a, stopped: slack failed, hold in shift at FF -0.1 ps,
       rx_data_5[36] to ``u_lane_rx_5.current_word[36]``
   * - bc11-2 (C1.1)
     - df49a65
     - +98.9 ps, +5.7 ps, 61,243; 3,564
     - signoff-c2a, stopped with it: 17 checks passed, slack 48 of 48
   * - b21-3 (2.1)
     - 1c3dfd6 (guard on every shift input, in the layout constraints)
     - +86.5 ps, +5.2 ps, 60,022; 2,374
     - signoff-10b: SIGNOFF FAIL, goals, power 29.483 mW against 29.4 mW;
       every other check passed
   * - bc11-3 (C1.1)
     - 1c3dfd6
     - +84.1 ps, +5.5 ps, 61,348; 3,614 (own check fails, limit 3,600)
     - signoff-c2b: SIGNOFF FAIL, goals, power 29.567 mW against 29.4 mW;
       every other check passed
   * - rel21-1 (2.1)
     - 938b0e1 (guard at the ECO stage only)
     - +118.3 ps, +7.8 ps, 60,232; 2,392
     - signoff-10
   * - relc11-1 (C1.1)
     - 938b0e1
     - +116.6 ps, +5.5 ps, 60,790; 3,016
     - signoff-c2

Shift-mode hold from the input ports. The layout's own timing of b21-1 read
the path from scan_in[21] at +5.8 ps, where sign-off read -2.2 ps on the
same database: sign-off put the capture clock 3.6 ps later and the data
path 3.5 ps faster. A guard of 10 ps on scan_in alone (b21-2) moved the miss
to the next port path, rx_data_5[36] at -0.1 ps, which the layout read at
+5.2 ps. Against the endpoint slacks of signoff-10a's shift run at FF, the
layout read every path from an input port 3 to 9 ps better (810 endpoints
compared; the largest gaps 8.9 ps on rx_data_5[22], 7.9 ps on haddr[2] and
7.8 ps on pt_in[122]). With the guard on every shift input in the layout
constraints (b21-3, bc11-3) both products met slack, but the guard then
acted from placement on, on estimated parasitics, and C's clock tree and
hold repair came out differently: 3,614 hold cells (own check limit 3,600)
and 29.567 mW. The gap is between this flow's extraction and sign-off's, so
the guard now stands in the ECO stage, just before its hold repair on
extraction. Every stage before it is as in 8df500d, and the placed and
routed databases of rel21-1 and relc11-1 are byte for byte those of b21-1
and bc11-1; the ECO stage padded the shift inputs (hold at FF on extraction
-19.3 ps before, in 2.1, and -10.7 ps in C).

Sign-off
--------

Side by side, ``make signoff THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``
and the same with ``-c`` (digests checked first, then the sign-off run, then
the own checks), about 47 minutes each::

    SIGNOFF FAIL hilo_fhm (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail power_mw: 29.53 (at most 29.4)
    SIGNOFF PASS hilo_fhm_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs passed lock, design, bench (20 of 20), coverage (100% of lines and
branches), mutants (93.3% and 95%; survivors 12, 27 and 113 as before),
gatesim, equiv, rtl, crossings, slack (48 of 48), electrical, clocks, sdc,
constrained, exceptions, placement, grid, routing, power, ir, drc (0 judged
markers; 65 of 325 and 56 of 276 windows) and lvs.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (rel21-1)
     - signoff-c2 (relc11-1)
   * - setup at SS, func / shift
     - +125.4 / +199.9 ps
     - +133.1 / +217.5 ps
   * - hold at FF, func / shift
     - +7.7 / +7.1 ps
     - +3.5 / +3.5 ps
   * - workload power (goal 29.4 mW)
     - 29.53 mW
     - 29.32 mW
   * - static drop, VDD / VSS
     - 1.28% / 0.89%
     - 1.01% / 0.94%
   * - cells placed, utilization
     - 60,232, 51.6%
     - 60,790, 65.1%
   * - bench: latency, monitor error, fill
     - 46.18 cycles, 0.484 cycles, 479 per mille
     - the same

Own checks (``make checks``, ``make checks-c``): every check passes.

.. list-table::
   :header-rows: 1

   * - check
     - rel21-1
     - relc11-1
   * - core_clk insertion, skew, SS / FF
     - 308.2, 34.6 / 200.2, 25.8 ps
     - 293.5, 35.1 / 197.9, 34.0 ps
   * - worst rx_clk insertion, skew, SS / FF
     - 195.6, 18.3 / 129.3, 24.8 ps
     - 202.4, 16.0 / 127.6, 21.6 ps
   * - Gray bit path, spread, SS / FF
     - 231.3, 64.4 / 108.6, 29.8 ps
     - 226.1, 89.9 / 103.1, 38.4 ps
   * - hold cells (limit 3,600), SLVT share
     - 2,392, 2.67%
     - 3,016, 2.61%
   * - scan shift, reset check
     - 32 chains, longest 469, pass; pass
     - the same

Hand-off views (``make handoff``, ``make handoff-c``): the views' check
passes on both, largest difference 1.4 ps at SS and 0.9 ps at FF (2.1),
1.8 ps and 1.0 ps (C1.1). The abstracts are byte for byte those of rel20-1
and relc-1, rebuilt from af143ec (rbm-3), so the pins and outlines are
unchanged.

DRC windows
-----------

The default draws of signoff-10 and signoff-c2 and seeds 1 to 3 on each
layout (``make drc-draw SEED=N``, ``-c``; draws-30, 12 to 14 minutes each at
two workers, six side by side) judged every window clean: 0 judged markers,
89,521 to 91,514 markers of stock-block rules on 2.1 and 73,811 to 77,703
on C1.1. ``make drc-map`` gives 165 of 325 windows judged on rel21-1 and
147 of 276 on relc11-1; 160 and 129 were never run through the deck. The
table's rows of the 2.0 and C1.0 layouts are left out of these maps, since
their exports' digests are not those of the new layouts.

Power of 2.1
------------

2.1 misses the project's power goal by 0.13 mW. 2.0's layout, rebuilt from
af143ec to its release digests (rbm-3), drew 29.20 mW on the same workload
(sign-off power run p20), as in signoff-8. By instance, 2.1's tree buffers
between the taps and the leaves draw 1.36 mW against 1.16 mW and the leaf
buffers 3.40 mW against 3.34 mW; everything else moves by under 0.02 mW
per unit. Under the four south taps the tree builder made 82 buffers
against 48, with more sinks on those taps (2,517 against 2,437) after the
new netlist placed differently; the designed trunk, taps and pads are the
same. The earlier layouts of the same netlist drew 29.53 mW (b21-1) and
29.48 mW (b21-3). No change with a cause behind it was tried, and the item
stands in ``signoff/pending``. C1.1 drew 29.32 mW, inside the goal; its
first layout with the guard in the layout constraints (bc11-3) had drawn
29.57 mW, with 73 more clock buffers.

Release run of C1.1
-------------------

``signoff run signoff/hilo_fhm_c.toml --release -j 8 --out
build/signoff/release-c2`` in the same checkout, alone on the machine, in 31
minutes::

    PASS  goals        12 of 12 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS hilo_fhm_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI and rebuild
--------------

``.ci/run`` on a clean clone of 130c792 with an empty HOME passed in 668 s
(ci-30): both placed digests equal, both damaged digest cases failing
through make, both DRC maps from the table (165 of 325, 147 of 276), the
draw case, equivalence of both placed netlists, the early checks, the
floorplan and scan rules, and lock, design, bench, mutants and coverage of
``hilo_fhm`` with the seven bench runs. In the same clone ``make finish``
and ``make finish-c`` then reproduced every finish digest of rel21-1 and
relc11-1 (rbm-4).

``make check-cases`` passed once the DRC draw case no longer compared the
"left out" lines of the earlier layouts' table rows (a93868e); every own
check fails on its damaged input. ``make formal`` passed (k-induction at
depths 6 and 12, 17 fault tasks fail).

Not run or still open
---------------------

- No run under the release bars (``--release``) for 2.1, which cannot pass
  them with its power goal open.
- Flat timing with a top level has not been run.
- The testbench's weaknesses: the re-arm run hits a clear that meets a
  take through writes timed to the lanes' ideal clock edges (the trial with
  a lead of 18 cycles), so a change of the write latency would weaken it
  without failing; the GROUP_MODE writes of that run hit by chance (8 of 16
  seeds); each lane can be re-armed only once a hyperframe within the
  bench's eight hyperframes. In the pair run a shift of two words sits near
  the boundary between holding only the start word and holding nothing. The
  resets and rejoin runs allow loss of signal and of sync on lanes that are
  only reset, which the specification says a lane reset raises neither.
- 2.1's static drop on VDD rose to 1.28% from 0.81%; inside the 1.5% goal,
  and where it rose was not examined.
