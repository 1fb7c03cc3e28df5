Scan chains whole after placement
=================================

The floorplan and scan rules check (``scripts/check_floorplan.tcl``) failed
on place-8::

    FAIL 13108 flops in the chain list, 13932 scan flops in the design
    FAIL chain 0 breaks before u_elastic_buffer_1.read_select[0]$_SDFFE_PP1P_
    FAIL chain 12 breaks before u_core_path.u_lane_path_6.u_lane_store.start_fits$_DFF_P_

Timing repair ran on stitched chains and split the flops' QN nets with
inverter pairs, reusing functional inverters, so some scan inputs hung two
gates behind the previous flop. The chain still shifted, but it was no
longer a wire, and later repairs could have rewired it further. The 13,108
was the check's own count, which stopped at each break. Separately, the
timer names bit-indexed flops ``meta[0]`` where the database names them
``meta\[0\]``, so the stitcher's rule against ending a chain on a
synchronizer's first stage saw only the scalar ones.

Chains are now stitched after timing repair; only a sizing and Vt pass
follows, which cannot rewire them. The check maps names through the timer,
counts every row, and reports flops missing from every chain; its bad-input
case now also cuts chain 5 and must fail on it.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - longest
   * - core_clk
     - 9,810
     - 21
     - 468
   * - hclk
     - 1,050
     - 3
     - 350
   * - rx_clk_0 to rx_clk_7
     - 384 each
     - 1 each
     - 384

21 and 3 chains, against the plan's about 22 and 2, give the shortest
longest chain. The stitch costs core_clk about 9 ps at placement; the sizing
pass after it brought the WNS to +104.8 ps (place-9), for 0.4% more cell
area and 2,475 Vt swaps.

From the rules check on place-9::

    ok   utilization 53.2%
    ok   core 244.9 x 123.1 um
    ok   pair 0 MY and R0 around a 20.00 um channel
    ok   pt_out level with pt_in, centred on the SRAM row
    ok   32 chains, 13932 flops, one clock each, none over 700, none ending on a synchronizer

Not yet run on these chains: the scan-shift simulation, and shift-mode hold
at the fast corner, which only the clock tree makes meaningful.
