Runs
====

One line per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and the constraints' uncertainty;
placement runs use placement parasitics. Hold is repaired only from the clock
tree on, so placement runs give no hold figure. Area is standard-cell area
without the SRAMs (5,617.9 um2 for the eight).

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - core_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - synth-d8
     - 2026-12-20-synthesis-depth
     - synthesis
     - -39 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 67,630
     - 14,815
   * - synth-d6
     - 2026-12-20-synthesis-depth
     - synthesis
     - -50 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,518
     - 14,490
   * - place-1
     - 2026-12-20-placement-timing
     - placement
     - -228.8
     - -6,070
     - not run
     - 0.097 (placer)
     - not run
     - 72,517
     - 10,796
   * - place-6
     - 2026-12-20-placement-timing
     - placement
     - +66.0
     - 0
     - not run
     - not recorded
     - not run
     - 71,080
     - 10,760
   * - place-8
     - 2026-12-20-placement-timing
     - placement
     - +66.7
     - 0
     - not run
     - not recorded
     - not run
     - 68,679
     - 10,309
   * - place-9
     - 2026-12-20-scan-chains
     - placement, chains whole
     - +104.8
     - 0
     - not run
     - 0.099 (placer)
     - not run
     - 68,380
     - 10,310
   * - place-10
     - 2026-12-20-scan-chains
     - placement, chains end on reset flops
     - +41.0
     - 0
     - not run
     - not recorded
     - not run
     - 68,450
     - 10,253
   * - place-11
     - 2026-12-20-clock-tree
     - placement, port buffers, frozen outline
     - +62.9
     - 0
     - not run
     - not recorded
     - not run
     - 69,482
     - 10,335
   * - cts-3
     - 2026-12-20-clock-tree
     - GDS (copy of place-8)
     - +51.4 (extracted)
     - 0
     - +10.3 (FF)
     - 0
     - 0 (router)
     - 74,147
     - 10,808
   * - route-2
     - 2026-12-20-power-grid-drc
     - detailed route, stopped
     - +25.1 (global route)
     - 0
     - +13.2 (FF)
     - 0
     - 108,764 (router, V8)
     - 74,233
     - 10,768
   * - route-3
     - 2026-12-20-signoff-1
     - GDS, full sign-off
     - +30.3 (extracted)
     - 0
     - +13.1 (FF)
     - 0
     - 0 (router); deck: see record
     - 74,250
     - 10,760
   * - route-4a
     - 2026-12-20-power-grid-drc
     - GDS, layout checks only
     - +33.7 (extracted)
     - 0
     - +10.1 (FF)
     - 0
     - deck: 41 markers, 2 rules
     - 74,207
     - 10,758
   * - route-4b
     - 2026-12-20-power-grid-drc
     - detailed route, stopped
     - not recorded
     - n/a
     - n/a
     - 0
     - 361 (router, V8)
     - n/a
     - n/a
   * - grid-1
     - 2026-12-20-power-grid-m7-m9
     - power grid, deck on the grid alone
     - not run
     - n/a
     - n/a
     - n/a
     - M5.W.3 196, M4.W.3 2 (grid alone)
     - n/a
     - n/a
   * - grid-2
     - 2026-12-20-power-grid-m7-m9
     - GDS, layout checks only
     - +28.1 (extracted)
     - 0
     - +12.2 (FF)
     - 0
     - sign-off drc: V1.S.3 78 in 65 windows
     - 74,235
     - 10,760
   * - grid-2e
     - 2026-12-20-power-grid-m7-m9
     - GDS, ECO stage on grid-2
     - +28.1 (extracted)
     - 0
     - +12.2 (FF)
     - 0
     - V1 rules: none on the whole die
     - 74,235
     - 10,760
   * - grid-3
     - 2026-12-20-power-grid-m7-m9
     - GDS, V1 keep-outs
     - +28.0 (extracted)
     - 0
     - +11.0 (FF)
     - 0
     - V1 rules: none on the whole die
     - 74,235
     - 10,760
   * - route-5 (signoff-3)
     - 2026-12-20-power-grid-m7-m9
     - GDS, full sign-off (make finish from d648335)
     - +61.7 (sign-off)
     - 0
     - +12.3 (FF, sign-off)
     - 0
     - 0 in 65 windows
     - 74,235
     - 10,760
   * - route-6 (signoff-4, release-1)
     - 2026-12-21-release-1
     - GDS, full sign-off from a clean checkout of a0100d0
     - +61.7 (sign-off)
     - 0
     - +12.3 (FF, sign-off)
     - 0
     - 0 in 3 draws of 65 windows
     - 74,235
     - 10,760
   * - tree-1
     - 2026-12-21-clock-gating
     - clock tree, 65 bank gates, one builder call
     - +2.2 (placement)
     - 0
     - -172.9 (FF, stage report)
     - n/a
     - n/a
     - 67,546
     - 10,295
   * - tree-2
     - 2026-12-21-clock-gating
     - clock tree, gates lifted by depth
     - +6.4 (placement)
     - 0
     - -120.6 (FF, stage report)
     - n/a
     - n/a
     - 66,232
     - 10,185
   * - tree-3
     - 2026-12-21-clock-gating
     - clock tree, gates lifted to the free mean
     - +4.1 (placement)
     - 0
     - -131.1 (FF, stage report)
     - n/a
     - n/a
     - 65,930
     - 10,149
   * - tree-4
     - 2026-12-21-clock-gating
     - clock tree, gated nets first, gates lifted
     - +1.5 (placement)
     - 0
     - -169.6 (FF, stage report)
     - n/a
     - n/a
     - 66,521
     - 10,229
   * - tree-5
     - 2026-12-21-clock-gating
     - clock tree, gated nets first
     - +6.3 (placement)
     - 0
     - -146.4 (FF, stage report)
     - n/a
     - n/a
     - 66,560
     - 10,250
   * - tree-1c
     - 2026-12-21-clock-gating
     - clock tree, builder may copy gates
     - +3.7 (placement)
     - 0
     - -169.5 (FF, stage report)
     - n/a
     - n/a
     - 67,521
     - 10,294
   * - tree-6
     - 2026-12-21-clock-gating
     - GDS, gated nets first, SRAM gates to the mean, taps padded
     - +39.8 (extracted)
     - 0
     - +11.2 (FF)
     - 0
     - router 0
     - 67,882
     - 10,323
   * - gated-1
     - 2026-12-21-clock-gating
     - GDS, all 161 bank gates
     - +30.5 (extracted)
     - 0
     - +11.2 (FF)
     - 0
     - router 0
     - 62,619
     - 9,949
   * - gated-2
     - 2026-12-21-hold-cells
     - GDS, route-stage hold only under 10 ps
     - +26.4 (extracted)
     - 0
     - -11.2 (FF)
     - 0
     - router 0
     - 60,889
     - 9,848
   * - gated-3
     - 2026-12-21-hold-cells
     - GDS, route-stage hold margin 20 ps
     - +25.0 (extracted)
     - 0
     - -8.9 (FF)
     - 0
     - router 0
     - 61,884
     - 9,905
   * - gated-4
     - 2026-12-21-hold-cells
     - GDS, spares, hold ECO on the extracted layout
     - +12.8 (extracted); +36.5 (sign-off)
     - 0
     - +5.7 (FF); +9.0 (sign-off)
     - 0
     - router 0; sign-off electrical fails on two scan inputs
     - 63,183
     - 10,035
   * - gated-5
     - 2026-12-21-hold-cells
     - GDS, clock-tree hold only under 15 ps
     - +14.6 (extracted)
     - 0
     - +5.9 (FF)
     - 0
     - router 0
     - 63,169
     - 10,033
   * - hb-1
     - 2026-12-21-hold-cells
     - GDS, only HB1 and HB2 for hold
     - +10.4 (extracted)
     - 0
     - +9.0 (FF)
     - 0
     - router 0
     - 65,266
     - 10,127
   * - gated-6
     - 2026-12-21-release-1-1
     - GDS, scan input buffers
     - +18.2 (extracted)
     - 0
     - +5.5 (FF)
     - 0
     - router 0
     - 62,934
     - 10,029
   * - gated-7 (signoff-5, release-2)
     - 2026-12-21-release-1-1
     - GDS, full sign-off from a clean checkout of a397a73
     - +18.2 (extracted); +29.8 (sign-off)
     - 0
     - +5.5 (FF); +10.0 (FF, sign-off)
     - 0
     - 0 in 6 draws of 65 windows; V1 deck 13 markers to 0 on the whole die
     - 62,934
     - 10,029
   * - eco1-1 (signoff-7, release-3)
     - 2026-12-21-eco1
     - GDS, metal-only change eco1 on gated-7, clean checkout of a827959
     - +8.9 (extracted); +27.4 (sign-off)
     - 0
     - +5.5 (FF); +10.0 (FF, sign-off)
     - 0 (incremental route of 31 nets)
     - 0 in the default draw; seed draws in the DRC record
     - 62,934
     - 10,029
   * - gated-7 with the 1.2 testbench (signoff-6)
     - 2026-12-21-bench-1-2
     - sign-off of the rebuilt 1.1 layout, same build
     - +18.2 (extracted); +29.8 (sign-off)
     - 0
     - +5.5 (FF); +10.0 (FF, sign-off)
     - 0
     - 0 in the default draw
     - 62,934
     - 10,029
   * - b20-1
     - 2026-12-21-release-2-0-causes
     - GDS, RTL with 1.2's change on the 1.1 flow
     - +17.5 (extracted)
     - 0
     - +9.4 (FF)
     - 0
     - router 0
     - 63,156
     - 10,041
   * - t1 (so_t1)
     - 2026-12-21-release-2-0-causes
     - GDS, AND-OR clock muxes, row-end straps, tree and scan_clk changes
     - +108.7 (extracted); +117.5 (sign-off)
     - 0
     - +8.2 (FF); +10.0 (FF, sign-off)
     - 0
     - router 0
     - 62,395
     - 9,878
   * - t2 (so_t2full)
     - 2026-12-21-release-2-0-causes
     - GDS, hold margins 5 and 10 ps; DRC draws seeds 1 to 4
     - +104.4 (extracted); +113.3 (sign-off)
     - 0
     - +5.1 (FF); +4.1 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw and four seed draws
     - 60,515
     - 9,774
   * - rel20-1 (signoff-8, release-4)
     - 2026-12-21-release-2-0
     - GDS, full sign-off from a clean checkout of b5931e3, pins as in 1.1
     - +124.5 (extracted); +131.7 (sign-off)
     - 0
     - +7.3 (FF); +5.1 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw and two seed draws (141 windows)
     - 60,082
     - 9,764
   * - rb20-1
     - 2026-12-22-derivative-c
     - GDS, 2.0 rebuilt by the flow shared with derivative C (3b847ce)
     - +124.5 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - router 0; finish DEF, GDS and netlist digests equal to rel20-1's
     - 60,082
     - 9,764
   * - c-1 (so_c1)
     - 2026-12-22-derivative-c
     - GDS, derivative C, lane band 28 um; sign-off stopped after 26 checks
     - +84.8 (extracted)
     - 0
     - +6.1 (FF)
     - 0 (31 congested places in the first global route)
     - router 0; 0 judged in the default draw; static drop VSS 3.23% (fails)
     - 60,406
     - 9,718
   * - t2 of derivative C
     - 2026-12-22-derivative-c
     - GDS, lane band 25.92 um
     - +99.9 (extracted)
     - 0
     - +5.2 (FF)
     - 0 (3 congested places in the first global route)
     - router 0
     - 60,316
     - 9,739
   * - c-3 (so_c3_ir)
     - 2026-12-22-derivative-c
     - GDS, t2 with the row-end straps mended (2ec1dd1)
     - +95.9 (extracted)
     - 0
     - +5.2 (FF)
     - 0
     - router 0; static drop VDD 0.80%, VSS 0.94%
     - 60,302
     - 9,736
   * - c-4 (so_c4_el)
     - 2026-12-22-derivative-c
     - GDS, port buffers kept (314332c)
     - +87.2 (extracted)
     - 0
     - +5.2 (FF)
     - 0
     - router 0; electrical 13 of 13
     - 60,307
     - 9,736
   * - relc-1 (signoff-c1, release-c1)
     - 2026-12-22-release-c1-0
     - GDS, derivative C, full sign-off from a clean checkout of 314332c
     - +87.2 (extracted); +97.1 (sign-off)
     - 0
     - +5.2 (FF); +4.5 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw and two seed draws (125 of 276 windows)
     - 60,307
     - 9,736
   * - rb20-2 (signoff-9)
     - 2026-12-22-release-c1-0
     - GDS, 2.0 rebuilt in the same checkout, finish digests equal to rel20-1's
     - +124.5 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - router 0; seeds 3 and 4 on rb20-1 (183 of 325 windows with rel20-1's)
     - 60,082
     - 9,764
   * - rbm-2
     - 2026-12-22-hand-off-completeness
     - GDS of both products rebuilt from the main line (af143ec); all five digests of each equal to the release records'
     - n/a (layouts identical to rel20-1 and relc-1)
     - n/a
     - n/a
     - 0
     - n/a
     - 60,082; 60,307
     - 9,764; 9,736
   * - draws-23
     - 2026-12-22-hand-off-completeness
     - DRC seed draws on the release layouts: C1.0 seeds 3 to 12, 2.0 seeds 5 to 14
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; 244 of 325 windows judged on 2.0 (15 draws), 210 of 276 on C1.0 (13 draws)
     - n/a
     - n/a
   * - ci-23
     - 2026-12-22-hand-off-completeness
     - CI (``.ci/run``) on a clean clone of 03d50e6 with an empty HOME: both products placed, both placed digests equal, both damaged digest cases failing through make, both DRC maps from the table (244 of 325, 210 of 276), the draw case, equivalence, early checks, floorplan rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-pre
     - 2026-12-23-release-2-1
     - testbench on the RTL of 84ecb53: five of five runs fail at bit 0 of a hyperframe's first payload word against the model with clause 49 headers; with the header mend alone, rearm, pair and rejoin fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - b21-1 (pre21)
     - 2026-12-23-release-2-1
     - GDS, 2.1 from 8df500d; sign-off without the bench checks
     - +118.3 (extracted)
     - 0
     - +5.8 (FF); -2.2 (FF, shift, sign-off)
     - 0
     - router 0
     - 60,194
     - 9,804
   * - bc11-1 (prec11)
     - 2026-12-23-release-2-1
     - GDS, C1.1 from 8df500d; sign-off without the bench checks
     - +116.6 (extracted)
     - 0
     - +5.4 (FF); slack 48 of 48 in sign-off
     - 0
     - router 0
     - 60,778
     - 9,815
   * - b21-2 (signoff-10a)
     - 2026-12-23-release-2-1
     - GDS, 2.1 with the scan_in hold guard (df49a65); sign-off stopped
     - +115.8 (extracted)
     - 0
     - +5.2 (FF); -0.1 (FF, shift, sign-off)
     - 0
     - router 0
     - 60,079
     - 9,772
   * - bc11-2 (signoff-c2a)
     - 2026-12-23-release-2-1
     - GDS, C1.1 with the scan_in hold guard; sign-off stopped with 2.1's
     - +98.9 (extracted)
     - 0
     - +5.7 (FF)
     - 0
     - router 0
     - 61,243
     - 9,856
   * - b21-3 (signoff-10b)
     - 2026-12-23-release-2-1
     - GDS, 2.1 with the guard on every shift input in the layout constraints (1c3dfd6)
     - +86.5 (extracted); +92.8 (sign-off)
     - 0
     - +5.2 (FF); +5.8 (FF, sign-off)
     - 0
     - 0 judged in the default draw
     - 60,022
     - 9,769
   * - bc11-3 (signoff-c2b)
     - 2026-12-23-release-2-1
     - GDS, C1.1 with the same constraints; 3,614 hold cells, power 29.567 mW
     - +84.1 (extracted)
     - 0
     - +5.5 (FF)
     - 0
     - 0 judged in the default draw
     - 61,348
     - 9,873
   * - rel21-1 (signoff-10)
     - 2026-12-23-release-2-1
     - GDS, release 2.1 from 938b0e1 (guard at the ECO stage); SIGNOFF FAIL on the power goal alone (29.53 mW)
     - +118.3 (extracted); +125.4 (sign-off)
     - 0
     - +7.8 (FF); +7.1 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw (65 of 325 windows)
     - 60,232
     - 9,806
   * - relc11-1 (signoff-c2)
     - 2026-12-23-release-2-1
     - GDS, release C1.1 from 938b0e1; SIGNOFF PASS
     - +116.6 (extracted); +133.1 (sign-off)
     - 0
     - +5.5 (FF); +3.5 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw (56 of 276 windows)
     - 60,790
     - 9,815
   * - rbm-3 (p20)
     - 2026-12-23-release-2-1
     - 2.0 and C1.0 rebuilt from af143ec in a second checkout, every digest equal to the release records'; power of 2.0 on the workload
     - n/a (identical to rel20-1 and relc-1)
     - n/a
     - n/a
     - 0
     - n/a
     - 60,082; 60,307
     - 9,764; 9,736
   * - draws-30
     - 2026-12-23-release-2-1
     - DRC seed draws 1 to 3 on rel21-1 and on relc11-1, beside the default draws of signoff-10 and signoff-c2
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; 165 of 325 windows judged on 2.1 (4 draws), 147 of 276 on C1.1 (4 draws)
     - n/a
     - n/a
   * - ci-30, rbm-4
     - 2026-12-23-release-2-1
     - CI (``.ci/run``) on a clean clone of 130c792 with an empty HOME, passed in 668 s; then in the same clone both layouts to GDS, every finish and placed digest equal to ``flow/products/``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 60,232; 60,790
     - n/a
   * - release-c2
     - 2026-12-23-release-2-1
     - sign-off of relc11-1 under the release bars, alone on the machine: SIGNOFF PASS, 29 passed, record 19 of 19
     - +133.1 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - 0
     - 0 judged in the default draw
     - 60,790
     - 9,815
   * - t1-tree
     - 2026-12-23-clock-tree-power
     - clock-tree stage on rel21-1's placement: taps built with gates as plain sinks, each gate lifted up its branch; stopped (core_clk skew 139.7 ps, latest 374.9 ps on placement parasitics)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - t2-tree
     - 2026-12-23-clock-tree-power
     - GDS of both products from rel21-1's and relc11-1's placements, free banks built with the gated banks; power 29.438 mW (2.1) and 29.801 mW (C)
     - +74.0 (extracted); +84.2 (sign-off)
     - 0
     - +6.8 (FF); +5.3 (FF, sign-off)
     - 0
     - router 0
     - 60,101
     - 9,757
   * - t3-tree
     - 2026-12-23-clock-tree-power
     - the same with the free banks built in a run of their own (7b0181c); power 29.051 mW (2.1) and 29.015 mW (C)
     - +86.0 (extracted); +96.9 (sign-off)
     - 0
     - +5.1 (FF); +4.4 (FF, sign-off)
     - 0
     - router 0
     - 59,825
     - 9,739
   * - rel21-2 (signoff-11)
     - 2026-12-23-clock-tree-power
     - GDS, release 2.1 from 7b0181c; SIGNOFF PASS, 28 passed, power 29.05 mW
     - +86.0 (extracted); +96.9 (sign-off)
     - 0
     - +5.1 (FF); +4.4 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw (65 of 325 windows)
     - 59,825
     - 9,739
   * - relc11-2 (signoff-c3)
     - 2026-12-23-clock-tree-power
     - GDS, release C1.1 from 7b0181c (replaces relc11-1); SIGNOFF PASS, 28 passed, power 29.01 mW
     - +95.9 (extracted); +104.7 (sign-off)
     - 0
     - +5.7 (FF); +3.7 (FF, sign-off)
     - 0
     - router 0; 0 judged in the default draw (56 of 276 windows)
     - 60,243
     - 9,769
   * - release-5, release-c3
     - 2026-12-23-clock-tree-power
     - sign-off of rel21-2 and relc11-2 under the release bars, side by side: SIGNOFF PASS, 29 passed each, record 18 of 18 (2.1) and 19 of 19 (C1.1)
     - +96.9; +104.7 (sign-off)
     - 0
     - +4.4; +3.7 (FF, sign-off)
     - 0
     - 0 judged in the default draws
     - 59,825; 60,243
     - 9,739; 9,769
   * - draws-34
     - 2026-12-23-clock-tree-power
     - DRC seed draws 4 and 5 on rel21-2 and on relc11-2, beside the default draws of signoff-11 and signoff-c3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; 138 of 325 windows judged on 2.1 (3 draws), 121 of 276 on C1.1 (3 draws)
     - n/a
     - n/a
   * - rbm-5
     - 2026-12-23-clock-tree-power
     - rel21-2 and relc11-2 rebuilt by make in a clean clone of 58c063a on the successor machine, every finish and placed digest equal to ``flow/products/``
     - n/a (identical to rel21-2 and relc11-2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,825; 60,243
     - 9,739; 9,769
   * - draws-35
     - 2026-12-23-clock-tree-power
     - DRC seed draws 6 to 8 on rel21-2 and on relc11-2 in rbm-5's clone, each checked against the release digests first
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 judged markers in every draw; 198 of 325 windows judged on 2.1 (6 draws), 127 never; 170 of 276 on C1.1 (6 draws), 106 never
     - n/a
     - n/a
   * - ci-35
     - 2026-12-23-clock-tree-power
     - CI (``.ci/run``) on a clean clone of 16318e4 with an empty HOME under ``env -i``, passed in 1,006 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
