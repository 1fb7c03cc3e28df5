# Hilo-FHM

Hilo-FHM is the client-to-line fronthaul mapper of our OTN fronthaul chip.
It takes eight CPRI option 7 lanes (9.8304 Gbit/s, 8b/10b) from two 4T4R
radios, each on its own recovered 245.76 MHz clock, closes them into a
1.0625 GHz core clock, transcodes each to 64b/66b, deskews and aligns the
lanes of each radio in per-lane SRAM stores, and maps each lane into its own
ODUflex stream by bit-synchronous mapping. The eight streams leave on one
128-bit output toward the ODU multiplexer. The block also carries a 264-bit
bus through two register stages and has an AHB-Lite slave for configuration,
status and a per-lane delay monitor. It is one flat ASAP7 block of about
60,000 routed cells and eight 256x64 SRAMs, with a clock gate on every
register bank of 16 flops or more.

<img src="doc/layout_units.png" width="49%" alt="Placement by unit: lane tiles along the south edge, SRAM row with the transcoder and gearbox logic in its channels, stores, mappers, delay monitors and registers in the north band"> <img src="doc/layout_routed.png" width="49%" alt="Routed layout with the M7 and M9 supply straps">

Release 2.0 above: the left picture colours each cell by its unit: lane receivers and elastic
buffers (blue, south edge), transcoders and gearboxes (green, in the SRAM
channels), lane stores (teal), mappers and scheduler (orange), delay
monitors (yellow), registers (red), pass-through stages (brown, at both
ends of the SRAM row), clock gates and buffers (black) and spare cells
(magenta), with the SRAMs in pale blue. The right one shows the supply
straps over the cells.

**Status: two products signed off.** Release 2.0 (`hilo_fhm`) keeps the
outline frozen with the RTL, 248.832 x 127.440 um, and is rebuilt byte for
byte by the shared flow: from a clean checkout of commit 314332c its
finish DEF, GDS and netlist equal the digests of 2.0's release record and
`make signoff` gives SIGNOFF PASS (signoff-9). Derivative C (`hilo_fhm_c`)
is the same netlist in a die a fifth smaller, 225.072 x 112.320 um, for a
chip floorplan that gives the mapper less area; release C1.0 gives SIGNOFF
PASS from the same checkout (signoff-c1, 27 passed) and under the release
bars (release-c1: SIGNOFF PASS, 29 passed, all 19 recorded figures held).
Every own check passes on both layouts.

<img src="doc/core_clk_tree.png" width="49%" alt="core_clk nets of release 2.0 over the SRAM row"> <img src="doc/c_core_clk_tree.png" width="44%" alt="core_clk nets of derivative C over the SRAM row">

The pictures show every core_clk net of 2.0 (left) and of C (right, to the
same scale), from the mux above the SRAM row through the trunk and the ten
taps to the registers, with the SRAMs in pale blue.

<img src="doc/c_layout_units.png" width="49%" alt="Derivative C placement by unit: lane tiles along the south edge, SRAM row with narrower channels, north band"> <img src="doc/c_layout_routed.png" width="49%" alt="Derivative C routed, with the M7 and M9 supply straps">

Derivative C by unit (left, colours as above) and routed (right).

## Products

| | release 2.0 | derivative C |
|---|---|---|
| sign-off configuration | `signoff/hilo_fhm.toml` (`hilo_fhm`) | `signoff/hilo_fhm_c.toml` (`hilo_fhm_c`) |
| product file of the flow | `flow/products/hilo_fhm.tcl` | `flow/products/hilo_fhm_c.tcl` |
| die | 248.832 x 127.440 um, 31,711 um2 | 225.072 x 112.320 um, 25,280 um2 (79.7%) |
| SRAM channels, lane band | 20 um, 28 um | 17.712 um, 25.92 um |
| make targets | `make signoff`, `checks`, `handoff`, ... | the same with `-c`: `make signoff-c`, `checks-c`, `handoff-c`, ... |
| build folder | `build/hilo_fhm/` | `build/hilo_fhm_c/` |
| release | 2.0 (b5931e3), rebuilt to its digests | C1.0 (314332c) |

