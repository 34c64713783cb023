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
one flat level.

It ships in two revisions. The base `bsdet` has the full outline of
413.64 x 206.82 um. The strip revision `bsdet_strip` cedes a band of
10.53 um along the north edge to the channel estimator: its die is
413.64 x 196.29 um, its west, east and south pins and its macros stay
where the base has them, and its north pins move south with the edge.

![the strip revision, routed, drawn over the base's height](runs/strip-routed.png)

The picture is strip layout run 9 (layout scripts of commit 244decf),
routed and drawn over the base's height: the macro columns stand in the
core, and the empty band along the top is the strip that the channel
estimator takes. runs/layout-routed.png shows the base, routed, in layout
run 12 (the same scripts).

## Targets and results

The base's figures come from sign-off run 5 (runs/signoff-5.rst) on
layout run 12, and the strip's from strip sign-off run 3
(runs/strip-signoff-3.rst) on strip layout run 9, both with SIGNOFF PASS,
run by `make signoff SIGNOFF_FLAGS=--record` at commit 2cba5b4, whose
layout scripts are those of 244decf (runs/layout-12.rst). These layouts
start detailed routing with no gcell edge over capacity. Release 1.1 is
built from commit 27872f2: in a fresh clone of it the targets of `make
signoff` rebuilt both revisions, with the working build's DEFs, netlists
and SPEF views byte for byte, and `make
signoff` with `--release` gave SIGNOFF PASS for each with nothing open
(runs/release-2.rst, doc/release.rst). It replaces release 1.0 (commit
0b28150, runs/release-1.rst), built on layout run 9 and strip layout run
6. Later commits change only records and documents. Slack is at the slow corner (SS, 0.63 V, 100 C)
for setup and at FF for hold, with the 5% derates and 10% on the
typical-only SRAM views, so every figure through an SRAM is an estimate.

| target | specification | `bsdet` | `bsdet_strip` | source |
|---|---|---|---|---|
| core clock, setup | 1.475 GHz, uncertainty 20 ps | worst +10.2 ps at SS, both modes | worst +10.2 ps at SS, both modes | sign-off runs |
| hold | uncertainty 8 ps, SS and FF | worst +8.6 ps at FF | worst +5.9 ps at FF | sign-off runs |
| throughput | at most 224 lane cycles a vector | 56 cycles x 4 lanes = 224 | the same netlist | bench run workload |
| flip latency | at most 7 cycles, 7 vectors in flight | 7 and 7, by assertion | the same netlist | tb/unit/search |
| core clock tree | insertion at most 380 ps, skew at most 60 ps, macros included | 346.8 and 38.1 ps at SS, 214.3 and 22.8 ps at FF | 357.3 and 58.7 ps at SS, 212.8 and 33.7 ps at FF | make clock-check on layout run 12 and strip layout run 9 |
| SLVT share | at most 28% of cells | 10.0% after routing (9.4% at placement) | 11.0% after routing (7.9% at placement) | stage logs; scripts/check_vt.py |
| outline | 2:1 at 58% at RTL freeze; strip 1/20 of the height off, about 65% | 413.64 x 206.82 um, 57.99% | 413.64 x 196.29 um, 64.60% | sign-off goals; scripts/check_floorplan.py |
| pins | kept edges unchanged, north pins moved by the strip | every pin on its edge | 287 pins identical, 131 north pins 10.53 um lower | make pins-check |
| routing layers | signals on M1 to M7, no router violation | M2 to M7, 0 violations | M2 to M7, 0 violations | sign-off runs |
| global routes | no overflow at detailed routing (design review, R5-3) | 0 gcell edges over capacity | 0 gcell edges over capacity | route stage logs; scripts/check_flow.py |
| port budgets | 400, 305 and 340 ps, 2.0 ns | sdc, constrained and clocks pass | the same | sign-off runs |
| static IR drop | within 2% per rail, at the chip's M8 feed points | 1.46% VDD, 1.91% VSS | 1.54% VDD, 1.82% VSS | sign-off runs |
| netlist of the strip | base's, changed only by buffers and sizes, proved | | frozen logic and pin order, equiv and rtl pass | strip sign-off runs 1 to 3 |
| cells | about 80,000 placed, 21 SRAM macros | 110,884, 21 macros | 112,183, 21 macros | layout run 12, strip layout run 9 |
| lane count | 3 to 10 after trial synthesis | 4 lanes, 16 blocks | the same | doc/specification.rst, "Choice of lanes" |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off runs |
| coverage | 90% of lines and branches | passes | passes | sign-off runs |

## What is closed and what is open

The RTL is frozen as of commit 55310dd, and the outline was sized from
its synthesis (specification, "Floorplan"). After freeze every RTL change
needs a reason from a report, a review finding or a failing test, and
none was made for the strip revision.

Closed: both revisions are signed off with SIGNOFF PASS and
signoff/pending empty, the base under the locked limits that now fix the
outline (lock and goals pass), on layouts that start detailed routing with
no gcell edge over capacity (design review, R5-3), and released as 1.1 from
a fresh clone with `--release`. The strip
revision's netlist is the base's with buffers and sizes changed, and its sign-off holds its logic and pin
order to the base's routed DEF (frozen), its netlist to the base's
(equiv) and to the RTL (rtl). The DEF comparison of the two revisions
passes pin by pin and runs in CI. The hand-off views of both revisions are
built, checked against their layouts and, where small, committed in
handoff/, held by the sign-off's rebuilt check. The models agree with flat
timing within 4.04 ps (doc/integration.rst, "Timing models against flat
timing"). The strip plan was reviewed before its layout, and every
finding is in doc/design_review.rst.

R5-3 took three layout runs. Layout run 10 routed with no overflow but
its base model missed the model check by 0.17 ps on scan_in[0]
(runs/layout-10.rst); layout run 11 moved the south pins under column C
and its core tree then missed the skew limit (66.6 ps); on its first
global routes a trunk branch across columns B and C ran on M2 and M4 and
came 34 ps late (runs/layout-11.rst, runs/layout-12.rst). Both were taken back. Layout
run 12 keeps run 9's pins with the router's new model, and the route
stage stops before detailed routing if any edge is left over capacity.

Open and known weaknesses:

- The margins are thin: the base keeps 10.2 ps of setup and 8.6 ps of
  hold, the strip 10.2 ps of setup and 5.9 ps of hold, and all rest on
  typical-only SRAM views. The base's worst setup path runs from a tracker
  register into the tracker's decision bank, the strip's from filter bank
  4 of column C into the lanes' window.
- The strip's core tree has 58.7 ps of skew at SS in the clock check
  (57.5 ps in sign-off's figures), 1.3 ps under the 60 ps limit. Its tree,
  built on the strip's own placement, has its first branch point at
  (215.2, 73.4) um, near where layout run 11's base tree had it. A tree repair on the
  routed strip brought the skew to 38.7 ps in a probe, but took the setup
  margin to +2.4 ps in the flow's extraction and the insertion delay to
  368.0 ps, so it was not taken (runs/layout-12.rst).
- VSS drop is 1.91% in the base, 0.09 points under the limit, in the lanes
  band below the lowest VSS feed row. The strip reads 1.82% because its M7
  straps run on to the die's edge to meet the chip's VSS strap that
  straddles it, and the chip must join them there (doc/integration.rst,
  "Supply and the chip grid").
- Four surviving mutants change nothing that the ports or a unit's
  boundary can show (doc/verification.rst, "Mutants"), and mutant 30 is
  caught only by the unit test at 8 lanes.
- The DRC deck ran on 177 of the base's 882 windows and 168 of the
  strip's 840 in each draw, and LVS
  traced metal and vias only, with the macros as black boxes, since the
  kit has no layout for them.
- The models read setup up to 4.04 ps earlier than flat timing on the
  scan and register inputs at slow input edges (strip, scan_in[12]).
- At 16 blocks a slice the 264 blocks of the carrier take 17 slices, and
  the cell count is about 111,000 rather than 80,000.

## Using the repository

You need the installed `signoff` command, which is the project's
sign-off, and the tools that tools/README.rst lists. build/ holds every
result and can be a link to a larger disk. The test command is
`make -j 3 --output-sync=target ci`.

| command | what it does |
|---|---|
| `make ci` | RTL lint, model tests, unit tests, the lane range check, the feed-point check, the sign-off's lock, design, bench, mutant and coverage checks, the reset simulation, the base's flow from synthesis to GDS, its equivalence proof and the run on a netlist with one gate swapped, the floorplan, scan, flow, threshold-voltage and clock checks, the route stage's stop on a router model that leaves overflow (`make overflow-bad`), the early sign-off, the hand-off views, and then the strip revision's flow, proof, checks and early sign-off and the pin comparison of the two revisions |
| `make sim` | the testbench runs in the simulator |
| `make synth` | synthesis to build/synth/bsdet.v |
| `make gds` | the base's layout under build/layout/ |
| `make strip` | the strip revision's layout under build/bsdet_strip/layout/, from the base's routed design |
| `make pins-check` | the DEF comparison of the two revisions, with its bad input |
| `make equiv`, `make views`, `make liberty-check`, `make handoff` | the proof, the hand-off views, the models against flat timing and the committed copies of the views; add `REVISION=bsdet_strip` for the strip revision |
| `make signoff` | both revisions' layouts, proofs, checks and views, and a whole sign-off of each, one after the other, then the pin comparison; run it in a fresh clone to rebuild every result |

The documents are in doc/: the specification (its section "Revisions"
plans the strip), the interface, the verification guide, the design
review, the integration notes for both revisions and the release notes.
Run records are in runs/. The tools that run each step are named only in
tools/, whose README gives their versions.
