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

Two products are released from this main line, one netlist in two layouts:
release 2.0 (`hilo_fhm`, die 248.832 x 127.440 um, the outline frozen with
the RTL) and derivative C1.0 (`hilo_fhm_c`, 225.072 x 112.320 um, a fifth
less area). Both are signed off (SIGNOFF PASS), and both are rebuilt from
the main line byte for byte to their release digests.

<img src="doc/layout_units.png" width="60%" alt="Release 2.0 placed, each cell coloured by its unit: lane tiles along the south edge, the SRAM row with transcoders and gearboxes in its channels, stores, mappers, delay monitors and registers in the north band">

Release 2.0, each cell coloured by its unit: lane receivers and elastic
buffers (blue), transcoders and gearboxes (green, in the SRAM channels),
lane stores (teal), mappers and scheduler (orange), delay monitors
(yellow), registers (red), pass-through stages (brown), clock gates and
buffers (black), spares (magenta), SRAMs pale blue. The other pictures, of
both products, are in [doc/releases.rst](doc/releases.rst).

## Targets and results

Release 2.0's layout rel20-1 was built from commit b5931e3, its sign-off
run signoff-8 and own checks (`make checks`) on it; C1.0's layout relc-1
was built from commit 314332c, its sign-off run signoff-c1 and own checks
(`make checks-c`) on it. Sign-off times both modes at SS and FF with
extracted parasitics and 5% OCV. Both layouts were rebuilt from the main
line at af143ec (build rbm-2) to the same digests, so every figure holds
for them. The DRC row counts the draws of `runs/drc_draws.tsv`.

