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
less area). Both were laid out from all layers from commit 7b0181c, with
the outlines and pins of 2.0 and C1.0, and both are signed off (SIGNOFF PASS
in signoff-11 and signoff-c3, and under the release bars in release-5 and release-c3).

<img src="doc/layout_units.png" width="60%" alt="Release 2.1 placed, each cell coloured by its unit: lane tiles along the south edge, the SRAM row with transcoders and gearboxes in its channels, stores, mappers, delay monitors and registers in the north band">

Release 2.1, each cell coloured by its unit: lane receivers and elastic
buffers (blue), transcoders and gearboxes (green, in the SRAM channels),
lane stores (teal), mappers and scheduler (orange), delay monitors
(yellow), registers (red), pass-through stages (brown), clock gates and
buffers (black), spares (magenta), SRAMs pale blue. The other pictures, of
both products, are in [doc/releases.rst](doc/releases.rst).

## Targets and results

Release 2.1's layout rel21-2 and C1.1's layout relc11-2 were built by make
from commit 7b0181c; the sign-off runs signoff-11 and signoff-c3, the own
checks (`make checks`, `make checks-c`) and the views' checks ran on them.
Sign-off times both modes at SS and FF with extracted parasitics and 5%
OCV. The DRC row counts the draws of `runs/drc_draws.tsv` on these layouts.

