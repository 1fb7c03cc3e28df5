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

**Status: signed off, release 1.1.** From a clean checkout of commit
a397a73, `make signoff` gives SIGNOFF PASS (signoff-5), every own check
passes, and the release run gives SIGNOFF PASS (release-2). Release 1.1
gates every register bank of 16 flops or more, which brings the workload
power from 41.0 mW to 29.6 mW, and adds spare cells. The outline is the
one frozen for 1.0.

## Targets and results

Every figure below comes from one build of commit a397a73 from a clean
checkout with an empty build folder (`make signoff THREADS=8
SIGNOFF_FLAGS=--record`, then `make handoff`): the layout gated-7, the
sign-off run signoff-5 on it (both modes, SS and FF, extracted parasitics,
5% OCV), the own checks on it (`make checks`) and the release run
release-2. `runs/runs.rst` lists the runs and `runs/` holds a record of
each.

| target | limit | result | run |
|---|---|---|---|
| core_clk setup at SS (941 ps, 30 ps uncertainty), both modes | slack >= 0 | +29.8 ps (func), +228.4 ps (shift) | signoff-5 |
| hold at FF (8 ps uncertainty), both modes | slack >= 0 | +10.0 ps (shift), +13.1 ps (func) | signoff-5 |
| rx_clk, hclk and scan_clk (120 ps uncertainty), setup and hold | slack >= 0 | met, slack check 48 of 48 | signoff-5 |
| clock-gate enables at SS | slack >= 0 | met; worst +73.3 ps at SS (lane 7 store's take), hold +73.2 ps at FF | signoff-5; own timing of gated-7 (func SDC, finish SPEF) |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc 32 of 32, constrained 19 of 19) | signoff-5 |
| core_clk insertion and skew, SS | 350 ps, 80 ps | 339.4 ps, 50.4 ps (SRAM clock pins included; flops alone 29.9 ps) | checks on gated-7 |
| core_clk insertion and skew, FF | 350 ps, 80 ps | 214.7 ps, 29.3 ps | checks on gated-7 |
| each rx_clk insertion and skew, SS | 350 ps, 80 ps | at most 224.3 ps, 18.9 ps | checks on gated-7 |
| each rx_clk insertion and skew, FF | 350 ps, 80 ps | at most 146.1 ps, 25.1 ps | checks on gated-7 |
| port registers from the mean core_clk arrival | 47 ps | at most 7.3 ps at SS, 3.6 ps at FF, 0 of 660 over | checks on gated-7 |
| Gray pointer bit path, every lane | under 700 ps | 526.7 ps at SS, 241.6 ps at FF | Gray-bus report on gated-7 |
| Gray pointer arrival spread at the synchronizer | under 150 ps | 118.8 ps at SS, 46.5 ps at FF | Gray-bus report on gated-7 |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | signoff-5 bench |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | signoff-5 bench |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | signoff-5 bench |
| workload power | at most 36.9 mW | 29.6 mW (41.0 mW in 1.0) | signoff-5 |
| SLVT share of cells | at most 25% | 2.64% (1,659 of 62,934) | checks on gated-7 |
| static IR drop per rail | 3% | VDD 2.18%, VSS 2.08% (typical corner, 29.6 mW, 1.5 mW per SRAM on top) | signoff-5 |
| DRC, kit deck | no class beyond a stock block's | 0 judged markers in six draws of 65 windows, 190 of the 325 windows in all | signoff-5 and `--seed` runs |
| LVS | clean | pass | signoff-5 |
| die area (frozen outline) | at most 31,712 um2 | 31,711 um2 (248.832 x 127.440 um) | signoff-5 |
| cells | planned 50,000, corrected to about 66,000 | 51,861 synthesized, 62,934 routed | signoff-5 |
| clock gates | every bank of 16 flops or more | 161 bank gates and 8 SRAM gates, 10,620 of 13,972 flops gated | checks on gated-7 |
| spare cells | about 1% | 702 in 78 groups, 1.1% of the routed cells | checks on gated-7 |
| scan | 32 chains of one domain, none over about 700 | 32, longest 469; shift passes through all | checks on gated-7 |
| four-state reset check | no control output unknown | pass | checks on gated-7 |
| coverage | every line and branch or a listed reason | 100% of lines and branches, 4 points excluded with reasons | signoff-5 |
| mutants | at least 85% (all), 70% (control) | 93.3% (28 of 30), 80% (16 of 20, 2 more proved equivalent) | signoff-5 |
| timing models against the block | within 3 ps | largest difference 2.1 ps at SS, 1.1 ps at FF | views' check on gated-7 |
| elastic buffer order, fill and Gray steps | proved | k-induction passes at depths 6 and 12, 17 fault tasks fail | `make formal` on a397a73 |

## Power, 1.0 and 1.1

The sign-off power run of each release, on the same workload (the
testbench's workload run, typical corner, 1.5 mW charged to each SRAM on top
of its model). Gating takes 9.3 mW off the flops and 2.0 mW off the clock
buffers, which now clock most banks only on a load; the 169 gates draw
0.24 mW. `runs/2026-12-21-power-tables.rst` holds the same tables.

<!-- Written by scripts/power_table.py from the sign-off power tables of 1.0 (signoff-4) and 1.1 (signoff-5). -->

Workload power by kind of cell, mW:

| kind | 1.0 (signoff-4) | 1.1 (signoff-5) | change | cells |
|---|---|---|---|---|
| spare cells | 0.00 | 0.00 | +0.00 | 0 / 780 |
| flops | 14.64 | 5.35 | -9.29 | 13,972 / 13,972 |
| clock gates | 0.02 | 0.24 | +0.23 | 8 / 169 |
| clock buffers | 7.04 | 5.06 | -1.98 | 686 / 1,480 |
| hold buffers | 0.25 | 0.39 | +0.14 | 4,041 / 4,989 |
| SRAM models | 2.47 | 2.47 | +0.00 | 8 / 8 |
| fill and taps | 0.00 | 0.00 | +0.00 | 461,055 / 483,237 |
| other logic | 4.56 | 4.07 | -0.49 | 55,528 / 41,544 |
| SRAM charge | 12.00 | 12.00 | -0.00 |  |
| total | 40.97 | 29.58 | -11.39 |  |

Flop power by unit, mW:

| unit | 1.0 (signoff-4) | 1.1 (signoff-5) | change | flops |
|---|---|---|---|---|
| lane_store | 3.12 | 0.64 | -2.48 | 2,400 / 2,400 |
| oduflex_mapper | 2.25 | 0.54 | -1.70 | 1,768 / 1,768 |
| elastic_buffer | 1.68 | 0.95 | -0.72 | 2,936 / 2,936 |
| delay_monitor | 1.53 | 0.59 | -0.93 | 1,208 / 1,208 |
| gearbox | 1.40 | 0.23 | -1.17 | 1,096 / 1,096 |
| pass_through | 1.21 | 1.24 | +0.03 | 528 / 528 |
| core_registers | 1.07 | 0.04 | -1.03 | 850 / 850 |
| transcoder | 1.07 | 0.20 | -0.87 | 840 / 840 |
| lane_rx | 0.40 | 0.41 | +0.00 | 824 / 824 |
| ahb_regs | 0.31 | 0.04 | -0.27 | 1,046 / 1,046 |
| odu_scheduler | 0.24 | 0.23 | -0.00 | 156 / 156 |
| group_aligner | 0.18 | 0.02 | -0.15 | 140 / 140 |
| core_path | 0.11 | 0.11 | +0.00 | 84 / 84 |
| top | 0.06 | 0.06 | +0.00 | 80 / 80 |
| lane_path | 0.02 | 0.02 | +0.00 | 16 / 16 |

## Releases

| release | commit | design built from | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | 969271f | a0100d0 | signoff-4, release-1 | `runs/2026-12-21-release-1.rst` |
| 1.1 | 4f788a3 (tag `v1.1`) | a397a73 | signoff-5, release-2 | `runs/2026-12-21-release-1-1.rst` |

Release 1.1 was built from a clean checkout of a397a73 with an empty build
folder: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (signoff-5, SIGNOFF
PASS with 28 checks passed, figures in `runs/signoff.csv`, then `make
checks`), `make handoff THREADS=4` and `make check-cases THREADS=4` once the
layout stood, and `signoff run signoff/hilo_fhm.toml --release -j 6` with
its own `--out` (release-2, SIGNOFF PASS with 29 checks passed, the 18 recorded figures held). Release-2 started while
signoff-5 finished its two clock audits, with nothing else beside it.
Later commits change documents and records only.

A tag does not travel with the landed branch, so this table names each
release's commit. Release 1.0 builds from its own commit:

    git checkout a0100d0
    make handoff THREADS=6

Its sign-off run of record (signoff-4) used `make signoff THREADS=6`. Run
today, the sign-off command's lock check would compare that commit with the
limits of 1.1 (which add the power goal) and fail there, so 1.0's verdict is
the one in its record.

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

It runs the sign-off command's source and bench checks, the flow through
placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed design, and the floorplan and
scan rules check.

| target | what it does |
|---|---|
| `make signoff` | synthesis to GDS from a clean checkout, the whole sign-off run (`SIGNOFF_FLAGS=--record` records it in `runs/signoff.csv`), then `make checks` |
| `make checks` | own checks: clock insertion and skew (gated and free sinks apart, port registers against the mean), Gray-bus report, SLVT share, scan shift through all 32 chains with the spares named, four-state reset check |
| `make handoff` | the hand-off views and their check |
| `make formal` | proof of the elastic buffer at depths 6 and 12, and its fault cases |
| `make check-cases` | each own check and the views' check on a damaged input, where it must fail |
| `make sim` | the RTL testbench's default run |

Stages (`make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`,
`finish`) redo themselves when the content of their inputs changes. `build/`
may be a link to a scratch folder.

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
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items and notes

Nothing that sign-off or the own checks judge is open. These points stand:

- Mutants drawn on the 1.1 RTL against the testbench as released in 1.0,
  which stays unchanged: 93.3% (28 of 30), 80% (16 of 20, 2 more proved equivalent). Six survive.
  - 12: entry 3 of lane 0's elastic buffer is clocked on the falling edge of
    rx_clk_0. The entry then takes the same word half an rx cycle early,
    and the core reads it several core cycles after it is written, so
    zero-delay simulation at the specified clocks cannot see it. A timing
    report of rx_clk_0 would show the bank's falling-edge paths.
  - 27: a hyperframe start restarts lane 1's store in the cycle in which
    the lane is also cleared. The clear still wins for the pointers and
    counts, and the FIFO word it loads is rewritten before the mapper can
    take it, so no output can differ. The same mutant survived in 1.0.
  - 113: lane 1's gearbox takes blocks between gaining sync and its first
    start block. The store drops those words, since the lane holds no start,
    and the next start block sets the word boundary as before, so no output
    can differ.
  - 109: lane 5's group keeps counting its build-out when the lane loses its
    start during the count, and releases the lane without a start. The
    testbench never takes a lone lane out of sync while its build-out
    counts. Stopping rx_clk_5 for 150 ns during the count exposes it.
  - 110: lane 6 stays active while its elastic buffer reports loss of
    signal. The testbench stops only the clocks of lanes 0, 3 and 7, so lane
    6 never loses its signal. Stopping rx_clk_6 for 300 ns exposes it (lane
    6's words leave 353 cycles late).
  - 112: the write-through into lane 5's prefetch FIFO is off, so its words
    come through the SRAM up to two cycles later. The testbench checks
    latency and dwell only against bounds, with room to spare, so a
    cycle-exact comparison of output timing with the model would be needed.
  The last three are weaknesses of the testbench, which is locked for this
  release; they are listed rather than mended.
- The clock muxes synthesize to an AO222-type gate with the functional clock
  on two inputs; its early and late arcs differ by 30 to 36 ps.
- The pass-through inputs carry three hold cells each (about 260 ps at SS),
  which set the worst setup path. The hold check behind them is real and the
  constraints are the specification's (see the hold-cell record).
- The kit has no layout for `fakeram_256x64`, so the GDS holds that cell
  empty; paths through the SRAM are timed from its typical view with 10%
  derates, and its power and the IR drop are estimates.
- The DRC deck judges a sample of the die's windows. On the 1.1 layout
  signoff-5 and five more draws (`--seed 2` to `--seed 6`) judged 190 of the 325 windows between them, every one clean; the other 135 were not run through the deck. A first draw with `--seed 2` on gated-6 had found three V1 markers beside the grid, which the ECO stage now finds and clears on the whole die (see the release record).
- The abstract leaves M8 open between the block's M8 straps and M9 beside
  the supply pins, so the level above must keep its signals off M8 and M9
  over the block, as the integration notes say.
- Nothing has been timed flat with a top level yet.
