Metal-only change eco1 on the 1.1 layout
========================================

Release 1.2 adds ``GROUP_MODE`` value 3 (lanes 0 and 1 of a radio as a
pair, lanes 2 and 3 alone) and reads ID 0x4846_4D02. The base layers of 1.1
stay as they are: make rebuilds the 1.1 layout from the locked scripts at
eight threads, checks it against the release's digests, and the ECO script
rewires eight of its spare cells on the routed database and routes only
the nets it touched.

Base
----

``eco/eco1/digest.py`` compares the rebuilt base with the SHA-256 digests of
the 1.1 release build (the release 1.1 record). On this machine's clean
build of the base:

::

    base def: ae81b32d4ef9392991e72b323dc9b3272f29e036fa5d8518103199b2f7be6a7f matches
    base gds: f14cab20b0a529ae78e9a785ae1eb6b29f907757755b93653c3ab0214c6915af matches
    base netlist: b30a62d87ca9c62907de6a8d1737c68ed5dcc224e2ff6de29d00c13dbb87f9d3 matches
    base matches release 1.1

``tests/cases/eco1_base_damaged`` moves one cell in a copy of the base DEF,
and the check stops the ECO there (``make check-cases``).

Patch plan
----------

``eco/eco1/plan.py`` reads the base's routed netlist and the synthesis of
the patched RTL. For each radio it finds every net that is a function of
the two mode bits alone, and every gate input that reads such a net into
other logic. Rows 0 to 2 of each function must stay. At value 3 each of
those inputs may read 0 or 1, so the plan is a choice of one bit per input
under which every register, clock gate and port downstream equals the
patched synthesis in every state.

The first plan, from a greedy search on random states, passed 4,096 random
states but not the sign-off equivalence check, which found 588 registers
different in states no random draw had reached. The plan is now found by
counterexamples. A solver proposes the bits with the fewest inputs moved
that hold on the counterexamples found so far, random states at value 3
look for new ones (up to eight a round), and when random states find none
a proof over all states at value 3 either accepts the bits or gives the
next counterexample. Each input that moves reads the function with row 3
changed, which is an existing net or one spare NAND2 or NOR2 of existing
nets. The whole plan, with its gates, is then proved equal to the patched
synthesis on all 4,388 ends under every mode value.

The ID differs in bits 0 and 1 of ``hrdata`` and only when address 0 is
read, so each bit's output buffer takes a spare gate that sets or clears it
when the address decode selects ID.

.. list-table::
   :header-rows: 1

   * - part
     - functions of the mode bits
     - inputs that read them
     - ends
     - counterexamples
     - inputs moved
     - spare cells
   * - radio 0 decode
     - 13
     - 58
     - 2,083
     - 19
     - 16
     - NOR2, NAND2
   * - radio 1 decode
     - 11
     - 57
     - 2,083
     - 14
     - 11
     - NAND2, NOR2
   * - ID bits 0 and 1
     - (address decode)
     -
     - 32 ports
     -
     - 2
     - NOR2, INV, NOR2, AO22

The plan takes about 16 minutes, 6 of them in the final proof.

Change on the database
----------------------

``eco/eco1/eco.tcl`` reads the base's finish database, takes each spare of
the plan from the nearest free group of its region, picks among the plan's
input pairs the one with the most base setup slack, moves the loads,
destroys the wires of the touched nets and routes them again with the
global and detailed router in incremental mode. It then runs the deck's V1
spacing rules on the block, extracts and times both corners, and stops if
any path through a patch cell misses.

.. list-table:: Spare cells used
   :header-rows: 1

   * - spare
     - cell
     - net
     - from its loads' centre
   * - ``spare_lane_path_2_2``
     - NOR2
     - ``eco1_mode0_0`` (mode 0 only)
     - 15.7 um
   * - ``spare_lane_path_2_0``
     - NAND2
     - ``eco1_mode0_2`` (mode 1, 2 or 3)
     - 14.0 um
   * - ``spare_lane_path_5_19``
     - NAND2
     - ``eco1_mode1_3``
     - 5.8 um
   * - ``spare_lane_path_5_20``
     - NOR2
     - ``eco1_mode1_5``
     - 6.4 um
   * - ``spare_ahb_regs_12``
     - NOR2
     - ``eco1_id_select_7`` (address 0)
     - 10.6 um
   * - ``spare_ahb_regs_14``
     - INV
     - ``eco1_id_inverted_8``
     - 19.1 um
   * - ``spare_ahb_regs_11``
     - NOR2
     - ``eco1_id_clear_9`` (hrdata[0])
     - 54.9 um
   * - ``spare_ahb_regs_15``
     - AO22
     - ``eco1_id_set_10`` (hrdata[1])
     - 21.3 um

