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

Release 1.4 mends six faults of release 1.3 at a reset of one domain and
at an early slot end (design review, R11-1 to R11-6): an early end now
drains the vectors between the lanes and the engine, the selection words
and the register read word hold through a core reset, a load for a slot
that started before a core reset is discarded instead of hanging the
block or losing the next slot, and a stream reset in mid-packet drops the
rest of the packet. The interface's section "Resets" gives the outcomes.
Both revisions are new layouts from synthesis (`make gds`, `make strip`),
with every pin where release 1.3 has it. The metal-only change of release
1.3 and its scripts (`make eco`) stay in the tree, outside the build and
CI, and run at commit 76a4ed2.

![the routed base of release 1.4, signal and clock wires on M2 to M7](runs/layout-15-base.png)

The picture is the routed base of release 1.4 (layout run 15), with the
signal and clock wires on M2 to M7 and the macro columns.
runs/strip-layout-13.png shows the strip revision (strip layout run 13)
over the base's height.

## Targets and results

The base's figures come from sign-off run 9 (runs/signoff-9.rst) and the
strip's from strip sign-off run 6 (runs/strip-signoff-6.rst), both run by
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone, at commit 2ca52ea
(base) and ebff10d (strip), which hold the same RTL and stage scripts and
differ in the strip's committed hand-off views. Release run 6
(runs/release-6.rst), `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of commit c42f551, rebuilt both layouts and gave the same figures. The layouts are layout run
15 and strip layout run 13 (runs/layout-14.rst). Slack is at the slow
corner (SS, 0.63 V, 100 C) for setup and at FF for hold, with the 5%
derates and 10% on the typical-only SRAM views, so every figure through
an SRAM is an estimate.

| target | specification | `bsdet` | `bsdet_strip` | source |
|---|---|---|---|---|
| core clock, setup | 1.475 GHz, uncertainty 20 ps | worst +14.9 ps at SS (func), +87.5 ps (shift) | worst +2.4 ps at SS (func), +143.3 ps (shift) | sign-off runs |
| hold | uncertainty 8 ps, SS and FF | worst +8.2 ps at FF | worst +7.5 ps at FF | sign-off runs |
| resets and early end | interface, "Resets" and "Slot matching", release 1.4 | R11-1 to R11-6 pass at 4 and 8 lanes; equiv and rtl pass | the base's logic, held by the frozen check | bench runs reset_core, reset_stream, reset_phase, selection, load_framing |
| pins | every pin kept from release 1.3; north pins moved by the strip | pin list equal to release 1.3's | pin list equal to release 1.3's; 287 pins as the base, 131 north pins 10.53 um lower | make pins-check; handoff/ |
| throughput | at most 224 lane cycles a vector | 56 cycles x 4 lanes = 224 | the same netlist | bench run workload |
| flip latency | at most 7 cycles, 7 vectors in flight | 7 and 7, by assertion | the same netlist | tb/unit/search |
| core clock tree | insertion at most 380 ps, skew at most 60 ps, macros included; aim 45 ps | 314.4 and 33.5 ps at SS, 208.6 and 22.9 ps at FF | 302.6 and 21.1 ps at SS, 203.7 and 22.0 ps at FF | make clock-check |
| SLVT share | at most 28% of cells | 11.8% | 12.0% | scripts/check_vt.py |
| outline | 2:1 at 58% at RTL freeze; strip 1/20 of the height off, about 65% | 413.64 x 206.82 um, 57.98% | 413.64 x 196.29 um, 64.85% | sign-off goals; scripts/check_floorplan.py |
| routing layers | signals on M1 to M7, no router violation | M2 to M7, 0 violations | the same | sign-off runs |
| port budgets | 400, 305 and 340 ps, 2.0 ns | sdc, constrained and clocks pass | the same | sign-off runs |
| static IR drop | within 2% per rail, at the chip's M8 feed points; aim 1.8% | 1.62% VDD, 1.44% VSS | 1.46% VDD, 1.60% VSS | sign-off runs |
| spare cells | every register and macro pin within the planned reach | 1,920 free; every register and macro pin within 30 um of each kind | 1,920 free; every register and macro pin within 30 um of each kind | make spare-check |
| timing correlation | flow within 2 ps of sign-off on the 100 worst endpoints (R9-1) | largest difference 0.41 ps | largest difference 0.46 ps | make slack-check |
| cells | about 80,000 placed, 21 SRAM macros | 109,786, 21 macros | 111,777, 21 macros | sign-off runs |
| lane count | 3 to 10 after trial synthesis | 4 lanes, 16 blocks | the same | specification, "Choice of lanes" |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | sign-off runs |
| coverage | 90% of lines and branches | 99.1% of lines, 98.7% of branches | the same | sign-off runs |

## What is closed and what is open

The RTL was frozen as of commit 55310dd, and the outline was sized from
its synthesis (specification, "Floorplan"). The freeze was lifted for the
register map change of release 1.3 (commit aa866cf) and for the reset and
early-end mends of release 1.4 (commit a8c15c6), and for nothing else.

Closed:

- Both revisions of release 1.4 carry the mended RTL as new layouts from
  synthesis, with SIGNOFF PASS on a whole run each from a fresh clone
  (sign-off run 9, strip sign-off run 6) and signoff/pending empty. The
  strip's logic and pin order are held to the base's by its frozen check.
- Release 1.4 passed the release bars: release run 6, with `--release`
  from a fresh clone of c42f551, gave SIGNOFF PASS on both revisions, the
  record check held every main figure to runs/signoff.csv, and the built
  netlists and SPEF files have the checksums of the release notes. .ci/run
  passed from a fresh clone of c42f551 in 31 minutes.
- Each of the six faults (R11-1 to R11-6) has a case in the testbench that
  failed on release 1.3's RTL and passes on the mended RTL at 4 and 8
  lanes (doc/verification.rst, "Reset and early-end cases"). Crossing
  checks in the simulator's runs (`make sim`, part of CI) hold the three
  held-word crossings to one core period, and the crossing waivers and
  hold cuts of the selection words and the read word give reasons that
  hold at a reset of either domain.
- The interface and the specification state the reset outcomes of release
  1.4, and the register port's timing, STATUS[0], the field rules of
  BLOCKS_IN_USE and of unlisted bits, FLIPS and LANE_STALLS as the RTL
  does them.
- Every pin of both revisions stands where release 1.3 has it, so the
  chip's routes to the block are unchanged.
- The reviews R1 to R11 are settled in doc/design_review.rst, and the
  flow's timing of a routed layout agrees with sign-off within 2 ps (make
  slack-check).

Open and known weaknesses:

- The strip's margins are thin: setup +2.4 ps and hold +7.5 ps, against
  +14.9 ps and +8.2 ps in the base, all resting on typical-only SRAM
  views. At placement seed 1 the strip missed setup by 87.9 ps, with the
  channel store's write muxes and the lanes' operand drivers placed a
  column away from their loads (runs/layout-14.rst). Seed 2 meets it, but
  no script places those drivers, so a later change of the base can tip
  the strip again. Three trials moved drivers beside their loads after
  global placement (runs/strip-placement-1.rst): two overflowed the
  route, and the one that moved only the channel banks' drivers mended
  seed 1 (-15.4 ps) but lost margin at seeds 2 and 3. The flow's strip
  at seed 3 met setup with +24.7 ps at the route repair, but has had no
  sign-off. A register beside the banks, an RTL change, would remove the
  cause.
- The crossing checks reach inside the design, which the sign-off's bench
  does not allow, so they run in the simulator's runs only; the
  sign-off's Verilator runs judge the read values alone. The stream-reset
  variant of the early-end case passes on release 1.3 too, because the
  ports cannot place the reset where the fault shows, and the stall case
  fails there only for the longer cut slots (doc/verification.rst).
- The bench's twelve runs took 46 s (base) and 42 s (strip) in the
  sign-off's bench check of release run 6, over the 40 s at which it
  notes that the gate-level and mutant checks slow down.
- The packet framing starts afresh only when the core's reset overlaps a
  stream reset by 8 stream cycles, so the power-up reset must hold both
  (integration notes, "Resets"), and a stream reset overlapped by a core
  reset in mid-packet reads the rest of the packet as a new one.
- DROP_SEEN's set-over-clear priority is checked only by the register
  unit's bench, which the mutant check does not run, and a stream reset
  with DROP_SEEN set is tested during a dropped slot only (R10-9).
- Four mutants of the 30 and two of the 20 control mutants survive.
  Mutants 0, 10, 100 and 107 change nothing that the ports or a unit's
  boundary can show, and 29 and 30 are caught only by the control unit
  test, which the mutant check does not run (doc/verification.rst,
  "Mutants").
- The metal-only change of release 1.3 (`make eco`) runs only at commit
  76a4ed2, since its patch and proof are those of release 1.3's RTL.
- The DRC deck ran on sampled windows of each draw, and LVS traced metal
  and vias only, with the macros as black boxes, since the kit has no
  layout for them.
- The models read setup up to 1.37 ps earlier than flat timing on the
  scan inputs at slow input edges.
- At 16 blocks a slice the 264 blocks of the carrier take 17 slices, and
  the cell count is about 110,000 rather than 80,000.

## Using the repository

You need the installed `signoff` command, which is the project's
sign-off, and the tools that tools/README.rst lists. build/ holds every
result and can be a link to a larger disk. The test command is
`make -j 3 --output-sync=target ci`.

| command | what it does |
|---|---|
| `make ci` | RTL lint, model tests, unit tests, the lane range check, the feed-point check, the testbench in the simulator with the crossing checks, the sign-off's lock, design, bench, mutant and coverage checks, the reset simulation, the base's flow from synthesis to GDS, its equivalence proof and the run on a netlist with one gate swapped, the floorplan, scan, flow, threshold-voltage, clock and spare-cell checks, the route stage's stop on a router model that leaves overflow (`make overflow-bad`), the early sign-off, the hand-off views, and then the strip revision's flow, proof, checks and early sign-off and the pin comparison of the two revisions |
| `make sim` | the testbench runs in the simulator, with the crossing checks bound |
| `make synth` | synthesis to build/synth/bsdet.v |
| `make gds` | the base's layout from synthesis under build/layout/, the released build |
| `make strip` | the strip revision's layout under build/bsdet_strip/layout/, from the base's routed design, the released build |
| `make eco` | at commit 76a4ed2 only: release 1.2's base rebuilt at 118db07 and checked against the release notes, and the metal-only change of release 1.3 on it under build/eco/ (add `REVISION=bsdet_strip` for the strip) |
| `make slack-check` | the flow's 100 worst endpoints of each check against the last sign-off run's, within 2 ps |
| `make pins-check` | the DEF comparison of the two revisions, with its bad input |
| `make spare-check`, `make hold-report` | the spare islands and their reach from every register and macro pin, with the check's bad input; the hold buffers by class of path (add `REVISION=bsdet_strip` for the strip revision) |
| `make equiv`, `make views`, `make liberty-check`, `make handoff` | the proof, the hand-off views, the models against flat timing and the committed copies of the views; add `REVISION=bsdet_strip` for the strip revision |
| `make signoff` | both revisions' layouts, proofs, checks and views, and a whole sign-off of each with the slack comparison, one after the other, then the pin comparison; run it in a fresh clone to rebuild every result |

The documents are in doc/: the specification (its section "Revisions"
plans the strip), the interface, the verification guide, the design
review, the integration notes for both revisions and the release notes.
Run records are in runs/. The tools that run each step are named only in
tools/, whose README gives their versions.
