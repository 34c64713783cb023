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

Release 1.3 changes three behaviours of the register map (SEARCH resets
to 0x38, FIFO_PEAK clears only on a write with bit 0 at 1, STATUS[3] is
the sticky DROP_SEEN). Release 1.2's base layers stand, so each revision
is its routed database of release 1.2 with the change made in metal
alone, on twelve spare cells, M1 to M4 and the cuts V1 to V3 (`make eco`;
specification, "Metal-only change 1"). That is the released build. `make
gds` and `make strip` build the changed RTL through the whole flow from
synthesis as a new layout, which CI runs and which is not released.

![the base of release 1.3, with the nets of the metal-only change highlighted](runs/eco-1-base.png)

The picture is the base of release 1.3 (ECO run 1), drawn with the nets
that the metal-only change touched highlighted: the register port's
corner in the south and the dropped event's net from the scheduler, 130 um
north. runs/eco-1-strip.png shows the strip revision, and
runs/strip-routed.png the strip's routed layout of release 1.2, over the
base's height.

## Targets and results

The base's figures come from sign-off run 7 (runs/signoff-7.rst) and the
strip's from strip sign-off run 5 (runs/strip-signoff-5.rst), both on
the layouts of ECO run 1 (runs/eco-1.rst), run by `make signoff-revision
SIGNOFF_FLAGS=--record` at commit a69e18a (base) and f1d98d3 (strip),
which hold the same stage scripts. Release 1.3 is built from these
layouts (notes in doc/release.rst). A fresh clone built release 1.3
and, at commit 41fe8a5, passed both sign-offs with `--release` and the
same figures (release run 5, runs/release-5.rst); .ci/run passed from a
fresh clone of 41fe8a5 in 23 minutes. Slack is at the slow corner (SS,
0.63 V, 100 C) for setup and at FF for hold, with the 5% derates and 10%
on the typical-only SRAM views, so every figure through an SRAM is an
estimate.

| target | specification | `bsdet` | `bsdet_strip` | source |
|---|---|---|---|---|
| core clock, setup | 1.475 GHz, uncertainty 20 ps | worst +1.6 ps at SS (func), +52.5 ps (shift) | worst +3.7 ps at SS (func), +112.6 ps (shift) | sign-off runs |
| hold | uncertainty 8 ps, SS and FF | worst +7.8 ps at FF | worst +6.6 ps at FF | sign-off runs |
| register map | interface, release 1.3 | C1 to C3 in metal on 12 spares, equiv and rtl pass | the same on its own 12 spares | sign-off runs; bench runs registers, status, reset_* |
| held layers | metal-only change on M1 to M4 | frozen base_layers, pins, outline, V4 to M9: 0 changes | the same | sign-off runs |
| throughput | at most 224 lane cycles a vector | 56 cycles x 4 lanes = 224 | the same netlist | bench run workload |
| flip latency | at most 7 cycles, 7 vectors in flight | 7 and 7, by assertion | the same netlist | tb/unit/search |
| core clock tree | insertion at most 380 ps, skew at most 60 ps, macros included; aim 45 ps | 316.7 and 38.9 ps at SS, 206.9 and 22.6 ps at FF | 310.0 and 47.5 ps at SS, 201.0 and 26.9 ps at FF | make clock-check on ECO run 1 |
| SLVT share | at most 28% of cells | 11.3% | 12.1% | scripts/check_vt.py |
| outline | 2:1 at 58% at RTL freeze; strip 1/20 of the height off, about 65% | 413.64 x 206.82 um, 57.99% | 413.64 x 196.29 um, 64.86% | sign-off goals; scripts/check_floorplan.py |
| pins | kept edges unchanged, north pins moved by the strip | every pin on its edge | 287 pins identical, 131 north pins 10.53 um lower | make pins-check |
| routing layers | signals on M1 to M7, no router violation | M2 to M7, 0 violations; the change on M1 to M4 | the same | sign-off runs; ECO run 1 |
| port budgets | 400, 305 and 340 ps, 2.0 ns | sdc, constrained and clocks pass | the same | sign-off runs |
| static IR drop | within 2% per rail, at the chip's M8 feed points; aim 1.8% | 1.57% VDD, 1.38% VSS | 1.59% VDD, 1.30% VSS | sign-off runs |
| spare cells | every register within the planned reach; after a change, within twice the reach | 12 used, 1,908 free; 65 registers and 151 pins of u_chan1 within 45.5 um, the rest within 30 um | 12 used, 1,908 free; 2 registers within 45.5 um | make spare-check |
| timing correlation | flow within 2 ps of sign-off on the 100 worst endpoints (R9-1) | largest difference 1.14 ps | largest difference 0.23 ps | make slack-check |
| cells | about 80,000 placed, 21 SRAM macros | 110,580, 21 macros | 113,147, 21 macros | sign-off runs |
| lane count | 3 to 10 after trial synthesis | 4 lanes, 16 blocks | the same | specification, "Choice of lanes" |
| mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off runs |
| coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | the same | sign-off runs |

## What is closed and what is open

The RTL was frozen as of commit 55310dd, and the outline was sized from
its synthesis (specification, "Floorplan"). The freeze was lifted once,
for the register map change of release 1.3 (commit aa866cf), and for
nothing else.

Closed:

