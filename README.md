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
63,000 routed cells and eight 256x64 SRAMs, with a clock gate on every
register bank of 16 flops or more.

<img src="doc/layout_units.png" width="49%" alt="Placement by unit: lane tiles along the south edge, SRAM row with the transcoder and gearbox logic in its channels, stores, mappers, delay monitors and registers in the north band"> <img src="doc/layout_routed.png" width="49%" alt="Routed layout with the M7 and M9 supply straps">

The left picture colours each cell by its unit: lane receivers and elastic
buffers (blue, south edge), transcoders and gearboxes (green, in the SRAM
channels), lane stores (teal), mappers and scheduler (orange), delay
monitors (yellow), registers (red), pass-through stages (brown, at both
ends of the SRAM row), clock gates and buffers (black) and spare cells
(magenta), with the SRAMs in pale blue. The right one shows the supply
straps over the cells.

**Status: release 2.0 being built, not signed off; release 1.2 signed off
at a827959.** The main branch now holds the function of 1.2 in its RTL:
`GROUP_MODE` value 3 (a radio's first two lanes as a pair, the other two
alone) and ID 0x4846_4D02. Release 2.0 rebuilds the layout from all layers
on that RTL, and no layout or sign-off run of it exists yet. The figures
below are those of release 1.2, the 1.1 layout with the metal-only change
eco1 made on eight spare cells. From a clean checkout of commit a827959,
`make signoff` rebuilds 1.1 byte for byte, makes the change, and gives
SIGNOFF PASS for the changed layout (`hilo_fhm_eco1`, signoff-7) and for
the 1.1 layout with the new testbench (`hilo_fhm`, signoff-6); every own
check passes on both, and the release run of the changed layout gives
SIGNOFF PASS (release-3).

## Targets and results

