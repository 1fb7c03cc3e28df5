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
release 2.1 (`hilo_fhm`, die 248.832 x 127.440 um, the outline frozen with
the RTL) and derivative C1.1 (`hilo_fhm_c`, 225.072 x 112.320 um, a fifth
less area). Both were laid out from all layers from commit 938b0e1, with
the outlines and pins of 2.0 and C1.0. C1.1 is signed off (SIGNOFF PASS in
signoff-c2, and under the release bars in release-c2). 2.1 is not: signoff-10 passed every check but the project's
power goal, 29.53 mW against 29.4 mW, which stands in `signoff/pending`.

<img src="doc/layout_units.png" width="60%" alt="Release 2.1 placed, each cell coloured by its unit: lane tiles along the south edge, the SRAM row with transcoders and gearboxes in its channels, stores, mappers, delay monitors and registers in the north band">

Release 2.1, each cell coloured by its unit: lane receivers and elastic
buffers (blue), transcoders and gearboxes (green, in the SRAM channels),
lane stores (teal), mappers and scheduler (orange), delay monitors
(yellow), registers (red), pass-through stages (brown), clock gates and
buffers (black), spares (magenta), SRAMs pale blue. The other pictures, of
both products, are in [doc/releases.rst](doc/releases.rst).

## Targets and results

Release 2.1's layout rel21-1 and C1.1's layout relc11-1 were built by make
from commit 938b0e1; the sign-off runs signoff-10 and signoff-c2, the own
checks (`make checks`, `make checks-c`) and the views' checks ran on them.
Sign-off times both modes at SS and FF with extracted parasitics and 5%
OCV. The DRC row counts the draws of `runs/drc_draws.tsv` on these layouts.

