First bench runs on the RTL
===========================

The top-level testbench, written from the specification, ran its five runs
on the whole RTL in Verilator (bench-1). Groups passed; workload, errors,
resets and rejoin failed::

    BENCH FAIL 133546.5 ns: lane 7: hyperframe 3 start dwell moved by 9.7 cycles since release
    FIGURE odu_fill_permille 479.0
    FIGURE lane_latency_cycles 46.27
    FIGURE monitor_error_cycles 0.484

Every failure traced back to the scheduler. It masked a lane's request in
the cycle of its grant, because the lane reloads its word register on that
edge, so a lane's payload word could never follow its own overhead word:
workload lane 7 sent its overhead word in cycle 71073, nothing in 71074 and
its payload word in 71075. Its round-robin pointer also kept the lanes
below the last pick instead of above it, so after serving lane 5 it served
lanes 0 to 3 ahead of lanes 6 and 7, and lane 7 waited 13 cycles twelve
times a hyperframe. Together they moved lane 7's first start by 9.7 cycles
against its later ones. The pacing itself was right: every first start
word was due 17.0 cycles after its mark was read and every later one at
15.9. A lane that had stopped also still offered the word it held.

A granted lane now offers its next word in the cycle of its grant, the
pointer keeps the lanes above the pick, and a stopped lane offers nothing
(bench-2). The specification then settled a point the bench had found open:
after a realign the group waits for the next hyperframe, and the rejoin run
was lengthened to check that (bench-3).

.. list-table::
   :header-rows: 1

   * - run
     - bench-1
     - bench-2
     - bench-3
   * - workload
     - 2 failures
     - pass
     - pass
   * - groups
     - pass
     - pass
     - pass
   * - errors
     - 3 failures
     - pass
     - pass
   * - resets
     - 5 failures
     - pass
     - pass
   * - rejoin
     - 9 failures
     - 6 failures (realign expected at once)
     - pass
   * - lane_latency_cycles (limit 56)
     - 46.27
     - 46.18
     - 46.18

From the sign-off command's bench check on bench-3::

    PASS  bench        18 of 18 items passed, 112 s
    figures: bench_odu_fill_permille=479 bench_lane_latency_cycles=46.18 bench_monitor_error_cycles=0.484

Coverage then reached 100% of 844 lines and 382 branches, with two
exclusions (the scan arm of the clock mux, and a state code that is never
assigned), and mutants 26 of 30 over all modules and 17 of 20 in control
logic. Seven survivors have no test yet; they are listed in the open items.