No spare buffer was needed for hold. From ``eco1_wires.txt``, the comparison
of the ECO's DEF with the base's (``eco/eco1/wires.py``):

::

    cells added 0, removed 0, resized 0, moved 0
    supply wiring unchanged
    nets rerouted 31 (8 new), of 30 touched
    nets rerouted at a pin of a patched cell, not touched: 1 (_09314_)
    clock nets rerouted 0, Gray pointer nets rerouted 0 of 36
    shapes changed by layer: V1 171, M2 346, V2 290, M3 267, V3 110, M4 119, V4 84, M5 113, V5 42, M6 41, V6 32, M7 16
    layers unchanged: M1, V7, M8, V8, M9

The one untouched net that changed, ``_09314_``, drives pin B of
``_43699_``, whose pin A2 moved to ``eco1_mode1_3``. The router redid the
access to the neighbouring pin (one M2 patch and two M3 ends moved by
36 nm). The comparison lists such a net apart and fails on any other; it
was seen to fail with one touched net left out of its list.

A metal-only revision of this layout therefore reorders the masks of V1 to
V6 and M2 to M7. M1, V7, M8, V8 and M9 are unchanged.

.. image:: 2026-12-21-eco1-nets.png
   :width: 600
   :alt: The 31 rerouted nets over the die outline and the SRAM row

The picture shows the 31 rerouted nets, widened, over the die outline and
the SRAMs: the decode of radio 0 beside lane path 2 (left), that of radio 1
beside lane path 5 (middle), and the ID patch between the register block
and the AHB pins on the east edge (right). It was drawn with
``flow/clock_picture.py`` from the release build's ECO DEF, with the list
of rerouted nets from ``eco1_wires.txt`` in place of the clock nets.

The ECO stage's own report, at SS and FF with the extracted parasitics:

::

    setup slow: WNS 8.9 ps, TNS 0.0 ps
    hold fast: WNS 5.5 ps, TNS 0.0 ps
    spare_lane_path_2_0      slow max slack 8.9 ps
    spare_lane_path_2_2      slow max slack 47.9 ps
    spare_lane_path_5_19     slow max slack 27.9 ps
    router violations 0, antenna violations 0
    V1 spacing markers of the block: 0

The base's flow setup figure was +18.2 ps, so the worst path now runs
through the NAND2 beside lane path 2.

Sign-off of the changed layout
------------------------------

From a clean checkout of a827959 (``make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record``), the base rebuilt and matched, the plan and the
change gave the same DEF as the working runs (SHA-256 b675ad0c...), and
signoff-7 judged it:

::

    PASS  frozen       11 of 11 items passed
          ports, pins, pin_order, outline, placement, clock_tree, base_layers,
          layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        48 of 48 items passed
          setup/func/SS  0.027386 ns, u_core_registers.group_mode[1]$_DFF_P_/QN to
                         u_core_path.u_lane_path_1.u_lane_store.start_ready$_SDFF_PP0_/D
          hold/shift/FF  0.010011 ns, scan_in[5] to u_core_path.u_lane_path_6.u_lane_store.fifo[132]$_DFF_P_/SI
    PASS  ir           2 of 2 items passed
          VDD 2.1819 %, VSS 2.083 %
    PASS  power        12 of 12 items passed, 29.58 mW on the run test=workload
    PASS  drc          3 of 3 items passed (default draw, 0 judged markers)
    PASS  goals        10 of 10 items passed
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
    PASS  coverage     5 of 5 items passed (846 of 846 lines, 356 of 356 branches)
    PASS  mutants      2 of 2 items passed (28 of 30, 19 of 20)
    SIGNOFF PASS hilo_fhm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS fell from +29.8 ps (1.1, signoff-5) to +27.4 ps, on a path from
radio 0's mode register through the new NAND2 into lane 1's store. Hold,
power, IR drop, clock arrivals and the Gray-bus figures are those of 1.1
to the tenth of a picosecond, apart from core_clk's SS insertion, which the
new loads beside lane path 2 raise from 339.4 ps to 339.5 ps.

In the patched RTL the mode decode has four explicit arms, so the coverage
exclusion for the group state machine's fourth code now matches its arm
alone (1 point; 2 on the frozen RTL).

``make formal-eco1`` proves the elastic buffer of the patched copy at
depths 6 and 12, and all 17 fault tasks fail (66 s).