| target | limit | 2.1: rel21-2 | C1.1: relc11-2 | runs (2.1; C1.1) |
|---|---|---|---|---|
| die area | 2.x: at most 31,712 um2 (frozen outline); C: at most 25,369 um2, ratio 1.9 to 2.1 | 31,711 um2 | 25,280 um2, ratio 2.004 | signoff-11; signoff-c3 |
| core_clk setup at SS (941 ps, 30 ps uncertainty), func / shift | at least 47 ps (goal) | +96.9 ps / +244.3 ps | +104.7 ps / +315.5 ps | signoff-11; signoff-c3 |
| hold at FF (8 ps uncertainty), func / shift | slack at least 0 | +6.4 ps / +4.4 ps | +3.7 ps / +3.7 ps | signoff-11; signoff-c3 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack at least 0 | met (48 of 48) | met (48 of 48) | signoff-11; signoff-c3 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | the same | signoff-11; signoff-c3 |
| core_clk insertion, skew (SS; FF) | at most 320 ps, 50 ps | 276.4, 26.7 ps; 181.4, 21.2 ps | 270.7, 29.2 ps; 184.7, 32.7 ps | checks; checks-c |
| worst rx_clk insertion, skew (SS; FF) | at most 350 ps, 80 ps | 194.7, 14.4 ps; 127.8, 21.7 ps | 197.6, 33.4 ps; 126.7, 38.8 ps | checks; checks-c |
| port registers from the mean core_clk arrival (SS; FF) | at most 47 ps | 4.1 ps; 3.3 ps | 1.8 ps; 3.0 ps | checks; checks-c |
| Gray pointer bit path (SS; FF) | under 700 ps | 233.1 ps (lane 2); 109.7 ps | 222.3 ps (lane 2); 102.2 ps | checks; checks-c |
| Gray pointer arrival spread (SS; FF) | at most 100 ps | 67.3 ps; 31.2 ps | 77.0 ps; 32.0 ps | checks; checks-c |
| hold cells | at most 3,600 | 2,399 | 2,590 | checks; checks-c |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | 46.18 | signoff-11; signoff-c3 (bench) |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | 0.484 | signoff-11; signoff-c3 (bench) |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | 479 | signoff-11; signoff-c3 (bench) |
| workload power | at most 29.4 mW (goal) | 29.05 mW | 29.01 mW | signoff-11; signoff-c3 |
| static IR drop, VDD / VSS | at most 1.5% (goal; the specification's limit is 3%) | 0.95% / 0.98% | 0.88% / 0.83% | signoff-11; signoff-c3 |
| SLVT share of cells | at most 25% | 2.38% | 2.42% | checks; checks-c |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers; 198 of 325 windows judged in 6 draws | 0 judged markers; 170 of 276 windows judged in 6 draws | signoff-11, draws-34 and draws-35; signoff-c3, draws-34 and draws-35 |
| LVS | clean | pass | pass | signoff-11; signoff-c3 |
| cells | planned 50,000, corrected to about 66,000 | 51,836 synthesized, 59,825 placed and routed | 51,836 synthesized, 60,243 (utilization 65.1%) | signoff-11; signoff-c3 |
| spare cells | about 1% | 702 in 78 groups | 702 in 78 groups | rel21-2; relc11-2 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469, shift passes | 32, longest 469, shift passes | checks; checks-c |
| four-state reset check | no control output unknown | pass | pass | checks; checks-c |
| pins and rail ends | pins as 2.0's edges and order, on whole tracks; every rail end's stack within 2.7 um | abstract identical to 2.0's | abstract identical to C1.0's | `make check-placed`, `make check-placed-c`; the views' comparison in the integration notes |
| coverage, mutants | every line and branch or a reason; at least 85% (all), 70% (control) | 100% of lines and branches; 93.3% and 95% | the same | signoff-11; signoff-c3 |
| timing models against the block | within 3 ps | 1.6 ps at SS, 1.0 ps at FF | 1.5 ps at SS, 0.9 ps at FF | views' check on each layout |
| elastic buffer order, fill and Gray steps | proved | k-induction at depths 6 and 12, 17 fault tasks fail | (same RTL) | `make formal` |
| rebuilt byte for byte | the digests in `flow/products/` | finish and placed digests match | finish and placed digests match | rbm-5 (clean clone of 58c063a) |

The layouts were built by make in one checkout of 7b0181c and their SHA-256
digests written into `flow/products/PRODUCT.digests` (the GDS hashed with
its dates zeroed); `make signoff` and `make signoff-c` check them before
sign-off, and CI checks the placed ones on every landing.

| layout | finish DEF | GDS | netlist |
|---|---|---|---|
| rel21-2 (2.1) | `c52149b909f1a038...` | `a6295d89b7ce1751...` | `e034a35d46efee69...` |
| relc11-2 (C1.1) | `d2076328b98daebc...` | `ff996b9c449df0dc...` | `b47d7139299b2be6...` |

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
thresholds. `make signoff-ci` runs the same. On a clean clone of 16318e4 with
an empty HOME and a bare environment it passed in 17 minutes (ci-35).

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

Closed for both products: every sign-off check (SIGNOFF PASS in signoff-11
and signoff-c3, 28 passed each, and under the release bars in
release-5 and release-c3), every own check, the views' check, `make check-cases`, `make
formal` and the rebuild of each layout to its digests. The three faults
mended in 2.1 and C1.1 each have a testbench run that fails on the RTL
before the mend (`runs/2026-12-23-release-2-1.rst`). The clock trees'
free banks of 7b0181c and their runs are recorded in
`runs/2026-12-23-clock-tree-power.rst`.

Open for release 2.1:

- DRC windows: 127 of the 325 windows of rel21-2 were never run through
  the deck in six draws (the default draw of signoff-11 and seeds 4 to 8,
  draws-34 and draws-35). The draws of earlier layouts do not count; `make drc-draw
  SEED=N` adds more.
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
  10 ps early. Hold at FF is +4.4 ps in shift. No flat top-level timing has
  been run, where a block's hold has read a few ps worse than alone.
- The lane and hclk trees, and the gates under each tap, keep the tree
  builder's own balancing, with some buffers that drive one buffer or one
  gate (listed in the record). No free bank was tried there.
- The kit has no layout for `fakeram_256x64`: the GDS holds it empty, and
  its timing, power and drop are estimates from its typical view.
- The abstract leaves M8 open between the block's M8 straps and M9 beside
  the supply pins; the level above keeps its signals off them over the
  block.

Open for derivative C1.1:

- C1.1's layout is relc11-2. It replaces relc11-1 (938b0e1), which had
  first been signed off as C1.1 (signoff-c2, release-c2), so a top that took
  relc11-1's views must re-time with relc11-2's.
- DRC windows: 106 of the 276 windows of relc11-2 were never run through
  the deck in six draws (signoff-c3 and seeds 4 to 8, draws-34 and
  draws-35).
- Hold at FF is +3.7 ps in both modes, and the Gray spread at SS 77.0 ps on
  lane 2 against the 100 ps limit.
- Both products' views name the macro `hilo_fhm`; a chip that holds both
  keeps them apart by folder. No flat top-level timing has been run.
- What is open for 2.1 in the testbench, the mutants, the clock trees, the
  SRAM view and the abstract holds for C too.

## Releases

| release | commit | design built from | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | 969271f | a0100d0 | signoff-4, release-1 | `runs/2026-12-21-release-1.rst` |
| 1.1 | 4f788a3 (tag `v1.1`) | a397a73 | signoff-5, release-2 | `runs/2026-12-21-release-1-1.rst` |
| 1.2 | 07b4f7b (tag `v1.2`) | a827959 (eco1 on the layout of a397a73) | signoff-6, signoff-7, release-3 | `runs/2026-12-21-release-1-2.rst` |
| 2.0 | 2633cf6 (tag `v2.0`) | b5931e3 | signoff-8, release-4 | `runs/2026-12-21-release-2-0.rst` |
| C1.0 (derivative C) | c0e8e76 (tag `c1.0`) | 314332c, with 2.0 rebuilt there to its digests | signoff-c1, release-c1; 2.0: signoff-9 | `runs/2026-12-22-release-c1-0.rst` |
| 2.1 and C1.1 | this main line (documents and records after 7b0181c) | 7b0181c | signoff-11, release-5 (2.1); signoff-c3, release-c3 (C1.1) | `runs/2026-12-23-release-2-1.rst`, `runs/2026-12-23-clock-tree-power.rst` |

2.1 and C1.1 are new layouts from all layers. No metal-only change or ECO
was made to 2.0, C1.0 or 2.1's first layout rel21-1, so no ECO script or
patch is kept.
A tag does not travel with the landed branch, so the table names each
release's commit. Both products build from the main line (`make signoff`,
`make signoff-c`); how each release was built, and how the older ones build
from their own commits, is in [doc/releases.rst](doc/releases.rst).
