Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. Each
worked concrete cases through the plan and reported only faults that it
could show with a failing case. The plan was changed for each finding, and
no requirement was eased. A second round on the plan added findings R2-1 to
R2-5, and a review of the changed specification, by a reviewer given only
the requirements and that specification, added R3-1 to R3-8. After the
slice moved to 4 lanes, a review of that specification added R4-1 to R4-7.
A review of what landed with the signed-off base added R5-1 to R5-5. The
strip revision's plan (specification, "Revisions") was reviewed before its
layout by a reviewer given only the requirements and that plan, who worked
the cases of area, pins, M6 capacity, insertion delay and drop, and added
R6-1 to R6-10. A review of release 1.1 added R7-1 to R7-4, and the plan for
spare cells (specification, "Spare cells") was reviewed before its layout
by a reviewer given only the requirements and that plan, who worked a fix
at each revision's worst setup endpoint, a changed reset value, a flop
added to the output stage and the utilization of both revisions through
it, and added R8-1 to R8-5. A review of release 1.2 added R9-1 to R9-3. The
plan of the first metal-only change (specification, "Metal-only change
1") was reviewed by a reviewer given only the requirements, the interface
and that plan with its tables of gates and slacks, who worked each gate,
the touched paths at SS and FF, the scan link in the shift mode, the held
layers and the strip's islands, and added the R10 findings. Port-level
runs of release 1.3 that reset one domain in mid-traffic, or ended a slot
early against a stalled output, added R11-1 to R11-6. A later change to
the architecture gets the same review: a
reviewer with only the requirements and the changed specification works
concrete cases, and each finding adds a row here.

The runs named below are the testbench runs of doc/verification.rst and the
layout runs recorded under runs/. A row whose test does not pass yet says
so in its last column.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - A component at +-3 has no one-step move that changes its sign bit,
       so about 8 of 32 bits had no reliability, and after an exit at a
       low flip limit a negative cost difference had no defined meaning.
     - high
     - Stage 3 also forms the two-step cost of an edge level in the adder
       of its invalid move. A reliability is the magnitude of the cost
       difference to the nearest point with the other bit value, and a
       negative difference inverts the hard bit.
     - Bench run search (cases search_l1, search_l2, search_t2 with exits
       at +-3 and at flip limits 1, 2 and 8).
   * - DR-2
     - Computing a block's new Gram matrix in 128 extra lane cycles before
       its first vector of a slot gave 28.5 to 28.8 cycles a vector and, in
       real time, a backlog of about 76 subcarriers against the 42 the FIFO
       holds.
     - high
     - Gram matrices in Hermitian form (80 lane cycles a block at 8
       lanes), always in the Gram cycles of each frame or in idle cycles,
       for the next slot as soon as the loader has written the block. The
       slice has 4 lanes, whose frame gives 8 Gram cycles (specification,
       section "Choice of lanes").
     - Bench run workload: cycles per vector at most 28 over a window
       across a slot boundary, LANE_STALLS zero, FIFO_PEAK reported.
   * - DR-3
     - With a stop at the first point where no non-tabu move lowers the
       cost, every move is downhill and the tabu list has no effect.
     - medium
     - The best non-tabu candidate is taken even uphill, the lowest-cost
       vector visited is kept, and the search stops at the flip limit or at
       a local minimum no better than the best found.
     - Bench run search: cases search_t0 and search_t2 hold subcarriers
       where tenure 0 stops at a first local minimum and tenure 2 reports a
       lower one; model test of the same property.
   * - DR-4
     - LANES of 9 or 10 need 37 or 41 blocks against the 36 that the
       Gram and filter banks hold.
     - medium
     - LANES from 3 to 8 with an elaboration check that states the reason.
       Trial synthesis then set 4 lanes and 16 blocks.
     - Lint at LANES = 9 stops at the check; the workload at LANES = 3
       prints lanes 3 and its cycles per vector (scripts/check_lanes.sh).
   * - DR-5
     - The stream runs ahead of the core by 0 to 42 subcarriers, so a
       selection switched by the core was applied too early or too late,
       and a core reset read as a switch.
     - high
     - The stream side holds current and next selections and switches at
       the first beat of a slot. A late selection holds the stream there.
       The selection crosses as held words under a level request and
       acknowledge.
     - Bench run selection: loads sent early, late and in the last
       subcarrier; a core reset leaves the stream side's selection.
   * - DR-6
     - A reset of one side of the FIFO left the other side reading stale
       words or the sequencer at a position that no longer matched the
       stream.
     - high
     - The FIFO is one reset region. Either reset clears both pointers and
       the packer and holds both sides until both are out of reset. The
       stream side drops beats until the next slot start, and marker words
       carry the slot number.
     - Bench runs reset_core and reset_stream: reset at beat 7 of a
       subcarrier in symbol 5 at full rate with det_tready toggling, a
       transfer in the first cycle after the reset, and every later
       vector against the model.
   * - DR-7
     - Synchronous reset synchronizers let a short pulse fall between two
       edges of the 200 MHz clock, and let port handshakes complete after
       the pin fell.
     - high
     - Asynchronous-clear capture stages catch any pulse down to 0.5 ns.
       The handshake outputs are cleared one edge before the logic behind
       them (changed by R2-4 from an asynchronous clear).
     - Bench run reset_phase: each reset at 20 phases against each clock
       with valid held high, and a 0.5 ns pulse.
   * - DR-8
     - A mask with 17 ones gives 408 bits a subcarrier, and a 15-beat
       packet shifts the beat count, so the three-word framing slips for
       good.
     - medium
     - A mask without 16 ones is refused and counted. Every packet is cut
       or padded to three words and counted. Marker words let the core
       resynchronize at the next slot.
     - Bench run malformed: masks of 15 and 17 ones and packets of 15 and
       17 beats; counters rise and the following slot matches.
   * - DR-9
     - An evenly spread pin placement puts about five west or east pins in
       the top twentieth of the die, outside the strip revision's die.
     - medium
     - West and east pins stay below 0.95 of the die height less the
       corner keep-out from the first floorplan.
     - scripts/check_floorplan.py on every placed database in CI.
   * - DR-10
     - Three compare-and-select levels on 20-bit costs take 800 to 1,000
       ps at the slow corner, against about 515 ps of logic per stage.
     - high
     - Stage 3 picks each component's preferred direction from the sign of
       its residual, leaving 16 candidates, and stages 4 and 5 each hold one
       all-pairs level with one-hot select.
     - Trial synthesis and placement of the engine at SS (runs/); search
       cases with equal costs, tabu-masked best candidates and edge levels.
   * - DR-11
     - With one adder per entry a +-3 component costs two turns, so a
       vector could need 40 turns against the 28-turn budget.
     - medium
     - One carry-save stage in stage 2 adds f + 2 s1 c + s0 c, so each
       component takes one turn and a vector at most 24.
     - Workload with the flip limit at 8: cycles per vector at most 28;
       stage 2 slack in the engine's trial synthesis.
   * - R2-1
     - A core reset during a load left the loader taking a mid-load word as
       a header, and every later load displaced.
     - high
     - load_first marks the header, which carries the slot number, and the
       stream's first beat of a slot carries it too. The loader hunts for
       load_first after a reset, and the core runs a slot only when load,
       selection and stream carry the same number.
     - Bench runs load_framing and reset_core.
   * - R2-2
     - One refused mask either hung the slice (the next load waited behind
       the slot that waited for its mask) or shifted every later selection
       by a slot.
     - high
     - A refused mask is offered as an invalid selection for its own slot
       number. The stream side drops that slot, the core drops it, and the
       load is used up, so only that slot is lost.
     - Bench run malformed.
   * - R2-3
     - A stream reset cleared a selection already handed over, so the next
       slot start waited for a selection that was never sent again.
     - high
     - The loader keeps offering a selection until its slot starts in the
       core, so a stream reset only leads to a new capture. The stream
       reset also ends the running slot in the core at once, which frees
       its blocks for the next load.
     - Bench run reset_stream.
   * - R2-4
     - Handshake outputs cleared asynchronously by a reset could change
       inside a running neighbour's setup window.
     - medium
     - Each reset is captured asynchronously but asserted and released on
       the domain's own clock, and the handshakes drop one edge before the
       logic behind them.
     - Bench run reset_phase; the constraints time the handshake outputs
       as ordinary clocked ports.
   * - R2-5
     - Tracker and Gram updates had no defined point of effect, so stalls
       and clock phases changed which vectors saw an update.
     - high
     - Each update has a fixed point in stream order (specification,
       section "Order of updates"), enforced by the sequencer.
     - Bench run backpressure compares every vector with the model under
       output stalls and stream gaps; the model applies the same order.
   * - R3-1
     - After a core reset the stream side captured a selection whose slot
       had already started, then dropped the next slot as older than that
       selection, and the same capture repeated at every later slot.
     - high
     - The stream side keeps the number of the last slot it started and
       keeps only offers for a newer slot. Older offers are acknowledged
       and ignored.
     - Bench runs reset_core and selection.
   * - R3-2
     - A slot that ended early cancelled the buffer-0 Gram jobs that its
       load needed to retire, and a discarded load was never fully
       written, so the next header was never taken.
     - high
     - A load retires when discarded, or when written with its buffer-0
       jobs done. An early end cancels only buffer-1 jobs and tracker jobs
       not yet queued, so the load is written to the end and retires.
     - Bench runs reset_stream and load_framing.
   * - R3-3
     - A 0.5 ns core reset let the core leave reset before the stream side
       had cleared its write pointer, so the core read stale words.
     - high
     - A side whose domain was reset holds its half of the FIFO until it
       has seen the other side hold.
     - Bench run reset_phase; the ingest unit test with short pulses.
   * - R3-4
     - After the strip the core is about 187 um high, against stacks of
       177.6 um plus halos, about 1 um of margin.
     - medium
     - None in the RTL. The utilization figures follow the plan (58% by the
       synthesized netlist, about 65% by the final cells after the strip).
       The floorplan check holds the stack height against the strip's core.
     - Strip layout run 4: every stack fits the 191.97 um core, with
       13.41 um over columns A to C, and the floorplan check passes.
   * - R3-5
     - A core reset after the port had acknowledged a write, but before the
       core saw the request fall, performed the write again.
     - medium
     - The register side withdraws its request from the core as soon as it
       acknowledges, so an acknowledged access is never repeated.
     - Bench run registers.
   * - R3-6
     - The FIFO room test ignored the marker word, so a slot start with
       three free words overwrote an unread word; the registered ready
       cannot hold the stream at a slot's first beat.
     - medium
     - A packet starts only with four free words. The first beat of a slot
       is taken, and the stream is held after it while no selection has
       arrived.
     - Bench runs workload (FIFO full at the slot boundary) and selection.
   * - R3-7
     - The interface gave two or three edges for reset entry and release,
       against four to six edges in the synchronizer.
     - low
     - The interface gives the edge counts of the synchronizer.
     - Bench run reset_phase.
   * - R3-8
     - At 7 lanes the frame is 33 cycles, 231 lane cycles against the
       specification's 224, and below 8 lanes the lanes wait for Gram jobs.
     - low
     - The specification states that 7 lanes are not used and that the
       no-wait argument holds at 8.
     - scripts/check_lanes.sh at 3 lanes.
   * - R3-9
     - An offer acknowledged as not kept left its load pending, so the
       stream held at the next slot start waiting for a selection that
       the loader would only send after that load was discarded.
     - high
     - The acknowledge returns whether the offer was kept, and the
       sequencer discards a load whose offer was not kept.
     - Unit test tb/unit/control; bench run reset_core.
   * - R4-1
     - After a core reset the estimator re-sent the load of the slot that
       had just started; when its header came after the sequencer took the
       marker, the offer read as not kept and the slot was lost, and the
       outcome depended on clock phase.
     - high
     - An offer for the last slot started, or for next, reads as kept with
       no FIFO condition, and a load is held against the last resolved
       marker, not against the marker being waited at.
     - Unit tests tb/unit/ingest and tb/unit/control; bench run reset_core.
   * - R4-2
     - An acknowledge given before a 0.5 ns core reset was read as the
       answer to the first request after it.
     - medium
     - The stream side drops its acknowledge and ignores the request while
       the FIFO region is held, and the core side shows it low meanwhile.
     - Unit test tb/unit/ingest.
   * - R4-3
     - A header that came while the stream was held at its slot's first
       beat read as not newer than that slot, so the slot was lost.
     - medium
     - A slot starts only when its first beat is resolved, so an offer for
       a held slot is newer.
     - Unit test tb/unit/ingest; bench run selection.
   * - R4-4
     - The discard rules and the slot matching table gave different
       counters when the stream skipped a slot.
     - medium
     - One ordered decision list at a marker (specification, section
       "Slots and loads").
     - Unit test tb/unit/control.
   * - R4-5
     - The lane handshake as written allowed frames of 58 cycles, 232 lane
       cycles a vector.
     - medium
     - A frame starts in the cycle after the previous one whenever its
       subcarrier is ready, since the lanes hold one finished vector.
     - Bench run workload: 56.000 cycles a vector over the window.
   * - R4-6
     - The strip revision's fit of the 177.6 um stacks was asserted, with
       about 1 um of margin at the planned core height.
     - medium
     - The core is 210 um high at the measured cell area, so the strip's
       core of about 199.5 um leaves about 14 um over the stacks.
     - Strip layout run 4: every stack fits the 191.97 um core, with
       13.41 um over columns A to C, and the floorplan check passes.
   * - R4-7
     - The lane-count table did not follow its own formula, and G was not
       defined for 3, 5, 6 and 7 lanes.
     - low
     - The table gives every lane count with G = floor(32 / LANES) and the
       Gram deadline from the tracker job's end.
     - scripts/check_lanes.sh elaborates 3, 4 and 8 lanes.
   * - R5-1
     - The integration notes said that the strip revision keeps the
       outline, and the specification that its die is 19/20 of the base
       height.
     - low
     - Both say that the base keeps the full outline and that the strip
       revision's die is 413.64 x 196.29 um.
     - The hand-off views' check, which holds each LEF's size to its DEF's
       die (make views, both revisions).
   * - R5-2
     - "Choice of lanes" cited about 110,000 cells as what a sign-off run on
       this machine can hold, and no run showed that limit.
     - low
     - The claim is dropped. The lane count rests on the conditions table
       and on the cell count nearest the planned size, which is now about
       108,000 placed cells at 4 lanes. Each whole sign-off run records its
       time and peak memory.
     - Sign-off run 4 (time and peak memory in runs/signoff-4.rst).
   * - R5-3
     - Layout run 8 started detailed routing with 57 tracks of global-route
       overflow, and the strip revision has 5.2% fewer M6 tracks across
       columns B and C.
     - medium
     - The overflow lay on M6 at the west edge of column B, in the rows of
       TDQ's and F4's pins, where 1,035 of 2,030 crossing nets end in 40 um
       of height. Placement aims at 80% of the routing capacity, which
       took the base from 57 to 8 tracks (runs/layout-9.rst). The last 8,
       and the strip's 26, lay within the physical tracks: the router's 10%
       M6 reserve left eight of a gcell's nine tracks over the macros,
       where M6 has no pins or vias below it. The router now counts every
       M6 track and keeps 10% of M7, the top signal layer; the route stage
       routes every net again with its slack in view, tries other net
       orders where an edge is left, and stops before detailed routing if
       none clears them. Layout run 10 (without the M7 change) was taken
       back for the model check (scan_in[0] 5.17 ps), and layout run 11
       (with the south pins moved) for its clock tree's skew; layout run
       12 keeps the pins of run 9.
     - Layout run 12 and strip layout run 9: both start detailed routing
       at the first net order with no gcell edge over capacity and route
       with no violation; the clock check and the model check pass
       (runs/layout-12.rst), and both gave SIGNOFF PASS (sign-off run 5,
       strip sign-off run 3). scripts/check_flow.py fails a route log whose last
       order left an edge (tests/cases/bad_flow), and make overflow-bad
       sees the route stage stop with a 15% M6 reserve, in CI.
   * - R5-4
     - The base's worst setup path, det_tready into the output stage, had
       6.0 ps of slack, and the strip could push the output stage west.
     - medium
     - Of the 678 ps cycle the path spends 340 ps in the port budget, 30 ps
       in the input buffer, 218 ps in eight gates with short wires (no
       slew above 28 ps), 20 ps of uncertainty and 12 ps of setup, and its
       capture register is clocked 52 ps before the mean. Placement
       reports where the output stage's registers stand in both revisions.
     - Layout run 9 and strip layout run 6 (the placement report); both
       revisions' sign-off slack. In layout run 12 the output stage's 2,074
       registers stand 35.1 um from the east edge on average, and 37.1 um
       in strip layout run 9 (placement logs).
   * - R5-5
     - SLVT rose from 7.6% at placement to 20.8% after routing, so the
       routed repair did the closing.
     - low
     - Every layout stage reports its SLVT share, and the run records give
       them for both revisions against the limit of 28%.
     - runs/layout-9.rst and runs/strip-layout.rst, and for the signed-off
       layouts runs/layout-12.rst (10.0% and 11.0% after routing);
       check_vt.py in layout-checks.
   * - R6-1
     - The requirements' 58% and 65% hold on different bases: by the
       synthesized netlist the strip is 61.2%.
     - low
     - The specification states the basis (the base's routed netlist, less
       its trees and hold buffers) and the strip's floorplan stops off 65%
       by more than a point. It measured 64.80% (strip layout run 6) and
       64.60% (strip layout run 9).
     - Strip layout runs 6 and 9 (floorplan stage).
   * - R6-2
     - The plan set no outline target for the strip, whose aspect differs
       from the base's.
     - medium
     - The strip's sign-off configuration holds its die height and area as
       goals, beside the locked width.
     - The strip's sign-off goals.
   * - R6-3
     - The corner keep-out of 5 um from the strip's corner ends west and
       east pins at 191.29 um, and the plan allowed pins up to 191.48 um.
     - medium
     - The floorplan check counts the keep-out from the lower of the base's
       strip line and the die's corner. The highest west or east pin of the
       base ends at 190.584 um.
     - make layout-checks with REVISION=bsdet_strip; make pins-check.
   * - R6-4
     - The north pins' spacing (0.333 um) is no whole number of M5 tracks.
     - low
     - The pins are copied from the base's DEF and compared in database
       units, with an offset of exactly 10,530.
     - make pins-check.
   * - R6-5
     - The base channel above columns A to C is 23.94 um, not 23.0, and
       exactly centred stacks would put the macros' pins off the M4 tracks.
     - low
     - The figures are corrected. The strip keeps every bank at the base's
       place, which is on the M4 tracks, so nothing is re-centred.
     - The floorplan check's macro pins on tracks, both revisions.
   * - R6-6
     - About 1,600 nets over columns B and C fit only if about 60% of M6
       can be filled there, and the plan counted no other crossing nets.
     - high
     - Placement counts every net that crosses both columns (2,030 in the
       base, 2,008 in the strip) and aims at 80% of the capacity.
     - Layout run 12 and strip layout run 9 start detailed routing with no
       gcell edge over capacity and route with no violation (see R5-3).
   * - R6-7
     - The insertion delay was said to stay near 341 ps without the base's
       sign-off figures or level count, against 39 ps of margin.
     - medium
     - The plan gives the base's figures (341.3 ps at SS with the macros,
       294 ps mean at the registers, 9 levels), and the clock check on the
       routed strip fails above 380 ps or 60 ps of skew.
     - make clock-check with REVISION=bsdet_strip, in CI.
   * - R6-8
     - Each VSS feed of the strip carries 12.5% more current, and the plan
       gave neither the base's drop nor the block's share of the limit.
     - medium
     - The plan gives the base's drop and the 2% as the block's own share
       above its feed points. The strip's first sign-off measured 2.13% on
       VSS in the channel above columns B and C, so its M7 straps now run
       on to the die's edge, where the chip's VSS strap at 196.56 um
       overlaps the die, and the strip has 342 VSS feed points.
     - Strip sign-off runs 1 (2.13%, failed) and 2.
   * - R6-9
     - The base's hold buffers, sized for the base's trees, stayed under a
       new tree and cost setup.
     - medium
     - The strip's floorplan takes out the base's 8,659 hold buffers with
       its 810 tree buffers, and hold is repaired after the new trees.
     - The strip's sign-off slack at SS and FF.
   * - R6-10
     - The plan left out the strip's hand-off views and its SLVT share.
     - low
     - The plan lists both. The views are built by the same targets with
       REVISION=bsdet_strip, and SLVT is counted at every stage.
     - make views with REVISION=bsdet_strip; check_vt.py.
   * - R7-1
     - The strip's core skew was 58.7 ps at SS in the clock check, 1.3 ps
       under the limit, against 38.1 ps in the base. Its first branch
       point stood at (215.2, 73.4) um and a branch crossed columns B and
       C on M2 and M4, where M6 is full: the strip did not build the
       plan's trunk to the centre.
     - medium
     - flow/clock_trunk.tcl lays out the root buffer at the pin, the trunk
       to just south of TDQ and one line for each band with repeaters at
       most 70 um apart, by query, in both revisions. The trunk's nets
       keep to M5 to M7 and route first; clock gates hang on the band of
       their registers; the tree's buffers are SLVT and its skew limit
       25 ps (runs/layout-13.rst).
     - Layout run 13 and strip layout run 10, clock check: SS skew
       38.9 ps and 47.5 ps, FF 22.6 and 26.9 ps, insertion 316.7 and
       310.0 ps. The strip misses the 45 ps aim at SS by 2.5 ps, listed
       in the README.
   * - R7-2
     - VSS drop was 1.91% in the base against 1.46% on VDD, at the south
       edge of the lanes band, and the strip's VSS passed only through a
       chip strap over its die's edge (2.13% without).
     - medium
     - The lowest VSS feed row lies 21.6 um above the core's south edge,
       VDD's 10.8 um, and the band's current leaves only along the M7
       straps, which lost 8.8 mV of the 13.4 mV. M7 edge straps beside
       every strap over 23.2 um at each core edge double that path.
     - Sign-off run 6 and strip sign-off run 4: VDD 1.57% and 1.59%, VSS 1.38% and 1.30%. The strip without
       the strap over its edge: 1.59% on VDD and 1.30% on VSS (the strip's power and ir checks with the 38 feed points of that strap taken out).
   * - R7-3
     - The base carried 8,555 hold buffers (7.7% of its cells) and no
       record said where they stand or which paths they serve.
     - low
     - scripts/hold_buffers.py counts them by class of path with their
       area and leakage (make hold-report). Scan shift between
       neighbouring flops takes 55 to 63% of them, paths into macro
       inputs 18 to 22%. This measures only.
     - runs/hold-buffers-1.rst (layout run 12) and runs/layout-13.rst
       (6,411 in the base, 7,082 in the strip).
   * - R7-4
     - runs/synth-1.rst and runs/synth-3.rst still gave about 110,000
       cells as what a sign-off run can hold, the claim that R5-2
       withdrew.
     - low
     - Each record keeps its text and has a line that says the claim
       was withdrawn, with the measured time and memory of a whole run.
     - The two records.
   * - R8-1
     - A gate put into a path 30 um from its spare was said to cost 10 to
       15 ps. The kit's SS tables give 67 to 81 ps (60 to 74 with the
       SLVT spares), and an SLVT NAND2x1 beside the endpoint still 17
       ps, so neither revision's worst path (+10.2 ps in release 1.1)
       could take a spare.
     - high
     - The plan states the kit's figures: a gate goes into a path in
       metal only where it has about 80 ps of slack at SS, less with a
       spare within a few um, and the run record counts the endpoints
       below that.
     - Specification, "Spare cells"; the counts in sign-off run 6 and
       strip sign-off run 4 (2,021 and 2,369 endpoints below 80 ps).
   * - R8-2
     - The 30 um rule and the check measured only registers. A fix at a
       macro's input pin, such as TDQ's write data at the base's worst
       endpoint, was not covered, and the pins of G6 face a pin channel
       that had no islands.
     - medium
     - The check also measures every macro signal pin, and the G3 to G6
       pin channel takes islands like a band.
     - make spare-check on both revisions (every macro pin within 23 um
       of each kind in the base); its bad case fails on a macro pin.
   * - R8-3
     - A flop added to the output stage takes a flop, an inverter, an
       AO22 and another inverter from one island, so a register stage
       across the 64-bit output does not fit the spares.
     - medium
     - The plan states that an island serves a one-bit change and that a
       bus-wide register stage takes new base layers.
     - Specification, "Spare cells".
   * - R8-4
     - Every spare flop was on the core clock, so a fix in the stream or
       register domain would hang a core spare on another tree as an
       unbalanced sink.
     - medium
     - A spare flop takes the clock of most registers in its bin: 147 on
       clk_core, 12 on clk_stream and 1 on clk_reg in the base.
     - The placement log of layout run 13.
   * - R8-5
     - An island gives about two bits of compare, and the one-bin-wide
       tracker band has two or three islands in reach, so a wider
       compare does not fit.
     - low
     - The plan states the bound of about five bits.
     - Specification, "Spare cells".
   * - R9-1
     - The flow's extraction read +10.1 ps of setup in both layouts of
       release 1.2, and sign-off read +1.6 ps (base) and +3.7 ps (strip)
       on the same databases, so the flow's 10 ps aim did not reach
       sign-off.
     - high
     - The layout tool's own extraction gave 5% more capacitance, and it
       timed a gate's inputs that carry one signal as switching together.
       Routed layouts are now timed on OpenROAD's extraction of the DEF
       with the kit's via resistances, gate inputs one at a time and the
       SPEF read before the SDC. The ECO stage judges its result that way.
       The route repair stage still repairs on its own extraction, and a
       later base-layer revision takes the corrected aim.
     - Correlation run 1: the 100 worst setup and hold endpoints of every
       check agree with sign-off within 0.5 ps in both revisions of
       release 1.2; make slack-check after each sign-off of release 1.3.
   * - R9-2
     - The strip's bands' mean clock arrivals drift 15 ps apart after
       routing (skew 47.5 ps at SS against the 45 ps aim).
     - medium
     - Traced: the global-route stage's tree repair balanced the bands
       against a detoured global route of the lanes line and resized 212
       buffers of the other bands, which stayed after the route stage
       routed the line straight. A later base-layer revision balances the
       trees on extracted wires, checks the trunk nets' global routes
       against their length limits, and aims the line repeaters at band
       edges. Release 1.3 keeps the trunk's layers, so it only measures.
     - Clock drift run 1 (measurement; no fix tried).
   * - R9-3
     - The record of release run 3 named a folder of the build machine.
     - low
     - Records name folders relative to the checkout.
     - Release run 3's record.
   * - R10-1
     - The spare flops beside the register port are on clk_reg, and the
       patch picks the nearest free flop, so DROP_SEEN could land on the
       register clock and miss one-cycle drops.
     - high
     - The patch takes a flop as free only when its clock pin is on
       clk_core's tree. spare_008_flop_0 (base) and spare_010_flop_0
       (strip) are core flops.
     - Spare check of ECO run 1 (both revisions): "clk_core 146 free and
       1 used, clk_reg 1 free and 0 used".
   * - R10-2
     - One INVx2 drives the dropped event 163 um (base) and 136 um (strip)
       on M2 to M4; the plan's cost rule gives 365 to 440 ps for that
       length, and the transition could break the limit.
     - medium
     - Measured, no repeater needed: 260 ps transition at the AO22 input
       (limit 320 ps) and +307 ps (base), +306 ps (strip) of setup through
       the inverter, +233 ps and +178 ps through the AO22, at SS.
     - ECO run 1, gate tables and the transition report at SS.
   * - R10-3
     - The base's change takes both LVT NOR2 and the AO22 of islands 004
       and 008, which leaves registers and the first channel bank's pins
       near the south edge without a free spare of those kinds within
       30 um.
     - medium
     - The specification states the rule after a metal-only change: a
       register or macro pin may lose the free spare of a kind within the
       reach and must keep one within twice the reach. In the base 65
       registers and 63 (NOR2) and 88 (AO22) pins of u_chan1 are named,
       the farthest 45.5 um from a free spare; the strip has 2.
     - Spare check of ECO run 1 (both revisions pass).
   * - R10-4
     - DROP_SEEN joins a chain by two new links whose shift-mode hold at
       FF is not in the plan's tables, and the chain list is the patch's
       own.
     - medium
     - Measured in the shift mode at FF: +30.9 ps into the spare's SI and
       +29.4 ps into the next flop's SI (base), +29.4 and +32.6 ps
       (strip). The scan check traces each chain from the netlist and
       fails where it differs from the list. The integration notes give
       the longer chain and its extra inversion.
     - ECO run 1; scan check of both revisions.
   * - R10-5
     - The random check of the patch can miss a wrong pin pairing, a
       reset polarity or a perform that differs from the read register's
       enable.
     - medium
     - Sign-off's equiv (against the resynthesized netlist) and rtl
       (against the RTL) prove each revision's routed netlist register by
       register.
     - Sign-off run 7 and strip sign-off run 5.
   * - R10-6
     - A timing exception or crossing entry written by hierarchy could
       miss the spare flop that becomes DROP_SEEN.
     - medium
     - The crossing bound of the held access words now takes the spare
       flops with the core's registers; the sign-off's crossing entry of
       those words names their sources only.
     - Sign-off runs 7 and strip 5 (constrained, exceptions, crossings).
   * - R10-7
     - The router may move nets beside the long route onto the held
       layers.
     - medium
     - The stage fixes every net with wire from V4 up for the route and
       keeps the nets within 10 um of the touched pins on M2 to M4; the
       frozen check compares V4 to M9 with the archive.
     - Frozen check of ECO run 1, both revisions: 0 changes.
   * - R10-8
     - The gate table leaves out existing paths on nets that only gain a
       load, such as the dropped event's register.
     - low
     - The stage also lists the 100 worst endpoints of each mode and
       corner after the change, and fails on negative slack.
     - ECO run 1.
   * - R10-9
     - A drop and a STATUS clear in one core cycle can't be aimed from
       the ports, so the chip bench leaves the set-over-clear priority to
       the register unit's bench, which the mutant check does not run. A
       stream reset with DROP_SEEN set is untested.
     - medium
     - The register unit's bench sweeps the drop cycle by cycle around
       the clear; the four-state reset run of the routed netlists reads no
       X. Run status now resets the stream side with DROP_SEEN set and
       sweeps drops against STATUS clears at the ports, which shows that
       no drop near a clear is lost and that the outcome turns once, but
       not which event wins within one cycle. That stays listed in the
       README.
     - Register unit bench; bench run status (doc/verification.rst,
       "Drops against STATUS clears"); make reset-x and layout-checks on
       the ECO netlists.
   * - R10-10
     - The revisions now differ in their spares, the clear term's pin and
       the chain that DROP_SEEN joins.
     - low
     - Each revision is proven against the RTL and the resynthesized
       netlist, the pin comparison holds their pins, and the integration
       notes give each revision's chain.
     - Sign-off runs 7 and strip 5; make pins-check.

   * - R11-1
     - An early end freed the slot's blocks while its last vector was
       between the lanes and the engine, so the next load's buffer-0 Gram
       job rewrote the Gram matrix that the vector then used.
     - high
     - The drain also waits for lanes_empty (no record open in the lanes
       or waiting for the engine).
     - Bench runs selection and reset_stream (verification, "Reset and
       early-end cases").
   * - R11-2
     - A core reset cleared the selection words at the edge that dropped
       the offer, while the stream side could still act on the request
       for two of its edges, so it kept a selection never offered.
     - high
     - The selection words have no reset; they change only at a header.
       The crossing waiver and hold cut give that reason.
     - Bench run reset_core; crossing checks of ``make sim``.
   * - R11-3
     - A core reset lowered the register done level for about three core
       cycles, which the register side could miss, and the core rewrote
       the read word under the done level the register side still saw.
     - high
     - Done stays high through a core reset while the request stands, and
       the core performs nothing in reset.
     - Bench run reset_phase; crossing checks of ``make sim``.
   * - R11-4
     - After a core reset in a started slot, the resent load of that slot
       read as kept and waited for a marker that the reset had lost, and
       the block hung.
     - high
     - A region hold marks the last slot started as lost, and an offer
       for it reads as not kept, so the core discards the load.
     - Bench run reset_core.
   * - R11-5
     - A core reset that dropped a first beat held for its selection lost
       the next slot as well.
     - high
     - The dropped beat counts as its slot's start, so its resent load is
       discarded and the next slot runs.
     - Bench run load_framing.
   * - R11-6
     - After a stream reset in mid-packet, the packet's remaining beats
       were read as a new packet and could start a slot.
     - medium
     - The framing is kept across a stream reset and the rest of a cut
       packet is dropped up to its beam_tlast. It starts afresh when the
       core is held in reset too, as at power-up.
     - Bench run reset_stream.

The same review left outcomes open that the interface now states: the
``BLOCKS_IN_USE`` value taken with a load's header, register writes during
traffic, events that meet in one core cycle, how ``BAD_LOADS`` and
``BAD_PACKETS`` count, a vector cut by a core reset, a register reset
during an access, and a stream reset with a slot's tail still in the FIFO.
It also pointed out that the stop rule keeps searching at a local minimum
that improves on the best vector found, where the requirements say the
search stops at a local minimum. That is the fix of DR-3, without which
the tabu list has no effect, and it is kept.

The review of the 4-lane specification also noted that a slice of 16
blocks means 17 slices for the 264 blocks of the carrier, where the
requirements speak of eight, and that the strip's utilization follows the
plan's reading (58% by the synthesized netlist, about 65% by the final
cells and macros over the reduced core, which the placed 62% gives). Both
are stated in the README as consequences of the lane count.
