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

The picture is the routed design of runs/layout-7.rst (commit 48e7af9).

## Targets and results

Unless a row says otherwise, the figures come from the CI run of commit
0408ef7, which built the layout from a clean checkout through `make ci`.
Slack is at the slow corner (SS, 0.63 V, 100 C) with the 5% derates and
10% on the typical-only SRAM views, so every figure through an SRAM is an
estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 1.475 GHz, uncertainty 20 ps | sign-off slack passes in both modes at SS, TT and FF (42 of 42 items), worst setup +0.1 ps; the layout tool's own extraction reads -19.8 ps at SS, listed in signoff/pending | sign-off slack run on the CI layout of 55310dd |
| hold | uncertainty 8 ps, SS and FF | passes in the same run, worst hold +1.4 ps | as above |
| throughput | at most 224 lane cycles a vector | 56.000 cycles x 4 lanes = 224 | bench run workload |
| flip latency | at most 7 cycles, at most 7 vectors in flight | 7 cycles and 7 vectors, by assertion | tb/unit/search |
| core clock tree | insertion at most 380 ps, skew at most 60 ps, macros included | 367.9 ps and 49.9 ps at SS, 225.7 ps and 38.3 ps at FF | scripts/check_clock.py in CI |
| SLVT share | at most 28% of cells | 8.4% after synthesis, 10.6% after routing | scripts/check_vt.py on the CI netlists of f1ef41e |
| outline | 2:1 at 58% starting utilization | 413.1 x 206.55 um, 58.01% | scripts/check_floorplan.py in CI |
| edges | stream west, load north, output east, others south | every pin on its edge, west and east below 0.95 of the height | scripts/check_floorplan.py in CI |
| routing layers | signals on M1 to M7 | M2 to M7, 0 router violations | CI run |
| port budgets | 400, 305 and 340 ps, 2.0 ns | in both constraint modes; the sign-off's sdc and constrained checks pass | early sign-off in CI |
| static IR drop | within 2% per rail | 2.41% on VDD, fed over all M7 straps | sign-off run of 934a96b |
| cells | about 80,000 placed, 21 SRAM macros | 108,779 after routing, 21 macros | CI run |
| lane count | 3 to 10 after trial synthesis | 4 lanes, 16 blocks | doc/specification.rst, "Choice of lanes" |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | sign-off mutant check, commit 258b909 |
| coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | sign-off coverage check, commit 83103af |

## What is closed and what is open

The design is not signed off. The one whole sign-off run (commit
934a96b, runs/signoff-1.rst) passed lock, size, design, bench, coverage,
gatesim, equiv, rtl, placement, grid, macros, routing, power, drc, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions. Of the
checks it failed, slack, electrical, structure and crossings have since
passed on the CI layout of commit 0408ef7, and mutants pass in CI (the
bars of 26 of 30 and 14 of 20 met). The static drop on VDD (2.41%
against 2%) and the recorded figures (runs/signoff.csv) stay open, as
signoff/pending lists. No whole sign-off run has yet been made on the
latest commit.

Closed: the specification, interface and review table; the reference
model and its cases; the RTL at full size, which passes the eleven runs of
the top-level testbench and the unit tests; both constraint modes; the
floorplan, power grid, scan chains, clock trees and routing, with the
layout tool's own checks; the GDS; the four-state reset simulation on the
RTL, the synthesized and the routed netlist, and the SLVT share check,
both run so far on the netlists of f1ef41e and not yet in a CI run.

Open: the static drop on VDD and the feed points of the chip grid, a
whole sign-off run on the latest commit, the equivalence proof of the
routed netlist by the project's own equivalence step (inconclusive after
47 minutes; the sign-off's own equiv and rtl checks pass),
`make signoff`, the RTL freeze and the strip revision. Two consequences
of the lane count are for chip integration: at 16 blocks a slice, the 264
blocks of the carrier take 17 slices, and the cell count is about 109,000
rather than 80,000.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the tools that tools/README.rst lists. build/ holds every result and
can be a link to a larger disk. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, unit tests, the lane range check, the feed-point check, the sign-off's lock, design, bench, mutant and coverage checks, the reset simulation, the flow from synthesis to GDS, the equivalence proof of the last netlist and its run on a netlist with one gate swapped, the floorplan, scan, flow, threshold-voltage and clock checks, the early sign-off and the hand-off views |
| `make sim` | the testbench runs in the simulator |
| `make reset-x` | the four-state reset simulation on the RTL and the synthesized netlist |
| `make synth` | synthesis to build/synth/bsdet.v |
| `make gds` | floorplan, grid, scan, placement, clock trees, routing, repair and GDS under build/layout/ |
| `make equiv` | the proof that build/layout/final.v equals the RTL, under build/equiv/; `make equiv-bad` shows it failing on a netlist with one gate swapped |
| `make early` | the sign-off's early checks on the placed design |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes and pin order under build/views/, checked against the routed DEF |
| `signoff run signoff/bsdet.toml` | the whole sign-off, after `make gds` |

The documents are in doc/: the specification, the interface, the
verification guide, the design review and the integration notes, which
describe the hand-off views. Run records are in runs/. The
tools that run each step are named only in tools/, whose README gives
their versions.
