# bsdet: beamspace MIMO detector slice

`bsdet` detects the uplink of a mmWave base station in beamspace. It takes
64 beamspace samples per subcarrier on an AXI4-Stream, keeps the 16 beams
that the channel estimator selected for the slot, forms the matched
filter and an MMSE start point on 4 complex multiply-accumulate lanes, and
runs a tabu-constrained local search through the Gram matrix, with seven
subcarriers interleaved through a seven-cycle flip loop. Hard decisions
with per-bit reliabilities leave on a 64-bit stream, and a channel tracker
refines each block's channel between the estimator's loads. The slice
handles 16 resource blocks at 1.475 GHz in ASAP7, with 21 SRAM macros, as
one flat level, and it is routed with no router violation.

![routed bsdet, signal wires on M2 to M7 over the macro columns](runs/layout-routed.png)

The picture is the routed design of runs/layout-8.rst (layout scripts of
commit c950a35).

## Targets and results

Unless a row says otherwise, the figures come from sign-off runs 2 and 3
(runs/signoff-2.rst, runs/signoff-3.rst), whole sign-offs of commits
86a50e1 and cc943cf on the layout of run 8, which both gave SIGNOFF
PASS. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup and at FF
for hold, with the 5% derates and 10% on the typical-only SRAM views, so
every figure through an SRAM is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 1.475 GHz, uncertainty 20 ps | passes in both modes at SS, TT and FF (42 of 42 items), worst setup +6.0 ps at SS | sign-off runs 2 and 3 |
| hold | uncertainty 8 ps, SS and FF | worst hold +10.0 ps at FF, +20.1 ps at SS | sign-off runs 2 and 3 |
| throughput | at most 224 lane cycles a vector | 56 cycles x 4 lanes = 224 | bench run workload |
| flip latency | at most 7 cycles, at most 7 vectors in flight | 7 cycles and 7 vectors, by assertion | tb/unit/search |
| core clock tree | insertion at most 380 ps, skew at most 60 ps, macros included | 341.3 ps and 42.0 ps at SS, 205.9 ps and 27.1 ps at FF | scripts/check_clock.py on layout run 8 |
| SLVT share | at most 28% of cells | 8.4% after synthesis, 20.8% after routing | scripts/check_vt.py on layout run 8 |
| outline | 2:1 at 58% starting utilization, fixed at RTL freeze | 413.64 x 206.82 um, 57.99% | specification, "Floorplan"; scripts/check_floorplan.py |
| edges | stream west, load north, output east, others south | every pin on its edge, west and east below 0.95 of the height | scripts/check_floorplan.py |
| routing layers | signals on M1 to M7 | M2 to M7, 0 router violations | sign-off runs 2 and 3 |
| port budgets | 400, 305 and 340 ps, 2.0 ns | in both constraint modes; sdc, constrained and clocks pass | sign-off runs 2 and 3 |
| static IR drop | within 2% per rail, at the chip's M8 feed points | 1.46% on VDD, 1.68% on VSS | sign-off runs 2 and 3 |
| cells | about 80,000 placed, 21 SRAM macros | 107,908 after routing, 21 macros | layout run 8 |
| lane count | 3 to 10 after trial synthesis | 4 lanes, 16 blocks | doc/specification.rst, "Choice of lanes" |
| mutants | 85% of 30, and 70% of 20 in control logic | 27 of 30, 18 of 20 | sign-off run 3 (26 and 17 in run 2) |
| coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | sign-off runs 2 and 3 |

## What is closed and what is open

The RTL is frozen as of commit 55310dd, and the outline was sized from
its synthesis (specification, "Floorplan"). After freeze every RTL change
needs a reason from a report, a review finding or a failing test.

The full-size design is signed off at its targets: sign-off run 2 gave
SIGNOFF PASS with signoff/pending empty and recorded its figures in
runs/signoff.csv, and run 3, on commit cc943cf with the final bench,
passed again with the record check comparing them. A CI run (`make ci`
from a clean clone) of cc943cf passed in 31 minutes. The project's own checks passed on the same layout: floorplan,
scan shift, flow, SLVT share, the four-state reset run on the routed
netlist, the clock tree and the feed points. The equivalence checker proved
the routed netlist of run 8 equal to the RTL (`make equiv`), with the
scan enable held low and the scan outputs left out, and CI runs that
proof after the flow.

Closed: the specification, interface and review table; the reference
model and its cases; the RTL at full size, which passes the eleven runs of
the top-level testbench and the unit tests; both constraint modes; the
floorplan, power grid, scan chains, clock trees and routing; the GDS;
the hand-off views (`make views`) and the integration notes; the
four-state reset simulation and the SLVT share check; `make signoff`.

Open and known weaknesses:

- The margins are thin: setup keeps 6.0 ps at SS and hold 10.0 ps at FF,
  and both rest on typical-only SRAM views.
- Of the seven mutants that survived sign-off run 2, two are now caught
  by the bench and one by a unit test at 8 lanes. The other four change
  nothing that the ports or a unit's boundary can show
  (doc/verification.rst, "Mutants").
- The DRC deck ran on 177 of the die's 882 windows in each of four draws
  (sign-off run 2 and seeds 2 to 4), and LVS traced metal
  and vias only, with the macros as black boxes, since the kit has no
  layout for them.
- The strip revision (the channel estimator's north band) is not started.
- Two consequences of the lane count are for chip integration: at 16
  blocks a slice, the 264 blocks of the carrier take 17 slices, and the
  cell count is about 108,000 rather than 80,000.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that tools/README.rst lists. build/ holds every result and
can be a link to a larger disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | RTL lint, model tests, unit tests, the lane range check, the feed-point check, the sign-off's lock, design, bench, mutant and coverage checks, the reset simulation, the flow from synthesis to GDS, the equivalence proof of the last netlist and its run on a netlist with one gate swapped, the floorplan, scan, flow, threshold-voltage and clock checks, the early sign-off and the hand-off views |
| `make sim` | the testbench runs in the simulator |
| `make reset-x` | the four-state reset simulation on the RTL and the synthesized netlist |
| `make synth` | synthesis to build/synth/bsdet.v |
| `make gds` | floorplan, grid, scan, placement, clock trees, routing, repair and GDS under build/layout/ |
| `make equiv` | the proof that build/layout/final.v equals the RTL, under build/equiv/; `make equiv-bad` shows it failing on a netlist with one gate swapped |
| `make early` | the sign-off's early checks on the placed design |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes and pin order under build/views/, checked against the routed DEF |
| `make liberty-check` | each Liberty model at SS and FF timed port by port against the routed design with its SPEF, and once on a model with one arc shifted |
| `make handoff` | the views, then the LEF, Liberty, pin order and SDC copied into handoff/bsdet/ (handoff/bsdet_strip/ with `REVISION=bsdet_strip`) and held equal to the built ones |
| `make signoff` | the layout, the equivalence proof, the reset run, the layout, clock and feed-point checks, the hand-off views and the whole sign-off under build/signoff/; run it in a fresh clone to rebuild every result |

The documents are in doc/: the specification, the interface, the
verification guide, the design review and the integration notes, which
describe the hand-off views. Run records are in runs/. The
tools that run each step are named only in tools/, whose README gives
their versions.