- Both revisions of release 1.3 carry the register map change in metal
  alone on release 1.2's base layers, with SIGNOFF PASS on a whole run
  each (sign-off run 7, strip sign-off run 5) and signoff/pending empty.
  Release run 5 passed both with `--release` from a fresh clone of
  41fe8a5.
  Each sign-off's frozen check holds base_layers, pins, outline and V4
  to M9 against release 1.2's database, which `make eco` rebuilds at
  commit 118db07 and takes only when its checksums match the release
  notes. A fresh clone rebuilt every database and view of the working
  build byte for byte.
- C1 to C3 are in the interface, the model, the RTL and the testbench;
  the mutant and coverage bars hold on the changed RTL.
- The review of release 1.2 (R9-1 to R9-3) and the review of the change's
  plan (R10-1 to R10-10) are settled in doc/design_review.rst. The flow's
  timing of a routed layout now agrees with sign-off within 2 ps
  (correlation run 1, make slack-check); the strip's clock drift is traced
  to the global-route stage's tree repair (clock drift run 1).
- `make gds` and `make strip` build the changed RTL from synthesis, with
  the flow's extraction reading +11.8 ps of setup at SS; CI runs them
  beside the change on both revisions.

Open and known weaknesses:

- The margins are thin: setup +1.6 ps (base) and +3.7 ps (strip), hold
  +7.8 ps and +6.6 ps, all resting on typical-only SRAM views. The route
  repair stage still aims at 10 ps on the layout tool's own extraction,
  which reads 6 to 9 ps above sign-off; a later base-layer revision takes
  the corrected timing into the repair (R9-1).
- The strip's core skew at SS is 47.5 ps, under the 60 ps limit but 2.5
  ps over the 45 ps aim. The cause is traced (R9-2); the fix needs new
  base layers and is not tried.
- DROP_SEEN's set-over-clear priority is checked only by the register
  unit's bench, which the mutant check does not run. At the ports, run
  status sweeps 47 drops against STATUS clears and tests a stream reset
  with DROP_SEEN set, but the sweep cannot tell which event wins in one
  core cycle, and the stream reset falls in a dropped slot, not a
  running one (R10-9).
- The change's spares leave 65 registers and 151 pins of u_chan1 in the
  base without a free NOR2 or AO22 within 30 um (all within 45.5 um).
- Release 1.2 is kept as its commit and checksums, not as a committed
  database, since the project commits no routed database; `make eco`
  therefore builds release 1.2 again, which adds about a third to CI.
- A spare gate put into a path costs 60 to 80 ps at SS at the planned
  reach, so near-critical endpoints cannot take a metal fix (R8-1). The
  strip's spare flops keep the clocks that the base's bins gave them.
- Four surviving mutants change nothing that the ports or a unit's
  boundary can show (doc/verification.rst, "Mutants"), and mutant 30 is
  caught only by the unit test at 8 lanes.
- The DRC deck ran on sampled windows of each draw, and LVS traced metal
  and vias only, with the macros as black boxes, since the kit has no
  layout for them.
- The models read setup up to 2.24 ps earlier than flat timing on the
  scan inputs at slow input edges.
- At 16 blocks a slice the 264 blocks of the carrier take 17 slices, and
  the cell count is about 111,000 rather than 80,000.

## Using the repository

You need the installed `signoff` command, which is the project's
sign-off, and the tools that tools/README.rst lists. build/ holds every
result and can be a link to a larger disk. The test command is
`make -j 3 --output-sync=target ci`.

| command | what it does |
|---|---|
| `make ci` | RTL lint, model tests, unit tests, the lane range check, the feed-point check, the sign-off's lock, design, bench, mutant and coverage checks, the reset simulation, the base's flow from synthesis to GDS, its equivalence proof and the run on a netlist with one gate swapped, release 1.2 rebuilt at 118db07 and the metal-only change on both revisions, the floorplan, scan, flow, threshold-voltage, clock and spare-cell checks, the route stage's stop on a router model that leaves overflow (`make overflow-bad`), the early sign-off, the hand-off views, and then the strip revision's flow, proof, checks and early sign-off and the pin comparison of the two revisions |
| `make sim` | the testbench runs in the simulator |
| `make synth` | synthesis to build/synth/bsdet.v |
| `make gds` | the base's layout from synthesis under build/layout/ (not released) |
| `make strip` | the strip revision's layout from synthesis under build/bsdet_strip/layout/, from the base's routed design (not released) |
| `make eco` | release 1.2's base rebuilt at 118db07 and checked against the release notes, and the metal-only change on it under build/eco/, timed as sign-off times it (add `REVISION=bsdet_strip` for the strip); the released build |
| `make slack-check` | the flow's 100 worst endpoints of each check against the last sign-off run's, within 2 ps |
| `make pins-check` | the DEF comparison of the two revisions, with its bad input |
| `make spare-check`, `make hold-report` | the spare islands and their reach from every register and macro pin, with the check's bad input; the hold buffers by class of path (add `REVISION=bsdet_strip` for the strip revision) |
| `make equiv`, `make views`, `make liberty-check`, `make handoff` | the proof, the hand-off views, the models against flat timing and the committed copies of the views; add `REVISION=bsdet_strip` for the strip revision |
| `make signoff` | both revisions' layouts, changes, proofs, checks and views, and a whole sign-off of each with the slack comparison, one after the other, then the pin comparison; run it in a fresh clone to rebuild every result |

The documents are in doc/: the specification (its section "Revisions"
plans the strip), the interface, the verification guide, the design
review, the integration notes for both revisions and the release notes.
Run records are in runs/. The tools that run each step are named only in
tools/, whose README gives their versions.
