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
66,000 cells and eight 256x64 SRAMs.

![Placed design, placement density](doc/layout_placed.png)

**Status: not signed off.** The design is routed to GDS and has been
through a full sign-off pass (signoff-1: 24 checks passed, gatesim,
structure, crossings and DRC failed). Gate-level simulation, structure and
crossings were mended and run again (signoff-2); the DRC deck still fails
on the power grid's via stacks and on 39 router vias. What stays open is
listed in `signoff/pending` and in the table below. The RTL and the outline
are frozen.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` lists
them and `runs/` holds a record of each. signoff-1 is the first full
sign-off run, on route-3 (core_clk, rx clocks and hclk in both modes, SS and
FF, extracted parasitics, 5% OCV).

| target | limit | result | run |
|---|---|---|---|
| core_clk setup at SS, 941 ps, 30 ps uncertainty | slack >= 0 | +61.2 ps (worst of both modes) | signoff-1 |
| hold at FF, 8 ps uncertainty, both modes | slack >= 0 | +12.4 ps | signoff-1 |
| rx_clk and hclk setup (120 ps uncertainty), shift mode | slack >= 0 | met (slack check 48 of 48) | signoff-1 |
| port budgets: lanes 1,630 ps, ODU 420 ps, pass-through 520 ps, AHB 1,800 ps | as written | all constrained and met (sdc, slack) | signoff-1 |
| core_clk insertion and skew | 350 ps, 80 ps | 263.2 ps, 29.9 ps at SS; 172.3 ps, 17.7 ps at FF | clock report on route-3 |
| each rx_clk insertion and skew | 350 ps, 80 ps | at most 149.4 ps, 15.9 ps at SS | clock report on route-3 |
| port registers from the mean core_clk arrival | 47 ps | -18.1 ps worst at SS, 0 of 660 over (route-3 stage report); clocks check 37 of 37 (signoff-1) | route-3, signoff-1 |
| Gray pointer bit path, every lane | under 700 ps at SS and FF | at most 366.0 ps (SS) | Gray-bus report on route-3 |
| Gray pointer arrival spread at the synchronizer | under 150 ps at SS and FF | at most 61.4 ps (SS) | Gray-bus report on route-3 |
| lane pins to first ODU bits, zero build-out | at most 56 core cycles | 46.18 | bench-3 workload |
| delay monitor against the bench's dwell | within 1 core cycle | 0.484 | bench-3 workload |
| ODU output fill, eight full-rate lanes | 475 to 483 per mille | 479 | bench-3 workload |
| SLVT share of cells | at most 25% | 0.95% (704 of 74,250) | SLVT check on route-3 |
| static IR drop per rail | 3% | VDD 2.77%, VSS 2.59% (typical corner, with 1.5 mW per SRAM on top) | signoff-1 |
| DRC (kit deck) | no class beyond a stock block's | fails: power-grid stack pads and vias, 39 router vias (see open items) | signoff-1 |
| LVS | clean | pass | signoff-1 |
| cells | planned 50,000, corrected to about 66,000 | 65,518 synthesized, 74,250 routed | synth-d6, route-3 |
| starting utilization | 52% | 53.4% placed (frozen core 244.512 x 123.120 um) | place-11 |
| scan chains | 32, one domain each, none over about 700 | 32, longest 469, shift passes | scan check on route-3 |

## Building and testing

The test command, which CI runs on every landing:

    .ci/run

It runs the sign-off command's source and bench checks, the flow through
placement, the equivalence check of the placed netlist against the RTL, the
sign-off command's early checks on the placed design, and the floorplan and
scan rules check. `make signoff` rebuilds everything from a clean checkout
to GDS, runs the whole sign-off and then the project's own checks
(`make checks`). `make check-cases` shows that each own check fails on its
damaged input.

Required tools: the installed sign-off command `signoff`, which is the
project's sign-off; the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst); and
OpenROAD, Verilator, Yosys and KLayout as installed on the machine, with the
ASAP7 kit under `$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `hilo_fhm` |
| `tb/`, `model/`, `sim/` | the top-level testbench, its reference model, simulation models of the SRAM and clock gate |
| `constraints/` | SDC for the `func` and `shift` sign-off modes and for the flow |
| `flow/` | layout stages: floorplan, power grid, placement with scan, clock tree, routing, finish |
| `tools/` | everything that names the four team tools |
| `scripts/` | own checks: floorplan and scan rules, clock insertion and skew, Gray-bus report, SLVT share |
| `tests/` | scan-shift and reset simulations, the elastic buffer's formal check, damaged inputs for each own check |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- DRC: the power grid's via stacks break four rules of the kit's deck, and
  the router left 39 V1 vias under the corner spacing (signoff-1). Stacks
  kept at minimum width clear the grid rules but raise the IR drop past 3%
  (route-4a). The record `runs/2026-12-20-power-grid-drc.rst` has the
  figures and the next attempt.
- The plan's M8 straps over the whole core are not built: the form the grid
  generator accepts left 108,764 V8 spacing markers (route-2). M8 runs over
  the SRAMs only.
- The elastic buffer's formal check (`tests/formal/`) is a bounded search
  that reached 92 steps at depth 8, not a proof, and has not run at the
  chosen depth of 6.
- Seven mutants survive within the bars (reset synchronizer, one decode
  table entry, a core reset in mid-transfer of the configuration link, a
  lane enabled just after its start, relock and gearbox details, the loss
  of signal watchdog's exact count); each needs a sharper test.
- The clock muxes synthesize to an AO222-type gate with the functional clock
  on two inputs; its early and late arcs differ by 30 to 36 ps, which costs
  hold buffers on port paths.
- The kit has no layout for `fakeram_256x64`, so the GDS holds that cell
  empty; paths through the SRAM are timed from its typical view with 10%
  derates, and its power and the IR drop are estimates.