| target | limit | 2.1: rel21-1 | C1.1: relc11-1 | runs (2.1; C1.1) |
|---|---|---|---|---|
| die area | 2.x: at most 31,712 um2 (frozen outline); C: at most 25,369 um2, ratio 1.9 to 2.1 | 31,711 um2 | 25,280 um2, ratio 2.004 | signoff-10; signoff-c2 |
| core_clk setup at SS (941 ps, 30 ps uncertainty), func / shift | at least 47 ps (goal) | +125.4 ps / +199.9 ps | +133.1 ps / +217.5 ps | signoff-10; signoff-c2 |
| hold at FF (8 ps uncertainty), func / shift | slack at least 0 | +7.7 ps / +7.1 ps | +3.5 ps / +3.5 ps | signoff-10; signoff-c2 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack at least 0 | met (48 of 48) | met (48 of 48) | signoff-10; signoff-c2 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | the same | signoff-10; signoff-c2 |
| core_clk insertion, skew (SS; FF) | at most 320 ps, 50 ps | 308.2, 34.6 ps; 200.2, 25.8 ps | 293.5, 35.1 ps; 197.9, 34.0 ps | checks; checks-c |
| worst rx_clk insertion, skew (SS; FF) | at most 350 ps, 80 ps | 195.6, 18.3 ps; 129.3, 24.8 ps | 202.4, 16.0 ps; 127.6, 21.6 ps | checks; checks-c |
| port registers from the mean core_clk arrival (SS; FF) | at most 47 ps | 2.7 ps; 3.0 ps | 6.7 ps; 3.8 ps | checks; checks-c |
| Gray pointer bit path (SS; FF) | under 700 ps | 231.3 ps (lane 2); 108.6 ps | 226.1 ps (lane 2); 103.1 ps | checks; checks-c |
| Gray pointer arrival spread (SS; FF) | at most 100 ps | 64.4 ps; 29.8 ps | 89.9 ps; 38.4 ps | checks; checks-c |
| hold cells | at most 3,600 | 2,392 | 3,016 | checks; checks-c |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | 46.18 | signoff-10; signoff-c2 (bench) |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | 0.484 | signoff-10; signoff-c2 (bench) |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | 479 | signoff-10; signoff-c2 (bench) |
| workload power | at most 29.4 mW (goal) | **29.53 mW, missed** (open, `signoff/pending`) | 29.32 mW | signoff-10; signoff-c2 |
| static IR drop, VDD / VSS | at most 1.5% (goal; the specification's limit is 3%) | 1.28% / 0.89% | 1.01% / 0.94% | signoff-10; signoff-c2 |
| SLVT share of cells | at most 25% | 2.67% | 2.61% | checks; checks-c |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers; 165 of 325 windows judged in 4 draws | 0 judged markers; 147 of 276 windows judged in 4 draws | signoff-10 and draws-30; signoff-c2 and draws-30 |
| LVS | clean | pass | pass | signoff-10; signoff-c2 |
| cells | planned 50,000, corrected to about 66,000 | 51,836 synthesized, 60,232 placed and routed | 51,836 synthesized, 60,790 (utilization 65.1%) | signoff-10; signoff-c2 |
| spare cells | about 1% | 702 in 78 groups | 702 in 78 groups | rel21-1; relc11-1 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469, shift passes | 32, longest 469, shift passes | checks; checks-c |
| four-state reset check | no control output unknown | pass | pass | checks; checks-c |
| pins and rail ends | pins as 2.0's edges and order, on whole tracks; every rail end's stack within 2.7 um | abstract identical to 2.0's | abstract identical to C1.0's | `make check-placed`, `make check-placed-c`; the views' comparison in the integration notes |
| coverage, mutants | every line and branch or a reason; at least 85% (all), 70% (control) | 100% of lines and branches; 93.3% and 95% | the same | signoff-10; signoff-c2 |
| timing models against the block | within 3 ps | 1.4 ps at SS, 0.9 ps at FF | 1.8 ps at SS, 1.0 ps at FF | views' check on each layout |
| elastic buffer order, fill and Gray steps | proved | k-induction at depths 6 and 12, 17 fault tasks fail | (same RTL) | `make formal` |
| rebuilt byte for byte | the digests in `flow/products/` | finish and placed digests match | finish and placed digests match | rbm-4 (clean clone of 130c792) |

The layouts were built by make in one checkout of 938b0e1 and their SHA-256
digests written into `flow/products/PRODUCT.digests` (the GDS hashed with
its dates zeroed); `make signoff` and `make signoff-c` check them before
sign-off, and CI checks the placed ones on every landing.

| layout | finish DEF | GDS | netlist |
|---|---|---|---|
| rel21-1 (2.1) | `5a60bf14b6bb4340...` | `b906875ff956d9b2...` | `55cd61d98dc613f8...` |
| relc11-1 (C1.1) | `76bdbdfb468956f8...` | `b0bf81634ef2a069...` | `9f9bcd7d0dea2612...` |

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
thresholds. `make signoff-ci` runs the same. On a clean clone of 130c792 with
an empty HOME it passed in 11 minutes (ci-30).

| target (2.1; add `-c` for C1.1) | what it does |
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
| `doc/` | specification, interface, integration notes of 2.1 and of C1.1, design review, releases and their records |
| `runs/` | the table of runs (`runs/runs.rst`), a record of each run that decided something, `signoff.csv`, the table of DRC draws |

## Closed and open

Closed for both products: every own check, the views' check, `make
check-cases`, `make formal` and the rebuild of each layout to its digests.
C1.1 passes every sign-off check (SIGNOFF PASS in signoff-c2, 28 passed,
and under the release bars in release-c2, 29 passed),
and 2.1 every one but the power goal (signoff-10, 27 passed). The three faults mended in
2.1 and C1.1 each have a testbench run that fails on the RTL before the
mend (the record is `runs/2026-12-23-release-2-1.rst`).

Open for release 2.1:

- Workload power is 29.53 mW in signoff-10 against the project's goal of
  29.4 mW (2.0: 29.20 mW), so signoff-10 ended SIGNOFF FAIL on that goal
  alone and 2.1 is not signed off. The clock tree built for 2.1's netlist
  draws 0.25 mW more than 2.0's, most of it in the intermediate buffers
  under the four south taps. No change with a cause behind it has been
  tried; the row is in `signoff/pending`.
- DRC windows: 160 of the 325 windows of rel21-1 were never run through
  the deck in four draws (the default draw of signoff-10 and seeds 1 to 3,
  draws-30). The fifteen draws of 2.0's layout do not count for the new
  layout; `make drc-draw SEED=N` adds more.
- Static drop on VDD is 1.28% (2.0: 0.81%), inside the 1.5% goal; where
  it rose was not examined.
- Three mutants survive (12, 27, 113). The testbench lets a payload word
  go one cycle early behind a word that arbitration held back, gives value
  3 on radio 1 a short stretch of traffic, allows loss of signal and of
  sync on lanes that are only reset (the specification says a lane reset
  raises neither), and in five of its seven runs the seed changes only the
  data. Its re-arm run catches a clear that meets a take through timed
  writes, and would lose that hit silently if the write latency changed.
  Reasons in [doc/releases.rst](doc/releases.rst) and the record.
- The layout's own extraction reads hold from the input ports in shift 3
  to 9 ps better than sign-off does, so the ECO stage times those paths
  10 ps early; hold at FF is +7.1 ps in shift. No flat top-level timing has
  been run, where a block's hold has read a few ps worse than alone.
- The kit has no layout for `fakeram_256x64`: the GDS holds it empty, and
  its timing, power and drop are estimates from its typical view.
- The abstract leaves M8 open between the block's M8 straps and M9 beside
  the supply pins; the level above keeps its signals off them over the
  block.
- No run under the release bars (`--release`) was made for 2.1, which
  cannot pass them while its power goal is open.

Open for derivative C1.1:

- DRC windows: 129 of the 276 windows of relc11-1 were never run through
  the deck in four draws (signoff-c2 and seeds 1 to 3, draws-30).
- Hold at FF is +3.5 ps in both modes, the Gray spread at SS 89.9 ps on
  lane 2 against the 100 ps limit, and C has 3,016 hold cells against
  2.1's 2,392.
- Both products' views name the macro `hilo_fhm`; a chip that holds both
  keeps them apart by folder. No flat top-level timing has been run.
- What is open for 2.1 in the testbench, the mutants, the SRAM view and
  the abstract holds for C too.

## Releases

| release | commit | design built from | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | 969271f | a0100d0 | signoff-4, release-1 | `runs/2026-12-21-release-1.rst` |
| 1.1 | 4f788a3 (tag `v1.1`) | a397a73 | signoff-5, release-2 | `runs/2026-12-21-release-1-1.rst` |
| 1.2 | 07b4f7b (tag `v1.2`) | a827959 (eco1 on the layout of a397a73) | signoff-6, signoff-7, release-3 | `runs/2026-12-21-release-1-2.rst` |
| 2.0 | 2633cf6 (tag `v2.0`) | b5931e3 | signoff-8, release-4 | `runs/2026-12-21-release-2-0.rst` |
| C1.0 (derivative C) | c0e8e76 (tag `c1.0`) | 314332c, with 2.0 rebuilt there to its digests | signoff-c1, release-c1; 2.0: signoff-9 | `runs/2026-12-22-release-c1-0.rst` |
| 2.1 and C1.1 | this main line (documents and records after 938b0e1) | 938b0e1 | signoff-10 (2.1, power goal open); signoff-c2 and release-c2 (C1.1) | `runs/2026-12-23-release-2-1.rst` |

2.1 and C1.1 are new layouts from all layers; no metal-only change was
made to 2.0 or C1.0, so no ECO script or patch of theirs is kept.
A tag does not travel with the landed branch, so the table names each
release's commit. Both products build from the main line (`make signoff`,
`make signoff-c`); how each release was built, and how the older ones build
from their own commits, is in [doc/releases.rst](doc/releases.rst).