| target | limit | 2.0: rel20-1 (b5931e3) | C1.0: relc-1 (314332c) | runs (2.0; C1.0) |
|---|---|---|---|---|
| die area | 2.0: at most 31,712 um2 (frozen outline); C: at most 25,369 um2, ratio 1.9 to 2.1 | 31,711 um2 | 25,280 um2, ratio 2.004 | signoff-8; signoff-c1 |
| core_clk setup at SS (941 ps, 30 ps uncertainty), func / shift | at least 47 ps (goal) | +131.7 ps / +307.4 ps | +97.1 ps / +363.2 ps | signoff-8; signoff-c1 |
| hold at FF (8 ps uncertainty), func / shift | slack at least 0 | +8.7 ps / +5.1 ps | +4.5 ps / +4.5 ps | signoff-8; signoff-c1 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack at least 0 | met (48 of 48) | met (48 of 48) | signoff-8; signoff-c1 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | the same | signoff-8; signoff-c1 |
| core_clk insertion, skew (SS; FF) | at most 320 ps, 50 ps | 292.3, 31.0 ps; 193.6, 23.5 ps | 288.4, 34.3 ps; 189.9, 26.7 ps | checks; checks-c |
| worst rx_clk insertion, skew (SS; FF) | at most 350 ps, 80 ps | 202.7, 19.3 ps; 128.4, 21.4 ps | 183.2, 14.8 ps; 113.9, 17.8 ps | checks; checks-c |
| port registers from the mean core_clk arrival (SS; FF) | at most 47 ps | 6.2 ps; 6.8 ps | 8.8 ps; 3.6 ps | checks; checks-c |
| Gray pointer bit path (SS; FF) | under 700 ps | 223.2 ps (lane 7); 104.0 ps | 209.5 ps; 97.1 ps | checks; checks-c |
| Gray pointer arrival spread (SS; FF) | at most 100 ps | 61.2 ps; 26.6 ps | 73.8 ps; 32.7 ps | checks; checks-c |
| hold cells | at most 3,600 | 2,389 | 2,795 | checks; checks-c |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | 46.18 | signoff-8; signoff-c1 (bench) |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | 0.484 | signoff-8; signoff-c1 (bench) |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | 479 | signoff-8; signoff-c1 (bench) |
| workload power | at most 29.4 mW (goal) | 29.20 mW | 28.86 mW | signoff-8; signoff-c1 |
| static IR drop, VDD / VSS | at most 1.5% (goal; the specification's limit is 3%) | 0.81% / 0.80% | 0.81% / 0.94% | signoff-8; signoff-c1 |
| SLVT share of cells | at most 25% | 2.61% (1,568 of 60,082) | 2.56% (1,542 of 60,307) | checks; checks-c |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers; 244 of 325 windows judged in 15 draws | 0 judged markers; 210 of 276 windows judged in 13 draws | signoff-8 and draws-23; signoff-c1 and draws-23 |
| LVS | clean | pass | pass | signoff-8; signoff-c1 |
| cells | planned 50,000, corrected to about 66,000 | 51,723 synthesized, 60,082 routed | 51,723 synthesized, 60,307 routed (utilization 64.8%) | signoff-8; signoff-c1 |
| spare cells | about 1% | 702 in 78 groups | 702 in 78 groups | rel20-1; relc-1 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469, shift passes | 32, longest 469, shift passes | checks; checks-c |
| four-state reset check | no control output unknown | pass | pass | checks; checks-c |
| pins and rail ends | pins as 2.0's edges and order, on whole tracks; every rail end's stack within 2.7 um | 1.1's pin table; 5,024 rail ends pass | every pin on a track; 4,800 of 4,800 | `make check-placed`; `make check-placed-c` |
| coverage, mutants | every line and branch or a reason; at least 85% (all), 70% (control) | 100% of lines and branches; 93.3% and 95% | the same | signoff-8; signoff-c1 |
| timing models against the block | within 3 ps | 1.5 ps at SS, 0.8 ps at FF | 1.7 ps at SS, 0.9 ps at FF | views' check on each layout |
| elastic buffer order, fill and Gray steps | proved | k-induction at depths 6 and 12, 17 fault tasks fail | (same RTL) | `make formal` |
| rebuilt byte for byte | the release digests | finish and placed digests match | finish and placed digests match | rbm-2 |

Release runs: release-4 (2.0, SIGNOFF PASS, 29 passed) and release-c1
(C1.0, SIGNOFF PASS, 29 passed, record 19 of 19). The history, the tables
of each release, the comparisons between them, what each changed and the
power tables are in [doc/releases.rst](doc/releases.rst).

## Building and testing

The test command, which CI runs on every landing:

    .ci/run

It runs the sign-off command's lock and design checks of `hilo_fhm_c`, and
beside the layout work the lock, design, bench, mutant and coverage checks
of `hilo_fhm` on the RTL. It synthesizes once, places both products side by
side, compares each product's placed DEF and netlist with its own digest
file (and sees the check fail through make on a damaged copy of each),
rebuilds both DRC window maps from the table of draws and sees draws that
did not end left out, and runs for each product the equivalence check of
its placed netlist against the RTL, the sign-off command's early checks on
its placed design, and the floorplan and scan rules check with its own
thresholds. `make signoff-ci` runs the same. On a clean clone of 03d50e6 with
an empty HOME it passed in 8 minutes (ci-23).

| target (2.0; add `-c` for C1.0) | what it does |
|---|---|
| `make signoff`, `make signoff-c` | synthesis to GDS, the finish digests' check, one sign-off run of the product with `SIGNOFF_JOBS` workers (`SIGNOFF_FLAGS=--record` records it in `runs/signoff.csv`), then its own checks |
| `make digests`, `make placed-digests` | the finish DEF, GDS (dates zeroed) and netlist, or the placed DEF and netlist, against `flow/products/PRODUCT.digests`; each stops on a mismatch |
| `make checks` | own checks: clock insertion and skew, Gray-bus report, SLVT share, hold-cell count, scan shift through all 32 chains, four-state reset check |
| `make check-placed` | floorplan and scan rules on the placed design, with the product's thresholds |
| `make handoff` | the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, constraints) and their check |
| `make drc-draw SEED=N`, `make drc-map` | one more DRC draw on the release layout, added to `runs/drc_draws.tsv` if it counts; the map of judged windows from that table |
| `make equiv`, `make formal`, `make sim` | placed netlist against the RTL; the elastic buffer's proof; the RTL testbench's default run |
| `make check-cases` | each own check on a damaged input, where it must fail |

