First placements: closing core_clk at placement
===============================================

Placed timing is judged at the slow corner with placement parasitics, scan
flops swapped in, 5% derates and the flow constraints' uncertainty, against
the aim of core_clk WNS no worse than -47 ps (5% of the period). Each row is
a run of ``make place`` on the full design.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS (ps)
     - worst endpoints
   * - place-1
     - first placement, repair_design only
     - -228.8 (TNS -6,070)
     - elastic-buffer read register, 112 of 120 failing ends
   * - place-2
     - one-hot read select in the elastic buffer
     - -188.0
     - read register again, through the empty test's enable
   * - place-3
     - timing repair added to the place stage
     - -115.6
     - read register, cells pulled back into the lane fences
   * - place-4
     - all modules kept in synthesis (built once for all places)
     - -56.6, rx clocks -1,373
     - lane receiver logic built for a guessed share of the period
   * - place-5
     - only lane receiver and elastic buffer kept, each built in place
     - -1,067.8
     - transcoder, after 2,200 cells were pushed out of the channels
   * - place-6
     - channel density caps removed
     - +66.0
     - none
   * - place-7
     - EB_DEPTH 6
     - -160.0
     - delay monitor behind pass-through repeaters stacked in a margin
   * - place-8
     - pass-through flops fixed beside their pins, no margin fences
     - +66.7
     - none

place-1. The read register of every elastic buffer loaded through an 8:1
multiplexer per bit with a binary address and an enable from the empty
test, all in one cycle::

    u_elastic_buffer_3.read_address[2] -> ... rebuffer2484 (fanout 16)
      -> OA332x1 -> OA331x1 -> AO21x1 -> OAI21x1 -> rd_entry[9]/D
    slack -228.75 (VIOLATED)

The read select became a one-hot register, so the multiplexer is one AND-OR
level, and the fill is counted from a registered binary copy of the
pointer (place-2). The rest of the miss was fanout that only timing repair
fixes, so the place stage now runs it (place-3).

place-3 to place-5. The lane fences held only registers, since flat
synthesis names the logic between them freely, and legalization pulled the
gates that repair had moved back across the die. Keeping the lane receiver
and elastic buffer apart in synthesis gave their cells the instance path;
keeping every module apart (place-4) starved the lane receivers of time,
while keeping just those two, each built in place (place-5), did not. In
place-5 legalization moved 2,199 cells up to 144 um, most of them out of the
channels, whose 40% density cap global placement had honoured but
legalization treated as a wall. The plan puts lane logic in the channels, so
the caps went (place-6: average displacement 0.3 um, core_clk +66 ps).

place-7 and place-8. With the pass-through stages in margin fences, timing
repair put the stage-to-stage repeaters into the same fences and
legalization stacked them at x = 16.2 um, 140 um from where repair had put
them::

    rebuffer3509  159.56, 62.68 -> 16.20, 62.64  (BUFx3)
    u_core_path.u_lane_path_1.u_delay_monitor.mark_compensation[1]/D
    slack -160.03 (VIOLATED)

Each pass-through flop is now fixed in its margin at its pin's height and
belongs to no fence, so the repeaters stay where repair puts them
(place-8: core_clk +66.7 ps, every other clock met by more than 1 ns).

Unchecked here: hold (repaired only after the clock tree), routing
congestion, and the scan chains, which the rules check found broken in
place-8 and which are mended separately.