Every figure below comes from one build of commit a827959 from a clean
checkout with an empty build folder (`make signoff THREADS=8
SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`, then `make handoff-eco1`, as that
commit's Makefile has them): the changed layout eco1-1, the sign-off run
signoff-7 on it (both modes, SS and FF, extracted parasitics, 5% OCV), the
own checks on it (`make checks-eco1`) and the release run release-3.
`runs/runs.rst` lists the runs and `runs/` holds a record of each.

| target | limit | result | run |
|---|---|---|---|
| core_clk setup at SS (941 ps, 30 ps uncertainty), both modes | slack >= 0 | +27.4 ps (func, from `group_mode[1]` through the new decode), +228.4 ps (shift) | signoff-7 |
| hold at FF (8 ps uncertainty), both modes | slack >= 0 | +10.0 ps (shift), +13.1 ps (func) | signoff-7 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack >= 0 | met, slack check 48 of 48 | signoff-7 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | signoff-7 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 339.5 ps, 50.4 ps (SRAM clock pins included) | checks-eco1 |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 214.7 ps, 29.3 ps | checks-eco1 |
| each rx_clk insertion and skew, SS | 350 ps, 80 ps | at most 224.3 ps, 18.9 ps | checks-eco1 |
| each rx_clk insertion and skew, FF | 350 ps, 80 ps | at most 146.1 ps, 25.1 ps | checks-eco1 |
| port registers from the mean core_clk arrival | 47 ps | at most 7.3 ps at SS, 3.6 ps at FF, 0 of 660 over | checks-eco1 |
| Gray pointer bit path, every lane | under 700 ps | 526.7 ps at SS, 241.6 ps at FF | checks-eco1 (Gray-bus report) |
| Gray pointer arrival spread at the synchronizer | under 150 ps | 118.8 ps at SS, 46.5 ps at FF | checks-eco1 (Gray-bus report) |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | signoff-7 bench |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | signoff-7 bench |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | signoff-7 bench |
| workload power | at most 36.9 mW | 29.58 mW (29.58 mW in 1.1, 40.97 mW in 1.0) | signoff-7 |
| SLVT share of cells | at most 25% | 2.64% (1,659 of 62,934) | checks-eco1 |
| static IR drop per rail | 3% | VDD 2.18%, VSS 2.08% (typical corner, 1.5 mW per SRAM on top) | signoff-7 |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers in the default draw and in eight `--seed` draws, 210 of the 325 windows judged | signoff-7 and `--seed` runs |
| LVS | clean | pass | signoff-7 |
| die area (frozen outline) | at most 31,712 um2 | 31,711 um2 (248.832 x 127.440 um) | signoff-7 |
| cells added, removed, moved, resized by the change | 0 each | 0, 0, 0, 0; frozen check 11 of 11 | signoff-7 |
| cells | planned 50,000, corrected to about 66,000 | 52,072 synthesized (patched RTL), 62,934 routed | signoff-7 |
| spare cells | about 1% | 702 in 78 groups, 8 used by eco1, 694 free | eco1-1 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469; shift passes through all | checks-eco1 |
| four-state reset check | no control output unknown | pass | checks-eco1 |
| coverage (patched RTL) | every line and branch or a listed reason | 100% of 846 lines and 356 branches, 3 points excluded with reasons | signoff-7 |
| mutants (patched RTL) | at least 85% (all), 70% (control) | 93.3% (28 of 30), 95% (19 of 20, 2 more proved equivalent) | signoff-7 |
| timing models against the block | within 3 ps | largest difference 2.0 ps at SS, 1.1 ps at FF (late clock-to-output of hrdata[21]) | views' check on eco1-1 |
| elastic buffer order, fill and Gray steps | proved | k-induction passes at depths 6 and 12, 17 fault tasks fail | `make formal-eco1` on a827959 |

The 1.1 layout with the new testbench (signoff-6, same build) passes every
check as well (28 passed): setup +29.8 ps at SS and hold +10.0 ps at FF as
in 1.1, the same bench, power and IR figures, and mutants 28 of 30 and 19
of 20, the new cases catching 109, 110 and 112.

## Release 1.2: the change eco1

Release 1.2 was built from a827959. There the RTL, the scripts and the
layout of 1.1 stayed frozen, and `eco/eco1/` held the change: patches to
the RTL and to the testbench, the model and the scan and reset checks'
expected ID, the patch plan, the ECO script and the base's digests. make
applied the patches to a copy, rebuilt the 1.1 layout at eight threads and
stopped unless its DEF, GDS and netlist matched the 1.1 release build's
SHA-256 digests. The plan found every gate input that reads a function of a
radio's two mode bits, chose with a solver which must change at value 3,
and was proved equal to the patched synthesis on all 4,388 ends downstream.
The ECO script then rewired spares on the routed 1.1 database and routed
only the touched nets. From 2.0 on the change is in the RTL, and
`eco/eco1/`, its configuration and its make targets are gone.

| | eco1 |
|---|---|
| function | `GROUP_MODE` value 3 on both radios (16 and 11 inputs moved), ID bits 0 and 1 |
| spares used | lane path 2: NAND2, NOR2; lane path 5: NAND2, NOR2; AHB registers: two NOR2, INV, AO22 |
| spares left | 694 of 702 (per group in the integration notes) |
| cells added, removed, moved, resized | 0, 0, 0, 0 |
| nets rerouted | 31: 30 touched (8 of them new) and one at a neighbouring pin of a patched cell |
| clock and Gray pointer nets rerouted | 0 and 0 of 36 |
| layers changed | V1 to V6, M2 to M7 |
| layers unchanged | M1, V7, M8, V8, M9, and the supply wiring |

<img src="runs/2026-12-21-eco1-nets.png" width="60%" alt="The 31 nets that eco1 rerouted, over the die outline and the SRAM row">

The picture shows the 31 nets that eco1 rerouted: radio 0's decode beside
lane path 2 (left), radio 1's beside lane path 5 (middle), and the ID patch
between the register block and the AHB pins on the east edge.
`runs/2026-12-21-eco1.rst` records the plan and the change, and
`runs/2026-12-21-bench-1-2.rst` the testbench's new cases and how the
patched testbench fails on 1.1 (in the value-3 pairs' release and start
checks, not only in the ID read).

## Power

The sign-off power run of each release, on the same workload (the
testbench's workload run, typical corner, 1.5 mW charged to each SRAM on
top of its model): 40.97 mW in 1.0 (signoff-4), 29.58 mW in 1.1 (signoff-5)
and 29.58 mW in 1.2 (signoff-7). The eight spare gates that eco1 uses add
nothing measurable. Clock gating in 1.1 took 9.3 mW off the flops and
2.0 mW off the clock buffers; `runs/2026-12-21-power-tables.rst` holds the
tables by kind of cell and by unit, written by `scripts/power_table.py`.

## Releases

| release | commit | design built from | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | 969271f | a0100d0 | signoff-4, release-1 | `runs/2026-12-21-release-1.rst` |
| 1.1 | 4f788a3 (tag `v1.1`) | a397a73 | signoff-5, release-2 | `runs/2026-12-21-release-1-1.rst` |
| 1.2 | 07b4f7b (tag `v1.2`) | a827959 (eco1 on the layout of a397a73) | signoff-6, signoff-7, release-3 | `runs/2026-12-21-release-1-2.rst` |
| 2.0 | not yet released | not yet built | none yet | none yet |

Release 1.2 was built from a clone of this repository made with an empty
build folder. The 1.1 base was built in it at 0a2d779, whose base
sources are those of a827959; the clone was then brought to a827959 and
`make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record` run there
(signoff-6 and signoff-7 side by side, then `make checks` and `make
checks-eco1`), followed by `make handoff-eco1 THREADS=4`, `make handoff
THREADS=4`, `make check-cases THREADS=4`, and `signoff run
signoff/hilo_fhm_eco1.toml --release -j 8` with its own `--out` and nothing
else beside it (release-3), then `make formal-eco1 THREADS=2`. The commits
after it changed documents and records only, until the change of 1.2 was
taken into the RTL for 2.0.

A tag does not travel with the landed branch, so this table names each
release's commit. Release 1.2 builds from its own commit with `git checkout
a827959` and `make signoff THREADS=8`, release 1.1 with `git checkout
a397a73` and `make signoff THREADS=8`, and release 1.0 with `git checkout
a0100d0` and `make handoff THREADS=6`. Run at those commits today, the
sign-off command's lock check fails, because it compares each old commit
with the current locked set (the locked limits, and the locked testbench
and model as 1.2 released them), which has moved since. Each release's
verdict is therefore the one in its record.

## Hand-off views

`make handoff` writes the views of the routed block into `build/handoff`
and then checks them (`make handoff-check`):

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
notes (`doc/integration.rst`) give the pin map, the clock arrivals for
balancing at the top, the port budgets, the power pins and the block's
share of the drop budget.

## Building and testing

The test command, which CI runs on every landing:

    .ci/run

It runs the sign-off command's lock, design, bench, mutant and coverage
checks of `hilo_fhm` on the RTL, which holds the change of 1.2, then the
flow through global placement, the equivalence check of the placed netlist
against the RTL, the sign-off command's early checks on the placed design,
and the floorplan and scan rules check. `make signoff-ci` runs the same.

| target | what it does |
|---|---|
| `make signoff` | synthesis to GDS, one sign-off run of `hilo_fhm` with `SIGNOFF_JOBS` workers (`SIGNOFF_FLAGS=--record` records it in `runs/signoff.csv`, log in `build/signoff_hilo_fhm.log`), then `make checks` |
| `make checks` | own checks: clock insertion and skew (gated and free sinks apart, port registers against the mean), Gray-bus report, SLVT share, scan shift through all 32 chains with the spares named, four-state reset check |
| `make handoff` | the hand-off views of the layout and their check |
| `make formal` | proof of the elastic buffer at depths 6 and 12, and its fault cases |
| `make check-cases` | each own check and the views' check on a damaged input, where it must fail |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make sim` | the RTL testbench's default run |

Stages (`make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`finish`) redo themselves when the content of their inputs changes.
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
| `tb/`, `model/`, `sim/` | the top-level testbench, its reference model, simulation models of the SRAM and clock gate |
| `constraints/` | SDC for the `func` and `shift` sign-off modes and for the flow |
| `flow/` | layout stages: floorplan, power grid, placement with scan, clock tree, routing, ECO, finish, hand-off views |
| `tools/` | everything that names the four team tools |
| `scripts/` | own checks: floorplan and scan rules, clock insertion and skew, Gray-bus report, SLVT share, hand-off views; the power table of two sign-off runs |
| `tests/` | scan-shift and reset simulations, the elastic buffer's proof, damaged inputs for each own check |
| `signoff/` | the sign-off configuration `hilo_fhm` and the locked limits |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items and notes

For release 1.2 nothing that sign-off or the own checks judge is open.
These points stand:

- Mutants, drawn on the frozen RTL (signoff-6) and on the patched RTL
  (signoff-7) alike: 93.3% (28 of 30) and 95% (19 of 20, 2 more proved
  equivalent, 2 set aside by the sign-off command's rule for changes to a
  RAM's idle pins, unused reads or word order). Three survive.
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
  Survivors 109, 110 and 112 of 1.1 are now caught by the new cases.
- The cycle-by-cycle output check lets a payload word go one cycle early
  when it directly follows a word that arbitration held back, because the
  specification's pacing rule allows both readings (12 words in the
  workload run). Value 3 on radio 1 gets only a short stretch of traffic in
  the groups run, and a single lane's signal loss in value 3 is tried on
  radio 0 only.
- On the frozen RTL the coverage exclusion of the group state machine's
  fourth code also matches the mode decode's default arm, which value 0
  reaches, because the sign-off command matches the text against the code
  of a line and both arms read `default: begin`. It cannot be narrowed
  without changing the frozen RTL. In the patched RTL, which is now the
  RTL of main, the decode has explicit arms, and the exclusion matches the
  state machine's arm alone.
- The patch plan of 1.2 (`eco/eco1/plan.py` at a827959) took about 16
  minutes. Its first form chose inputs on random states only and passed
  4,096 of them, but not the sign-off equivalence check; the plan that
  built 1.2 was proved.
- One net that the change did not touch, `_09314_`, was rerouted by the
  router at a neighbouring pin of a patched cell. The wire comparison lists
  it apart.
- The DRC deck judges a sample of the die's windows, weighted toward those
  with much signal wiring. On the changed layout signoff-7 and eight draws
  judged 210 of the 325 windows, every one clean. The other 115 were not
  run through the deck, six of them with rerouted wiring of eco1 (the ID
  nets along the north-east and two address nets at c16r11); with the 1.1
  draws on the unchanged windows, 107 windows have never been judged on
  either layout (`runs/2026-12-21-drc-windows-eco1.rst`).
- VSS drop rose from 0.98% (1.0) to 2.08% (1.1 and 1.2): five clock
  buffers of channel 0's south tap sit on rail ends about 5 um from the
  first VSS stack. A column of stacks at such row ends is proposed for the
  next base revision (`runs/2026-12-21-ir-vss.rst`); 1.2 keeps the 1.1
  grid.
- The clock muxes synthesize to an AO222-type gate with the functional clock
  on two inputs; its early and late arcs differ by 30 to 36 ps.
- The pass-through inputs carry three hold cells each (about 260 ps at SS).
  The hold check behind them is real and the constraints are the
  specification's (see the hold-cell record).
- The kit has no layout for `fakeram_256x64`, so the GDS holds that cell
  empty; paths through the SRAM are timed from its typical view with 10%
  derates, and its power and the IR drop are estimates.
- The abstract leaves M8 open between the block's M8 straps and M9 beside
  the supply pins, so the level above must keep its signals off M8 and M9
  over the block, as the integration notes say.
- Nothing has been timed flat with a top level yet.