Both configurations include the block's locked limits
(`signoff/hilo_fhm.limits.toml`) and the shared part
(`signoff/hilo_fhm_shared.toml`: modes, SRAM model, scan, crossings,
coverage); each adds its own files and goals. Synthesis (`build/synth`) is
shared, since the netlist is the same.

## Targets and results of derivative C

Every figure below comes from one build of commit 314332c from a clean
checkout with an empty build folder (see Releases): C's layout relc-1,
its sign-off run signoff-c1 (both modes, SS and FF, extracted parasitics, 5%
OCV), the own checks on it (`make checks-c`), its hand-off views' check
and the release run release-c1. `runs/2026-12-22-release-c1-0.rst` is the
record, and `runs/2026-12-22-derivative-c.rst` the record of the flow
change and of C's trials.

| target | limit | result | run |
|---|---|---|---|
| die area, ratio | at most 25,369 um2, 1.9 to 2.1 (C's goals) | 25,280 um2 (225.072 x 112.320 um), 2.004 | signoff-c1 |
| core_clk setup at SS (941 ps, 30 ps uncertainty), both modes | at least 47 ps (C's goal) | +97.1 ps (func), +363.2 ps (shift) | signoff-c1 |
| hold at FF (8 ps uncertainty), both modes | slack >= 0 | +4.5 ps (func and shift) | signoff-c1 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack >= 0 | met, slack check 48 of 48 | signoff-c1 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | signoff-c1 |
| core_clk insertion and skew, SS | 320 ps, 50 ps | 288.4 ps, 34.3 ps (SRAM clock pins included) | checks-c |
| core_clk insertion and skew, FF | 320 ps, 50 ps | 189.9 ps, 26.7 ps | checks-c |
| each rx_clk insertion and skew, SS | 350 ps, 80 ps | at most 183.2 ps, 14.8 ps | checks-c |
| each rx_clk insertion and skew, FF | 350 ps, 80 ps | at most 113.9 ps, 17.8 ps | checks-c |
| port registers from the mean core_clk arrival | 47 ps | at most 8.8 ps at SS, 3.6 ps at FF, 0 of 660 over | checks-c |
| Gray pointer bit path, every lane | under 700 ps | 209.5 ps at SS, 97.1 ps at FF | checks-c (Gray-bus report) |
| Gray pointer arrival spread at the synchronizer | at most 100 ps | 73.8 ps at SS (lane 6), 32.7 ps at FF | checks-c (Gray-bus report) |
| hold cells | at most 3,600 | 2,795 | checks-c |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | signoff-c1 bench |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | signoff-c1 bench |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | signoff-c1 bench |
| workload power | at most 29.4 mW (C's goal) | 28.86 mW | signoff-c1 |
| SLVT share of cells | at most 25% | 2.56% (1,542 of 60,307) | checks-c |
| static IR drop per rail | at most 1.5% (C's goal; the specification's limit is 3%) | VDD 0.81%, VSS 0.94% (typical corner, 1.5 mW per SRAM on top) | signoff-c1 |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers in the default draw and two `--seed` draws, 125 of the 276 windows judged | signoff-c1 and `--seed` runs |
| LVS | clean | pass | signoff-c1 |
| cells | as 2.0 | 51,723 synthesized, 60,307 routed; the sign-off command's utilization 64.8% | signoff-c1 |
| spare cells | about 1% by unit | 702 in 78 groups, as 2.0 | relc-1 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469; shift passes through all | checks-c |
| four-state reset check | no control output unknown | pass | checks-c |
| pins | 2.0's edges and order, every pin on a whole track | 1,162 signal pins, all on tracks, none sharing one; floorplan rules check passes | `make check-placed-c`, views' check |
| every rail end's stack | within 2.7 um | 4,800 of 4,800 rail ends | `make check-placed-c` |
| coverage, mutants | as 2.0 | 100% of lines and branches; 93.3% and 95% | signoff-c1 |
| timing models against the block | within 3 ps | largest difference 1.7 ps at SS, 0.9 ps at FF (late clock-to-output of hrdata[11]) | views' check on relc-1 |

## Release 2.0 against derivative C

Both from the same checkout of 314332c: 2.0's layout equals rel20-1
(its three finish digests match), and its sign-off signoff-9 gives the same
figures as signoff-8.

| item | 2.0 (rel20-1) | C target | C1.0 (relc-1) | runs |
|---|---|---|---|---|
| die area | 31,711 um2 | at most 25,369 um2, ratio 1.9 to 2.1 | 25,280 um2, 2.004 | signoff-8; signoff-c1 |
| setup at SS, func / shift | +131.7 ps / +307.4 ps | at least +47 ps | +97.1 ps / +363.2 ps | signoff-8 (signoff-9); signoff-c1 |
| hold at FF, func / shift | +8.7 ps / +5.1 ps | slack at least 0 | +4.5 ps / +4.5 ps | signoff-8 (signoff-9); signoff-c1 |
| core_clk insertion, skew at SS | 292.3 ps, 31.0 ps | at most 320 ps, 50 ps | 288.4 ps, 34.3 ps | checks on rel20-1; checks-c on relc-1 |
| core_clk insertion, skew at FF | 193.6 ps, 23.5 ps | at most 320 ps, 50 ps | 189.9 ps, 26.7 ps | the same |
| worst rx_clk insertion, skew (SS; FF) | 202.7, 19.3 ps; 128.4, 21.4 ps | at most 350 ps, 80 ps | 183.2, 14.8 ps; 113.9, 17.8 ps | the same |
| port registers from the mean core_clk arrival | 6.8 ps | at most 47 ps | 8.8 ps | the same |
| Gray pointer bits, spread at SS (FF) | 223.2 ps, 61.2 ps (104.0, 26.6 ps) | under 700 ps, at most 100 ps | 209.5 ps, 73.8 ps (97.1, 32.7 ps) | the same |
| hold cells | 2,389 | at most 3,600 | 2,795 | the same |
| static drop VDD / VSS | 0.81% / 0.80% | at most 1.5% | 0.81% / 0.94% | signoff-8; signoff-c1 |
| workload power | 29.20 mW | at most 29.4 mW | 28.86 mW | signoff-8; signoff-c1 |
| SLVT share | 2.61% | at most 25% | 2.56% | checks on rel20-1; checks-c on relc-1 |

Every target of C is met by the released layout, so none is listed after
three attempts. Against 2.0 the smaller die costs 34.6 ps of setup at SS,
406 more hold cells and 12.6 ps more Gray spread at SS; the block draws
0.34 mW less in the workload.

## Targets and results of release 2.0

Every figure below comes from one build of commit b5931e3 from a
clean checkout with an empty build folder (`make signoff THREADS=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`, then `make handoff THREADS=4`): the
layout rel20-1, the sign-off run signoff-8 on it (both modes, SS and FF,
extracted parasitics, 5% OCV), the own checks on it (`make checks`) and the
release run release-4. `runs/runs.rst` lists the
runs and `runs/` holds a record of each.

| target | limit | result | run |
|---|---|---|---|
| core_clk setup at SS (941 ps, 30 ps uncertainty), both modes | at least 47 ps (2.0 goal) | +131.7 ps (func, from `group_mode[0]` to lane path 2's mapper), +307.4 ps (shift) | signoff-8 |
| hold at FF (8 ps uncertainty), both modes | slack >= 0 | +8.7 ps (func), +5.1 ps (shift) | signoff-8 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack >= 0 | met, slack check 48 of 48 | signoff-8 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | signoff-8 |
| core_clk insertion and skew, SS | 320 ps, 50 ps (2.0 target) | 292.3 ps, 31.0 ps (SRAM clock pins included) | checks |
| core_clk insertion and skew, FF | 320 ps, 50 ps (2.0 target) | 193.6 ps, 23.5 ps | checks |
| each rx_clk insertion and skew, SS | 350 ps, 80 ps | at most 202.7 ps, 19.3 ps | checks |
| each rx_clk insertion and skew, FF | 350 ps, 80 ps | at most 128.4 ps, 21.4 ps | checks |
| port registers from the mean core_clk arrival | 47 ps | at most 6.2 ps at SS, 6.8 ps at FF, 0 of 660 over | checks |
| Gray pointer bit path, every lane | under 700 ps | 223.2 ps at SS (lane 7), 104.0 ps at FF; 2.0's records had given lane 6's 204.5 ps and 94.8 ps | checks (Gray-bus report; read again on rb20-2) |
| Gray pointer arrival spread at the synchronizer | at most 100 ps (2.0 target) | 61.2 ps at SS, 26.6 ps at FF | checks (Gray-bus report) |
| hold cells | at most 3,600 (2.0 target) | 2,389 | checks |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | signoff-8 bench |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | signoff-8 bench |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | signoff-8 bench |
| workload power | at most 29.4 mW (2.0 goal) | 29.20 mW | signoff-8 |
| SLVT share of cells | at most 25% | 2.61% (1,568 of 60,082) | checks |
| static IR drop per rail | at most 1.5% (2.0 goal; the specification's limit is 3%) | VDD 0.81%, VSS 0.80% (typical corner, 1.5 mW per SRAM on top) | signoff-8 |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers in the default draw and in two `--seed` draws, 141 of the 325 windows judged | signoff-8 and `--seed` runs |
| LVS | clean | pass | signoff-8 |
| die area (frozen outline) | at most 31,712 um2 | 31,711 um2 (248.832 x 127.440 um), pins and outline as in 1.1 | signoff-8 |
| cells | planned 50,000, corrected to about 66,000 | 51,723 synthesized, 60,082 routed | signoff-8 |
| spare cells | about 1% | 702 in 78 groups | rel20-1 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469; shift passes through all | checks |
| four-state reset check | no control output unknown | pass | checks |
| coverage | every line and branch or a listed reason | 100% of 846 lines and 356 branches, 1 point excluded with its reason | signoff-8 |
| mutants | at least 85% (all), 70% (control) | 93.3% (28 of 30), 95% (19 of 20, 2 more proved equivalent) | signoff-8 |
| timing models against the block | within 3 ps | largest difference 1.5 ps at SS, 0.8 ps at FF (hold of pt_in[104] and pt_in[114]) | views' check on rel20-1 |
| elastic buffer order, fill and Gray steps | proved | k-induction passes at depths 6 and 12, 17 fault tasks fail | `make formal` |

## Release 2.0 against 1.1

| item | 1.1 (1.2 where it differs) | 2.0 target | 2.0 | runs |
|---|---|---|---|---|
| core_clk insertion, skew at SS | 339.5 ps, 50.4 ps | at most 320 ps, 50 ps | 292.3 ps, 31.0 ps | checks on gated-7; checks on rel20-1 |
| setup at SS, both modes | +29.8 ps (+27.4 ps in 1.2) | at least +47 ps | +131.7 ps (func), +307.4 ps (shift) | signoff-5 (signoff-7); signoff-8 |
| hold cells | 5,238 | at most 3,600, hold met at FF | 2,389, hold +8.7 ps (func) and +5.1 ps (shift) at FF | hold-cell count on gated-7; checks and signoff-8 |
| static IR drop | VDD 2.18%, VSS 2.08% | at most 1.5% per rail | VDD 0.81%, VSS 0.80% | signoff-5; signoff-8 |
| Gray pointer spread | 118.8 ps SS, 46.5 ps FF | at most 100 ps, bits under 700 ps | 61.2 ps SS, 26.6 ps FF, bits at most 223.2 ps | checks on gated-7; checks on rel20-1 |
| workload power | 29.58 mW | at most 29.6 mW, and the trial's 29.4 mW | 29.20 mW | signoff-5; signoff-8 (trial t1: 29.33 mW) |

Every other clock figure stays within the specification's limits. Against
1.1's own figures, insertion and skew are lower for every clock at both
corners but one: the worst rx_clk skew at SS is 19.3 ps (rx_clk_5) against
18.9 ps in 1.1 (rx_clk_2). The port registers' offsets from the mean
core_clk arrival moved within the 47 ps allowed (6.2 ps at SS and 6.8 ps at
FF, against 7.3 ps and 3.6 ps).

## What 2.0 changed

The causes and every trial are in `runs/2026-12-21-release-2-0-causes.rst`.

- Clock muxes. Each is one AND-OR cell instantiated in the RTL, with each
  clock on one input. A generic mux mapped to an OA222 with the functional
  clock on two inputs, whose early and late arcs differed by 21.5 ps at SS.
  The locked testbench passes on it, and the placed netlist is equivalent.
- Clock tree. The builder's lone root buffer behind a bank gate is removed
  (148 of 161), the SRAM gates are lifted after the taps are padded and aim
  10 ps ahead of the mean, and scan_clk is evened out in front of the lane
  and bus muxes, so that in shift every domain sees it at the core
  registers' mean.
- Hold repair. Margins of 5 ps at the clock tree and 10 ps at global route
  (15 and 20 ps before), the ECO stage mending the last ends on the
  extracted layout. Setup repair works to a 40 ps margin.
- Pins. The floorplan places every pin from a table of 1.1's pin boxes
  (`flow/pins_1_1.tsv`, written by `scripts/pin_table.py` from 1.1's finish
  DEF), since the pin placer had moved 540 pins with the 2.0 netlist.
- Power grid. An M7 strap with its stacks at each of the 12 row ends whose
  first stack of a net stood more than 2.7 um in; every rail end now has a
  stack within 2.42 um.
- Own checks. The clock report fails core_clk above 320 ps or 50 ps, the
  Gray-bus report a spread above 100 ps, and a new count fails above 3,600
  hold cells; each fails on its damaged input in `make check-cases`.
- Sign-off goals. Setup at least 47 ps, static drop at most 1.5%, power at
  most 29.4 mW, each with its reason in `signoff/hilo_fhm.toml`.

## What derivative C changed

The flow change, the rebuild of 2.0 and C's trials are in
`runs/2026-12-22-derivative-c.rst`; C's floorplan is derived in the
specification, section Derivative C.

- One flow, two products. What differs (outline, lane band, SRAM channel,
  pin table, placement density, clock-tree channel count, grid pitches and
  the floorplan rules check's thresholds) is read from one product file
  each; stages, stamps, reports and views sit under `build/PRODUCT`, and
  synthesis is shared. The shared flow rebuilds 2.0 to the finish digests of
  its release record, and CI compares 2.0's placed DEF and netlist with the
  digests taken from that rebuild (`flow/products/hilo_fhm.digests`).
- C's floorplan. SRAM channels of 17.712 um, which leave 8.2 um and 7.9 um
  for the pass-through margins; the lane band one 2.16 um step lower than
  2.0's, which gives the north band 40.1 um; placement density 0.68. The
  first trial, c-1, kept 2.0's lane band: its global route found 31
  congested places in the north band's lowest rows against 3 for t2, and
  its routed setup came out 15 ps lower.
- Pins. `scripts/derived_pins.py` writes C's pin table from 2.0's: each edge
  in 2.0's order, every pin on a whole track of its layer, two tracks apart
  at least, the AHB-Lite pins above the SRAM row, the bus centred on it.
- Power grid. In C three row-end straps fell on a regular strap of their own
  net that overhangs a channel's east row end; the grid builder merged them
  and dropped their stacks, and c-1's sign-off read 3.23% of static drop on
  VSS. Such a strap is now passed, 2.0's grid is unchanged, and the
  floorplan rules check holds every rail end of both products to a stack
  within 2.7 um.
- Own checks. The floorplan rules check takes its thresholds from the
  product file and checks that every pin stands on a whole track and every
  rail end has a stack; the digest check fails on a damaged placement, and
  the rules check on damaged placements of both products, in `make
  check-cases`.
- The ECO stage found a grid cut beside a V1 marker only in the marker's own
  one-micron bin; a cut that crosses a bin edge stopped C's first layout.
  The lookup now searches the neighbouring bins too (2.0's ECO database is
  unchanged).

## Power

The sign-off power run of each release, on the same workload (the
testbench's workload run, typical corner, 1.5 mW charged to each SRAM on
top of its model): 40.97 mW in 1.0 (signoff-4), 29.58 mW in 1.1
(signoff-5) and 1.2 (signoff-7), and 29.20 mW in 2.0 (signoff-8). The goal
of 29.4 mW comes from the routed trial t1 (29.33 mW, so_t1), and the tables
by kind of cell are in the causes record and in
`runs/2026-12-21-release-2-0.rst`, written by `scripts/power_table.py`. Derivative C draws 28.86 mW in the same workload (signoff-c1, goal
29.4 mW): 0.16 mW less in clock buffers and 0.12 mW less in logic than 2.0,
with the table by kind of cell and by unit in
`runs/2026-12-22-release-c1-0.rst`.

## Releases

| release | commit | design built from | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | 969271f | a0100d0 | signoff-4, release-1 | `runs/2026-12-21-release-1.rst` |
| 1.1 | 4f788a3 (tag `v1.1`) | a397a73 | signoff-5, release-2 | `runs/2026-12-21-release-1-1.rst` |
| 1.2 | 07b4f7b (tag `v1.2`) | a827959 (eco1 on the layout of a397a73) | signoff-6, signoff-7, release-3 | `runs/2026-12-21-release-1-2.rst` |
| 2.0 | 2633cf6 (tag `v2.0`) | b5931e3 | signoff-8, release-4 | `runs/2026-12-21-release-2-0.rst` |
| C1.0 (derivative C) | c0e8e76 (tag `c1.0`) | 314332c, with 2.0 rebuilt there to its digests | signoff-c1, release-c1; 2.0: signoff-9 | `runs/2026-12-22-release-c1-0.rst` |

Release 2.0 was built from a clone of this repository at b5931e3 with an
empty build folder: `make signoff THREADS=8 SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record` (the layout, signoff-8 and the own checks), with
`make handoff THREADS=4` and `make check-cases THREADS=4` run beside
signoff-8 once the layout stood, then `make formal THREADS=2`, and last
`signoff run signoff/hilo_fhm.toml --release -j 8` with its own `--out` and
nothing else beside it (release-4). The commits after it change documents
and records only.

Release C1.0 was built from a clone of this repository at 314332c with
an empty build folder: `make synth THREADS=8`, then side by side `make
signoff THREADS=8 SIGNOFF_JOBS=7` (2.0's layout, its digest check,
signoff-9 and 2.0's own checks) and `make signoff-c THREADS=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` (C's layout, signoff-c1 and C's own
checks), then `make handoff-c THREADS=4`, `make handoff THREADS=4`, `make
check-cases THREADS=4` and `make formal THREADS=2`, and last `signoff run
signoff/hilo_fhm_c.toml --release -j 8` with its own `--out` and nothing
else beside it (release-c1). The commits after it change documents and
records only.

A tag does not travel with the landed branch, so this table names each
release's commit. Both products build from the main line: `make signoff
THREADS=8` rebuilds 2.0 and stops unless its finish digests match, and
`make signoff-c THREADS=8` builds C1.0. Release 2.0 also builds from its own
commit with `git checkout b5931e3` and `make signoff THREADS=8`, release 1.2 with `git
checkout a827959`, release 1.1 with `git checkout a397a73` and release 1.0
with `git checkout a0100d0` and `make handoff THREADS=6`. Run at the older
commits today, the sign-off command's lock check fails, because it compares
each old commit with the current locked set (the locked limits, and the
locked testbench and model as 1.2 released them), which has moved since.
Each older release's verdict is therefore the one in its record.

## Hand-off views

`make handoff` writes the views of 2.0's routed block into
`build/hilo_fhm/handoff` and `make handoff-c` those of derivative C into
`build/hilo_fhm_c/handoff`; each then checks them against its own layout
(`make handoff-check`, `make handoff-check-c`):

| view | file |
|---|---|
| layout | `hilo_fhm.gds` (the SRAM cells are empty: the kit has no layout for them) |
| abstract | `hilo_fhm.lef`: every pin as routed, M1 to M7 closed over the die, the M8 straps, VDD and VSS pins on the M9 straps |
| timing models | `hilo_fhm_slow.lib` and `hilo_fhm_fast.lib`, each written with one corner loaded, from constraints without the driving cell |
| netlist and parasitics | `finish.v`, `finish.spef` |
| constraints | `constraints/`: the `func` and `shift` SDC with the parts they source |
| Gray-bus report | `gray_bus.rpt`, SS and FF |

The check holds the LEF to the routed DEF, reads each Liberty file into the
timer, and compares every interface port's setup, hold and clock-to-output
arc with the block's own extracted timing within 3 ps. The integration
notes give the pin map, the clock arrivals for balancing at the top, the
port budgets, the power pins and the block's share of the drop budget: 
`doc/integration.rst` for 2.0 and `doc/integration_c.rst` for what differs
in derivative C. Both products' views name the macro `hilo_fhm`, since the
netlist is the same.

## Building and testing

The test command, which CI runs on every landing:

    .ci/run

It runs the sign-off command's lock and design checks of `hilo_fhm_c`, and
beside the layout work the lock, design, bench, mutant and coverage checks
of `hilo_fhm` on the RTL. It synthesizes once and places both products side
by side, compares 2.0's placed DEF and netlist with their recorded digests,
and runs for each product the equivalence check of its placed netlist
against the RTL, the sign-off command's early checks on its placed design,
and the floorplan and scan rules check with its own thresholds. On a clean
clone of 314332c with an empty HOME it took 886 s (14.8 minutes), beside
the release build's sign-off runs. `make signoff-ci` runs the same.

| target | what it does |
|---|---|
| `make signoff` | synthesis to GDS of 2.0, the finish digests' check (`make digests`), one sign-off run of `hilo_fhm` with `SIGNOFF_JOBS` workers (`SIGNOFF_FLAGS=--record` records it in `runs/signoff.csv`, log in `build/hilo_fhm/signoff.log`), then `make checks` |
| `make signoff-c` | the same for derivative C (`hilo_fhm_c`), without a digest check; any target with `-c` serves C |
| `make digests`, `make placed-digests` | 2.0's finish DEF, GDS (dates zeroed) and netlist, or its placed DEF and netlist, against `flow/products/hilo_fhm.digests`; each stops on a mismatch |
| `make check-placed` | the floorplan and scan rules check on the placed design, with the product's thresholds |
| `make checks` | own checks: clock insertion and skew (gated and free sinks apart, port registers against the mean), Gray-bus report, SLVT share, hold-cell count, scan shift through all 32 chains with the spares named, four-state reset check |
| `make handoff` | the hand-off views of the layout and their check |
| `make formal` | proof of the elastic buffer at depths 6 and 12, and its fault cases |
| `make check-cases` | each own check and the views' check on a damaged input, where it must fail; the floorplan rules check on damaged placements of both products, and the digest check on a damaged placed DEF |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make sim` | the RTL testbench's default run |

Stages (`make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`finish`, and each with `-c`) redo themselves when the content of their
inputs changes, each product's in its own folder.
Synthesis and layout run at eight threads whatever `THREADS` says
(`LAYOUT_THREADS`), so that a build repeats byte for byte. `build/` may be
a link to a scratch folder.

Required tools: the installed sign-off command `signoff`, which is the
project's sign-off; the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst); and
OpenROAD, Verilator, Yosys, SymbiYosys with Yices, and KLayout as installed
on the machine, with the ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `hilo_fhm` |
| `tb/`, `model/`, `sim/` | the top-level testbench, its reference model, simulation models of the SRAM, the clock gate and the clock mux cell |
| `constraints/` | SDC for the `func` and `shift` sign-off modes and for the flow |
| `flow/` | layout stages: floorplan, power grid, placement with scan, clock tree, routing, ECO, finish, hand-off views; `flow/products/` with each product's settings and 2.0's digests; the pin tables of 2.0 (1.1's) and of C |
| `tools/` | everything that names the four team tools |
| `scripts/` | own checks: floorplan and scan rules, clock insertion and skew, Gray-bus report, SLVT share, hold-cell count, hand-off views, layout digests; the power table of two sign-off runs; the pin table of a routed DEF and C's pin table derived from 2.0's; the DRC window map of a layout's draws |
| `tests/` | scan-shift and reset simulations, the elastic buffer's proof, damaged inputs for each own check |
| `signoff/` | the sign-off configurations `hilo_fhm` and `hilo_fhm_c`, their shared part and the locked limits |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items and notes

Nothing that sign-off or the own checks judge is open in 2.0 or in C1.0.
These points stand for derivative C:

- Hold at FF is met with +4.5 ps in both modes (2.0: +8.7 ps and +5.1 ps),
  and the Gray pointer spread at SS is 73.8 ps on lane 6 (2.0: 61.2 ps),
  inside their limits; C has 2,795 hold cells against 2.0's 2,389.
- The sign-off command's lock check was not applicable in signoff-c1 and
  signoff-9, because no locked set stood beside the release clone; the
  release run release-c1 ran with it (see its record), and the lock check of
  both configurations passes in the working checkout.
- DRC: three draws judged 125 of C1.0's 276 windows, every one clean; 151
  were never run through the deck (listed in
  `runs/2026-12-22-release-c1-0.rst`). On 2.0's layout five draws have judged
  183 of 325; 142 never.
- C's views and 2.0's name the same macro, `hilo_fhm`; a chip that holds
  both must keep them apart by folder.
- No top level exists for C either; nothing has been timed flat.

For 2.0:

- Mutants: 93.3% (28 of 30) and 95% (19 of 20, 2 more proved equivalent,
  2 set aside by the sign-off command's rule for changes to a RAM's idle
  pins, unused reads or word order). Three survive, the same as in 1.2.
  - 12: entry 3 of lane 0's elastic buffer is clocked on the falling edge of
    rx_clk_0. The entry then takes the same word half an rx cycle early,
    and the core reads it several core cycles after it is written, so
    zero-delay simulation at the specified clocks cannot see it. A timing
    report of rx_clk_0 would show the bank's falling-edge paths.
  - 27: a hyperframe start restarts lane 1's store in the cycle in which
    the lane is also cleared. The clear still wins for the pointers and
    counts, and the FIFO word it loads is rewritten before the mapper can
    take it, so no output can differ.
  - 113: lane 1's gearbox takes blocks between gaining sync and its first
    start block. The store drops those words, since the lane holds no start,
    and the next start block sets the word boundary as before, so no output
    can differ.
- The cycle-by-cycle output check lets a payload word go one cycle early
  when it directly follows a word that arbitration held back, because the
  specification's pacing rule allows both readings (12 words in the
  workload run). Value 3 on radio 1 gets only a short stretch of traffic in
  the groups run, and a single lane's signal loss in value 3 is tried on
  radio 0 only. The testbench is locked as 1.2 released it.
- Hold at FF is met with less in hand than in 1.1 (+5.1 ps in shift against
  +10.0 ps), since hold repair now pads only ends under its margin. The
  chip-level flat timing, where a block's hold has read a few ps worse than
  alone, has not been run.
- Against 1.1's own figures, the worst rx_clk skew at SS came out 0.4 ps
  worse (19.3 ps on rx_clk_5 against 18.9 ps), well inside the
  specification's 80 ps.
- The power goal was set from a routed trial rather than one stopped at
  global route, since the whole flow takes about 15 minutes and the power
  run reads extracted wires.
- The DRC deck judges a sample of the die's windows, weighted toward those
  with much signal wiring. On 2.0's layout signoff-8's default draw, two
  `--seed` draws on rel20-1 and two on its rebuild rb20-1 (equal digests)
  judged 183 of the 325 windows, every one clean; the other 142 were not run
  through the deck (`runs/2026-12-22-release-c1-0.rst`).
- The kit has no layout for `fakeram_256x64`, so the GDS holds that cell
  empty; paths through the SRAM are timed from its typical view with 10%
  derates, and its power and the IR drop are estimates.
- The abstract leaves M8 open between the block's M8 straps and M9 beside
  the supply pins, so the level above must keep its signals off M8 and M9
  over the block, as the integration notes say.
- Nothing has been timed flat with a top level yet.
