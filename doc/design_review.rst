=============
Design review
=============

The plan was read against the requirements before any design work, by
working concrete cases through it: ordinary traffic, limits, errors and
mode changes, and the budgets. A second reading of the same plan added rows
DR-20 to DR-25, the plan for clock gating throughout added DR-26 to
DR-29, the plan for the metal-only change of release 1.2 added DR-30 to
DR-33, and the plan for release 2.0, which takes that change into the RTL
and rebuilds the layout, added DR-34 to DR-36, and the plan for derivative
C, a second layout of 2.0's netlist in a fifth less area, added DR-37 to
DR-41, and the plan for the hand-off completeness of both released products
(C1.0 held to its digests, DRC window accounting, a short README) added
DR-42 to DR-45. Each row gives the failing case, its severity, what the design does
about it, and the test or run that
covers it. Bench runs are named by their plusargs (``+test=...``). IDs are
stable; later reviews add rows. The ``eco1`` make targets, configuration and
damaged case that rows DR-31 to DR-33 name were removed after release 1.2,
and their runs are those of 1.2's release build of a827959.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - Build-out and deskew drain away after release: with every stored
       word eligible, round-robin serves a lane far above its rate, the
       early lane empties in about 1.4 us and later hyperframes leave with
       the original skew and almost no dwell. The output also bursts.
     - high
     - Release pacing: each lane latches its held words and write phase at
       release, and a payload word is due only when the delayed write count
       recurs, so each lane leaves at its own input rate.
     - ``+test=groups`` and ``+test=rejoin``: dwell and alignment on the
       second and later hyperframes with build-out above zero; every run:
       rate per lane against 239/238 of its input.
   * - DR-02
     - Latency undercounted: a 128-bit word spans up to three blocks, and
       assembly takes up to 6 rx cycles (26 core cycles), giving 55 to 62
       cycles with the first pipeline.
     - high
     - One rx stage after the input register, gearbox restart at each
       hyperframe start, write-through to the prefetch FIFO, no extra
       register on the lane path. Budget about 48 cycles.
     - ``+test=workload``, FIGURE lane_latency_cycles, limit 56.
   * - DR-03
     - Reset of one side of an elastic buffer: the write pointer jumps
       three Gray bits and the reader sees stale words, some twice; a long
       core reset lets the writer run on.
     - high
     - One reset per buffer: ``rx_rst_n_N & core_rst_n`` clears both halves,
       each through its own synchronizer; rx_clk runs during reset and four
       cycles after.
     - ``+test=resets``: each reset alone in traffic at varied pointer
       phases, no word twice or out of order, no replayed mark; assertion
       of one Gray bit per step in every run; ``make formal`` proves the
       buffer's order, fill and Gray steps at depths 6 and 12.
   * - DR-04
     - Configuration crossing against separate resets and zero-wait writes:
       stale capture after a core reset, lanes running that the registers
       show disabled after a bus reset, a swallowed first write, a mixed
       image.
     - high
     - One configuration image, copied at the start of each four-phase
       transfer and sent again after every write and after either reset;
       each side's handshake is reset by both domains' resets.
     - ``+test=groups``: burst writes during a core reset with decoys
       ahead of the final image, the same image again in traffic, a core
       reset in traffic; ``+test=resets``: bus resets in traffic and an
       access in the first cycle after each reset; every image the core
       applies is checked whole.
   * - DR-05
     - First AHB access after ``hresetn``: completed with OKAY while the
       slave is still held in reset, so the write is lost or a read returns
       reset values.
     - high
     - ``hreadyout`` low while the registers are in reset (see DR-22 for
       the address phase); ERROR for unmapped addresses and sizes.
     - ``+test=groups`` and ``+test=resets``: write and read back in the
       first cycle after ``hresetn`` and after each other reset; ERROR
       responses in every run's register checks.
   * - DR-06
     - Status set and clear race: a snapshot taken before the clear re-sets
       the flag, or a late clear wipes a new event.
     - high
     - Sticky flags live in the core; the clear travels as a mask and a set
       in the same cycle wins; a lane's stamps are copied together.
     - ``+test=errors``: a code error on lane 6 around its clear, none
       lost or doubled; a STATUS_LO clear that touches one lane's byte.
   * - DR-07
     - Elastic-buffer depths of 6, 10 and 12 with Gray pointers modulo 2D
       change three bits at the wrap, and odd depths have no cyclic code.
     - medium
     - Gray pointers count modulo 16 at every depth; separate address
       counters modulo the depth.
     - Gray-step assertion in every run; ``make formal`` proves the Gray
       steps at depths 6 and 12 by k-induction.
   * - DR-08
     - Delay-monitor entry ignores the comma offset: commas at bit 1 and bit
       39 are stamped on one cycle though 38 UI (4.1 core cycles) apart.
     - medium
     - Entry is the first bit of K28.5 at the pins; the offset travels with
       the mark and is compensated in sixteenths of a cycle.
     - ``+test=workload``, FIGURE monitor_error_cycles, limit 1.
   * - DR-09
     - A group that never completes: a late partner, a dead lane or too much
       skew overflows the early lane's store; a lane reset in a running
       group has no rule to rejoin.
     - medium
     - Before release each lane follows its newest start and gives it up
       past 250 words; only enabled lanes count; release only when skew
       plus build-out fits; rejoin at the group's next start.
     - ``+test=errors``: one dead lane in a group of four, build-out one
       word inside and one word beyond the store, a lane that loses its
       start while its group counts; ``+test=rejoin``: partners that sync
       a hyperframe apart, lane 2 of a group of four reset in traffic.
   * - DR-10
     - Scan through gated registers: inferred gates with their test enable
       tied low, and shift hold never repaired behind a gate.
     - medium
     - Every gate's test enable is ``scan_en``; the flow's constraints leave
       ``scan_en`` and ``test_mode`` free; 32 chains of one domain each.
     - Own scan-shift simulation through every chain; sign-off shift mode
       hold at the fast corner.
   * - DR-11
     - Port registers against the 47 ps window: far pass-through flops
       arrive late enough to break it while skew meets 80 ps; the die
       centre is an SRAM abutment.
     - medium
     - Root just north of the SRAM row at mid-width, balanced taps for the
       two pass-through margins; own skew script reports port registers
       against the mean.
     - Clock-tree run record; sign-off clocks check.
   * - DR-12
     - SRAM power: the model charges its clock energy on every cycle, so a
       grid sized for 1.5 mW carries a third of the current.
     - medium
     - SRAM clock gated on access; grid sized for about 2.3 mW per SRAM.
     - Sign-off power and IR drop.
   * - DR-13
     - ODU PM STAT sent as 000, a reserved code.
     - medium
     - STAT is 001 (normal path signal).
     - ``+test=workload`` checks the overhead of every row.
   * - DR-14
     - Structure check on the AHB slave: unread inputs and constant
       outputs.
     - medium
     - ERROR responses use address and size; ``hburst``, ``hprot`` and
       ``hmastlock`` are unread for the reasons in the interface document.
     - Sign-off structure on the first netlist.
   * - DR-15
     - After scan, pointers and handshakes hold shifted values.
     - low
     - Every domain is reset after any use of scan.
     - Scan-shift simulation followed by reset and traffic.
   * - DR-16
     - The kit's SRAM model ORs writes into the old word, so the project's
       own runs would corrupt data from the first wrap of the store.
     - low
     - Own overwriting model of the macro for simulation.
     - Every bench run past 2.02 us of traffic.
   * - DR-17
     - A lane clock that stops without a reset leaves the lane in sync and
       its group waiting.
     - low
     - Core-side watchdog on write-pointer activity raises LOS.
     - ``+test=errors``: one rx clock stopped in traffic, and pauses just
       short of the watchdog that must not raise LOS.
   * - DR-18
     - core_clk insertion delay: trial trees reached 490 to 516 ps with RVT
       clock cells and about 388 ps with LVT, against 350 ps.
     - high
     - SLVT clock mux, gates and buffers; designed trunk on M6 and M7 from
       a root north of the SRAM row.
     - Clock-tree run record with insertion and skew per clock at SS and FF.
   * - DR-19
     - Lane band too small: a lane tile's logic fills a 20 um band to 80%
       at depth 8 and 98% at depth 12.
     - medium
     - Lane band about 28 um, north band about 46 um.
     - Placement density map and layout picture of the first placement.
   * - DR-20
     - Asynchronous reset assertion reaches running logic: ``rx_rst_n_0``
       falling just before a core edge clears some of lane 0's core
       registers and not others, and the shared scheduler can grant two
       lanes or none, corrupting lane 1.
     - high
     - ``reset_sync`` ends in two plain flops after the two that release the
       reset, so the logic sees assertion and release on the clock; short
       pulses are still caught.
     - The reset scheme of the sign-off crossings check on the final
       netlist; ``+test=resets`` for the lanes left untouched. Simulation
       cannot show the hazard itself.
   * - DR-21
     - Fill-based pacing keeps a group misaligned: with lane 1 eight cycles
       behind lane 0, both hold one word at release and their starts leave
       eight cycles apart for good.
     - high
     - Release when every lane holds 128 bits with the first word due at
       once; each lane latches its held words and the cycles since its last
       write, and later words are due when both recur.
     - ``+test=groups``: group of two with eight cycles of skew.
   * - DR-22
     - Holding ``hreadyout`` low does not refuse an address phase: a write
       issued in the first cycle after ``hresetn`` rises, while another
       slave drives ``hready`` high, is never captured and later completes
       with OKAY.
     - high
     - The address phase is captured on the raw ``hresetn`` (released on an
       hclk edge, as AMBA requires) and its data phase is held until the
       registers leave reset, then performed.
     - ``+test=groups`` and ``+test=resets``, with ``hready`` driven by
       another slave.
   * - DR-23
     - A lane that returns with 200 ns more delay can never rejoin its
       running group in alignment.
     - medium
     - A returning lane that has held a start but has none in range when
       the group's start is due raises REALIGN; the group stops and is
       released afresh.
     - ``+test=rejoin``.
   * - DR-24
     - A one-cycle core reset just after an rx edge ends in the core before
       the rx half clears its pointer; at a depth of 6 the address counters
       end up offset for good and every word is two rx cycles late.
     - high
     - The core half waits, after its own reset, until it has seen the rx
       half in reset and out of it, through a synchronizer its own reset
       clears.
     - ``+test=resets`` with a one-cycle core reset pulse; ``make formal``
       (any reset at any step, depths 6 and 12).
   * - DR-25
     - The latency budget missed the pacing wait (a lone lane released with
       64 bits waits for 192) and overhead words of lanes whose rows end
       together, giving 56 to 65 cycles.
     - high
     - A lone lane's payload word is due once its own 128 bits are stored;
       overhead words yield to other lanes' payload words but precede their
       own lane's next payload word.
     - ``+test=workload`` with coincident row ends, FIGURE
       lane_latency_cycles.
   * - DR-26
     - The tree builder, given only the tap and mux nets, builds no tree
       behind a bank gate (a gate driving 45 to 672 clock pins breaks the
       slew limit) and does not balance gated branches: with most core_clk
       sinks behind gates the port registers fall about 50 ps early and
       skew passes 80 ps.
     - high
     - Every gated net goes to the builder first, so each bank has its own
       tree and the tap trees balance gated against free registers. Early
       taps get pad buffers until every tap's mean arrival matches, and
       each SRAM gate is clocked from the level that puts its SRAM at the
       mean. Gates are SLVT, sized by the builder for their trees.
     - Clock-tree record (insertion, skew and port-register offset per
       clock at SS and FF, gated and free sinks apart); ``make checks``
       (clock report); sign-off clocks, electrical and slack.
   * - DR-27
     - A spare flop excluded from optimization stops the tree builder, and
       a spare scan flop that no clock reaches breaks chain stitching and
       the own scan checks.
     - medium
     - Spare flops are plain flops without scan, clock tied low, and free
       for the builder; spare gates are excluded from optimization; the own
       scan and floorplan checks name the spares by pattern.
     - CI floorplan and scan rules check; ``make checks`` (scan shift and
       reset) on the final netlist with the spares in.
   * - DR-28
     - With a gate inside the buffer, the proof's file list is incomplete,
       and a free test enable loads every entry on every write clock, so
       the order property fails falsely.
     - medium
     - The proof reads the gate wrapper and its cell model, and the harness
       ties the test enable low.
     - ``make formal`` at depths 6 and 12, with each of the 17 fault tasks
       failing.
   * - DR-29
     - Registering the mapper's take or the FIFO shift makes a lane granted
       on consecutive cycles copy one store word twice and lose two, and
       moves a released lane off its group's common cycle.
     - medium
     - These enables stay combinational, timed to the gate's clock pin,
       with the gate beside the logic that forms them.
     - Sign-off slack (clock-gating checks) at SS; ``+test=workload`` and
       ``+test=groups`` on the unchanged testbench.
   * - DR-30
     - A first plan for 1.2 raised the loss-of-signal wait from 64 to 128
       core cycles. A lane of a released pair whose clock pauses for 100 ns
       (about 112 cycles without a pointer change) then raises nothing and
       stays about 106 cycles behind its partner for good, since a running
       group checks only rejoining lanes. The bench's start spread and
       dwell checks fail. At 64 cycles 1.1 turns the same pause into a
       realignment.
     - high
     - The loss-of-signal change was dropped; the wait stays at 1.1's 64
       cycles without a pointer change, and the change is gates only
       (``GROUP_MODE`` value 3 and the ID revision).
     - Base bench's loss-of-signal cases unchanged; the cases for mutants
       109 and 110 (lanes that lose their signal while their group counts or
       runs) on the frozen design, function-1 and signoff-6.
   * - DR-31
     - The own scan-shift and reset checks expect ID 0x4846_4D01, so both
       would fail on the changed netlist.
     - medium
     - The test patch of eco1 changes the expected ID in the patched copies
       of both benches.
     - ``make checks-eco1`` on the changed layout in release 1.2's build of
       a827959 (scan shift and reset check pass).
   * - DR-32
     - A spare flop used for a new register has no scan input, so its logic
       cannot be tested through the 32 chains, and it forces a clock-tree
       exception.
     - medium
     - The change adds no flop; only spare gates are used.
     - In release 1.2's build of a827959: the frozen check of the eco1
       configuration with the clock tree kept and no exception (signoff-7,
       11 of 11), and scan shift through all 32 chains on the changed
       netlist (``make checks-eco1``).
   * - DR-33
     - The rebuilt base has no reference: a rebuild that drifted (another
       tool build or thread count) would pass the frozen check while the
       metal no longer fits the 1.1 base layers.
     - medium
     - SHA-256 digests of the 1.1 release build's finish DEF, GDS (dates
       zeroed) and netlist are kept with the change and quoted in the 1.1
       release record; the ECO stops when the rebuilt base differs.
     - In release 1.2's build of a827959: the base check (all three digests
       match) and ``make check-cases`` (``eco1_base_damaged``: one cell
       moved, the check stops).
   * - DR-34
     - Folding 1.2 into the main sources breaks CI in three ways: the lock
       check still holds the 1.1 RTL, flow and constraints, the patch step
       runs on files that already hold the change, and the eco1 limits go
       while they are still locked. The testbench, which must stay as 1.2
       released it, is not locked at all.
     - high
     - The locked set no longer holds the RTL, the flow, the constraints or
       the eco1 limits. It holds the locked limits of ``hilo_fhm``, 1.2's
       released testbench and model, and a testbench pending list of one
       row. One landing folds the change into the RTL and removes eco1's
       folder, configuration, make targets, CI step and damaged case. The
       README says that 1.2 builds from its own commit, and that its lock
       check fails there today against the moved locked set.
     - CI on that landing (lock, design and bench of ``hilo_fhm`` on the
       folded RTL); the README's release table.
   * - DR-35
     - The power goal works against the margin goals. It would take
       1.48 mW off 1.1's 29.58 mW, but 14.47 mW of that is SRAM, the flops'
       share is fixed, and the hold buffers (0.39 mW) and clock gates
       (0.24 mW) hold little (signoff-5's table by kind of cell). A lower
       insertion delay wants a stronger trunk, and more setup margin wants
       larger or faster cells.
     - high
     - No new locked power goal. 2.0 holds power at or below 1.1's
       29.6 mW. A trial at global route sets the budget by kind of cell,
       and the figure it shows becomes 2.0's goal in its configuration.
     - Power tables by kind of cell from the routed trial t1 (so_t1,
       29.33 mW, which set the goal of 29.4 mW) and from the release build
       (signoff-8), in the causes and release records of 2.0.
   * - DR-36
     - A lower insertion delay breaks the drop-in promise. The integration
       notes have the level above balance core_clk to the block's mean
       arrival (283.7 ps at SS), and in 2.0 that arrival moves 15 to 20 ps
       earlier.
     - medium
     - 2.0 is pin-compatible with 1.1, not timing-identical. The
       integration notes and the timing models give the new arrivals, and
       the level above re-times with 2.0's views.
     - The integration notes' clock tables from checks on rel20-1 and the
       views' check on it. The pin placer had moved 540 of 1.1's pins with
       the 2.0 netlist, so the floorplan now places every pin from a table
       of 1.1's pin boxes, and rel20-1's pins were compared with 1.1's one
       by one.
   * - DR-37
     - The floorplan and scan rules check holds 2.0's shape: utilization
       48 to 60%, channels 18 to 22 um, core height over width 0.5 within
       0.02. C at about 62% fails it, as would a ratio of 2.1. With
       placement and early checks alone in CI, C's re-stitched netlist
       would get no equivalence check and no rules check.
     - high
     - The check's thresholds come from each product's file. CI runs the
       equivalence check, the early checks and the rules check on C's
       placement too.
     - CI on 2ca9841 and 314332c (equivalence, early and rules checks of both placements); ``make check-cases``, where the rules check fails on
       damaged copies of both products' placements (an SRAM turned, another
       moved into its channel, a pass-through pin moved, a bus pin off its
       track, a chain cut), each against its own thresholds.
   * - DR-38
     - Both products share one stamp folder, so building one redoes the
       other's stages, and CI with both placements in a row runs past
       25 minutes.
     - medium
     - Each product has its own stamp, layout, report and hand-off folders
       under ``build/PRODUCT``, synthesis shared. CI synthesizes once and
       places both products side by side.
     - CI on a clean clone of 314332c: 886 s with both placements side by side, beside the release build's sign-off runs (release record of C1.0)
   * - DR-39
     - A new locked limits file for C would fail every landing's lock check
       until copied, and 2.0's own commit b5931e3 would fail its lock check
       for good.
     - medium
     - No new locked file. C's configuration ``hilo_fhm_c`` includes the
       block's locked limits, whose outline and power goals are maxima that
       C lies inside; C's own goals are in its configuration.
     - The lock check of ``hilo_fhm_c`` and of ``hilo_fhm`` on every CI run
       (both pass here with the locked set beside the checkout; CI's clean
       clone has no locked set, and the check then judges nothing).
   * - DR-40
     - 2.0's byte-for-byte rebuild would be checked only on full builds,
       while C's landings edit the shared floorplan, clock-tree and
       placement scripts.
     - medium
     - Once the shared flow reproduced rel20-1's finish DEF, GDS and
       netlist digests (rb20-1), the digests of 2.0's placed DEF and
       netlist were recorded from that rebuild and are compared on every CI
       run; ``make signoff`` compares the finish digests before sign-off.
     - CI's placed-digest comparison; ``make check-cases``
       (``digest_bad``: one placed cell moved, the check stops).
   * - DR-41
     - Pins at a pitch scaled to the new edge lengths leave the tracks (the
       pass-through pitch 0.128 x 0.8814 um is no multiple of the 0.064 um
       M6 track), and 2.0's AHB pins scaled fall below the SRAM row's top.
     - medium
     - Every pin on a whole track of its layer, at least two tracks from
       its neighbour; the bus keeps 0.128 um centred on the SRAM row; the
       AHB-Lite pins stand upward from the SRAM row's top, their span
       pressed to fit under the core's top.
     - The floorplan rules check on C (every signal pin on a whole track,
       none sharing one; AHB pins above the SRAM row) and its damaged case;
       the views' check on C's abstract.
   * - DR-42
     - The draw caps cannot finish the job: a draw weights each window by
       its signal wiring, so windows over the SRAMs and in the corners come
       up about 0.5% of the time, and judging every window would take
       hundreds of draws.
     - high
     - Judging every window is not the aim. Draws go on while the wiring
       estimate says a draw adds at least two windows, ten more per layout
       at most, with other work beside; the rest are listed with their
       chance per draw and what they hold.
     - draws-23: ten draws per layout found 61 new windows on 2.0 against
       55 estimated and 85 on C1.0 against 83; 81 and 66 unreached windows
       listed with their chance and what they hold
       (``runs/2026-12-22-hand-off-completeness.rst``).
   * - DR-43
     - A killed draw counts as judged and clean: the sign-off command writes
       every window clip before the deck runs and its report only at the
       end, and counting clips marks a stopped draw's windows judged.
     - high
     - ``scripts/drc_windows.py`` takes a draw only when its report exists,
       the drc check ran to a verdict and the layout's digests are the
       release's; any other draw is named and left out, and its seed is
       run again.
     - A finished draw of C1.0 (seed 3 again) with its report removed and a
       2.0 draw stopped after 8 minutes: both left out, the maps unchanged
       (``runs/2026-12-22-hand-off-completeness.rst``); ``tests/cases/drc_draw_bad`` in ``make check-cases``
       and CI.
   * - DR-44
     - The maps cannot be rebuilt from the repository when the script reads
       only draw folders, which live in build folders that do not last, and
       the release records keep counts per window, not each draw's windows.
     - medium
     - Each counted draw's window list (seed, layout digests, windows) is
       committed in ``runs/drc_draws.tsv``, which the script reads; the
       earlier draws were added from their folders and match the release
       records' maps.
     - ``make drc-map`` and ``make drc-map-c`` in CI on a clean clone with
       no draw folders: 183 of 325 after 2.0's seed 4 and 125 of 276 after
       C1.0's seed 2, as in the release records.
   * - DR-45
     - C's digest check could check 2.0's files: the digest targets named
       2.0's layout folder and digest file, and the ``-c`` suffix only set
       the product, so ``make placed-digests-c`` compared 2.0 with 2.0.
     - high
     - The targets take the product's layout folder and
       ``flow/products/PRODUCT.digests``; C's damaged case runs through
       ``make placed-digests-c`` with the damaged copy in C's layout folder.
     - ``tests/cases/digest_bad`` for both products fails through make on
       the DEF alone, naming C's layout folder and digest file; against the
       Makefile of 128b51f the same case passed the damaged copy (rbm-2,
       ``runs/2026-12-22-hand-off-completeness.rst``).

Lesser points folded into the plan for derivative C: its die has
23 x 12 = 276 windows of 10 um, so a DRC draw judges about 56; the outline's
50 steps are 2.16 um grid steps, 400 placement rows of 0.27 um; C's
placement density is a setting of its product file; the specification
states C's outline as the derivative's own requirement beside the block's
52% frozen with the RTL.

Lesser points folded into the plan for hand-off completeness: C1.0's
release record already gives its placed digests, which are the reference
rather than new ones from a rebuild; a draw's output folder must be one that
no sign-off run empties (``make signoff-c`` empties C's sign-off folder);
a stopped or failed draw does not count toward the caps, and its seed is
run again.