Stages (`make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`finish`) redo themselves when the content of their inputs changes, each
product's in its own folder under `build/`. Layout runs at eight threads
whatever `THREADS` says, so that a build repeats byte for byte.

Required tools: the installed sign-off command `signoff`, which is the
project's sign-off; the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst); and
OpenROAD, Verilator, Yosys, SymbiYosys with Yices, KLayout and Python 3
with NumPy as installed on the machine, with the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `hilo_fhm` |
| `tb/`, `model/`, `sim/` | the testbench, its reference model, simulation models of the SRAM, clock gate and clock mux cell |
| `constraints/` | SDC for the `func` and `shift` sign-off modes and for the flow |
| `flow/` | layout stages and hand-off views; `flow/products/` with each product's settings and digests; the pin tables |
| `tools/` | everything that names the team's tools |
| `scripts/` | own checks, layout digests, DRC window accounting, pin and power tables |
| `tests/` | scan-shift and reset simulations, the elastic buffer's proof, damaged inputs for each own check |
| `signoff/` | the sign-off configurations `hilo_fhm` and `hilo_fhm_c`, their shared part and the locked limits |
| `doc/` | specification, interface, integration notes of 2.0 and of C, design review, releases and their records |
| `runs/` | the table of runs (`runs/runs.rst`), a record of each run that decided something, `signoff.csv`, the table of DRC draws |

## Closed and open

Closed for both products: every sign-off check (SIGNOFF PASS in signoff-8
and signoff-c1, and under the release bars in release-4 and release-c1),
every own check, the views' check, and the rebuild of each layout to its
release digests, which `make signoff` and `make signoff-c` check before
sign-off and CI checks at placement.

Open for release 2.0:

- DRC windows: 81 of the 325 windows were never run through the deck in
  15 draws (33 over SRAMs, 42 in the north band, 3 corners among them), each
  with a chance of 0.7% to 27% per draw by the wiring estimate; a further
  draw would add about two. The list is in
  [the record of draws-23](runs/2026-12-22-hand-off-completeness.rst).
- Three mutants survive (12, 27, 113), and the testbench lets a payload
  word go one cycle early behind a word that arbitration held back; value 3
  on radio 1 gets a short stretch of traffic. Reasons in
  [doc/releases.rst](doc/releases.rst); the testbench is locked as 1.2
  released it.
- Hold at FF is +5.1 ps in shift; no flat top-level timing has been run,
  where a block's hold has read a few ps worse than alone.
- The kit has no layout for `fakeram_256x64`: the GDS holds it empty, and
  its timing, power and drop are estimates from its typical view.
- The abstract leaves M8 open between the block's M8 straps and M9 beside
  the supply pins; the level above keeps its signals off them over the
  block.

Open for derivative C1.0:

- DRC windows: 66 of the 276 windows were never run through the deck in
  13 draws (37 over SRAMs, 25 in the north band, 2 corners among them), each
  with a chance of 0.6% to 30% per draw; a further draw would add about two.
  The list is in the same record.
- Hold at FF is +4.5 ps in both modes and the Gray spread at SS 73.8 ps
  (2.0: +5.1 ps and 61.2 ps); C has 2,795 hold cells against 2,389.
- Both products' views name the macro `hilo_fhm`; a chip that holds both
  keeps them apart by folder. No flat top-level timing has been run.
- The lock check was not applicable in signoff-c1 (no locked set beside the
  release clone); release-c1 ran it and passed.
- What is open for 2.0 in the testbench, the mutants, the SRAM view and the
  abstract holds for C too.

## Releases

| release | commit | design built from | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | 969271f | a0100d0 | signoff-4, release-1 | `runs/2026-12-21-release-1.rst` |
| 1.1 | 4f788a3 (tag `v1.1`) | a397a73 | signoff-5, release-2 | `runs/2026-12-21-release-1-1.rst` |
| 1.2 | 07b4f7b (tag `v1.2`) | a827959 (eco1 on the layout of a397a73) | signoff-6, signoff-7, release-3 | `runs/2026-12-21-release-1-2.rst` |
| 2.0 | 2633cf6 (tag `v2.0`) | b5931e3 | signoff-8, release-4 | `runs/2026-12-21-release-2-0.rst` |
| C1.0 (derivative C) | c0e8e76 (tag `c1.0`) | 314332c, with 2.0 rebuilt there to its digests | signoff-c1, release-c1; 2.0: signoff-9 | `runs/2026-12-22-release-c1-0.rst` |

A tag does not travel with the landed branch, so the table names each
release's commit. Both products build from the main line (`make signoff`,
`make signoff-c`); how each release was built, and how the older ones build
from their own commits, is in [doc/releases.rst](doc/releases.rst).
