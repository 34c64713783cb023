Verification
============

The testbench ``bsdet_tb`` (tb/bsdet_tb.sv) drives ``bsdet`` at its ports
only, as the front end, the channel estimator, the decoder and the register
master would. It is written from the specification and the interface
document. Every vector word that leaves the block is compared with the
reference model's word for its header, and the run fails on the first
vector that is out of order, missing, repeated or different.

The bench reads its cases from tests/cases/NAME/, which
model/gen_cases.py writes. Each case gives the slots' loads, the selected
beams of every subcarrier and the expected vector words. The bench plays
the loads on the load port and the beams on the stream, fills the
unselected beams with pseudo-random values, and sets the flip limit,
tenure, step shift, tracking enable and ``BLOCKS_IN_USE`` of the case
through the register port before the first header.

How the bench drives the block
------------------------------

The core clock runs at the period given by ``+period_ns`` (0.6779 ns from
the sign-off), the stream clock at 1.0172 ns and the register clock at
5.0 ns, started at unrelated phases. All three reset pins are low at the
start and are released at different times. Every input changes a fixed
time after the edge that launches it (0.2 ns on the stream, 0.15 ns on the
load and output ports, 1.0 ns on the register port), inside the input
delays of the interface, so that no input moves on a clock edge.

=============  ===============================================================
interface      behaviour of the bench
=============  ===============================================================
beam stream    16 beats a subcarrier with beam_tvalid held high (the full
               stream rate). beam_tuser carries the slot and symbol marks and
               the slot number on the first beat and zeros on the others,
               except in run malformed, where the others are random. A run
               can leave a slot out or cut one short.
load port      Each slot's header and block words with load_valid held high,
               so that the next load goes as early as load_ready allows.
               A header waits until the register settings are written.
output stream  det_tready high, toggling at random, or held low for 3,000
               core cycles in every 7,000, depending on the run, and held
               low ahead of the core reset in run reset_core.
register port  Four-phase accesses, with the address and data set one cycle
               before reg_req rises.
=============  ===============================================================

What every run checks
---------------------

Vectors must leave in stream order with no gaps. A slot that runs must
give all its 14 x 12 N vectors, a dropped slot none, a slot cut short on
the stream exactly the vectors sent, and a slot cut by a reset the first
vectors of its stream order and no later one. The bench
checks det_tlast on the fourth beat only, det_tuser on the four beats of
subcarrier 0 of symbol 0, and that the beat and its data hold while
det_tready is low.

The header of a load must not be taken before the slot of the previous
load has begun on the stream, because the loader takes a header only once
the previous load has been used by its slot. A core reset clears this
condition, since the loader forgets its load, and so does the load of a
slot left out of the stream, which is discarded.

After a slot ends early, the next load must not have its first block word
taken before every vector of that slot can have left the search engine,
because the sequencer frees the slot's blocks only once the engine has
drained. The bench bounds that time from the output alone. A vector
reserves a reorder entry only once the vector eight ahead of it in stream
order has begun to leave the block, and it then spends 16 + F turns of 7
cycles in the engine, F being the flips in its word. A vector whose eighth
predecessor sent its first beat at time T therefore leaves no earlier than
T + (7 (16 + F) - 1) core cycles, and the latest such bound over the
slot's vectors is the earliest end of the drain.

For each reset pin, load_ready, det_tvalid, beam_tready and reg_ack of its
domain must be low from the fourth rising edge of the domain's clock after
the pin falls through the fifth edge after it rises. The bench never
changes a pin close to an edge, so these counts are exact. After reset, an
unknown value on a handshake output or on the data of a transfer fails the
run.

At the end of a run, once every expected vector has arrived and the output
has been quiet for 5,000 core cycles, the bench reads the counters. VECTORS
must equal the vectors received since the last core reset and FLIPS the sum
of their flip counts. SLOTS, DROPPED, ABORTED, BAD_PACKETS, BAD_MASKS,
BAD_LOADS and FRAMING must equal the values that the interface document
gives for the run's traffic.

A run fails when no load word, beat or vector moves for 60,000 core cycles
while vectors are still expected, and at its watchdog (100 to 400 us of
simulated time). Its last line is ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 58 14

   * - run
     - case
     - drives and checks
     - findings
   * - workload
     - workload
     - Every block of the slice (16 at 4 lanes), stream at full rate,
       det_tready high, slot 3 whole and slot 4 to the end of symbol 2.
       Cycles per vector at most the frame of the package (56 at 4 lanes,
       28 at 8) over the window, and LANE_STALLS unchanged over it.
       FIFO_PEAK and the lanes from ID are printed.
     - DR-2, DR-11
   * - reset_core
     - small, one_block
     - rst_core_n low for 40 ns at beat 7 of subcarrier 13 of symbol 5
       of slot 15, det_tready toggling, and held low from that point
       until a beat waits on the output, so that the reset finds it. Register accesses issued during
       the reset finish only after it. The first reads FIFO_PEAK, which
       must be 0 because the stream side drops beats until the next slot
       start, and the next two read SEARCH at its reset value (0x38) and
       STATUS with DROP_SEEN clear. Slot 0, whose load was lost in
       the reset, is dropped, and slots 1 and 2 run whole. Then a core
       reset after a load header and one in a started slot (below).
     - DR-6, R2-1
   * - reset_stream
     - small, one_block
     - rst_stream_n low for 100 ns at the same point. STATUS shows the
       stream side in reset, slot 15 ends early, its pending selection
       is captured again and slot 0 runs whole. The first access after
       the reset reads SEARCH as written (0x28, not the reset value), and
       the next two read FIFO_PEAK, which must keep the peak of slot 15,
       and STATUS with DROP_SEEN clear. In slot 1, det_tready is
       held low from the same point for 1,500 core cycles, until the
       lanes hold their last vectors and the stream is held, and a 0.5
       ns pulse then ends slot 1 too (ABORTED 2). det_tready rises 200
       cycles later, so the last vectors of slot 1 take their reorder
       entries just as the output moves, and the first block word of
       the load of slot 2 must wait for their turns in the engine. Slot 2
       runs whole. Then stream resets inside and between packets, two
       early ends by a stream reset and a power-on reset (below).
     - DR-6, DR-7, R2-3
   * - reset_reg
     - small
     - rst_reg_n under a register read in progress at the same point,
       and a new access in the first cycle after the pin rises. That
       access must take at least 4 cycles longer than the quickest access
       before the reset, because the register side takes it at the sixth
       edge. It reads SEARCH as written (0x28), and FIFO_PEAK and STATUS
       follow. Settings and counters are kept. Registers are read
       throughout the run, and FIFO_PEAK, which the reads write with bit
       0 at 0, must never fall.
     - DR-6
   * - reset_phase
     - one_block
     - Register reads across 0.5 ns core resets (below), then each pin
       at 20 phases against its own clock with load_valid, beam_tvalid
       and reg_req held, each port taking transfers again afterwards.
       Then 0.5 ns pulses: a core pulse resets SEARCH to 0x38 and holds
       the stream, a stream pulse drops beam_tready and keeps SEARCH,
       and a register pulse drops reg_ack and keeps SEARCH. The first
       access after each pulse reads SEARCH, FIFO_PEAK and STATUS in
       turn, so that each is read first after each pin.
     - DR-7, R2-4
   * - backpressure
     - small
     - Output stalls of 3,000 core cycles that fill the FIFO. Every vector
       of three slots, FIFO_PEAK from 125 to 128 and LANE_STALLS above 0.
       In three stalls, LANE_STALLS is read at cycles 1,500 and 2,700 of
       the stall with beam_tready low, and must rise by at least half
       the cycles between the reads. In the first, FIFO_PEAK is then
       cleared and must read 125 to 128 again, because the level is
       taken in the cycle after the clear. At the end, a write with bit
       0 at 0 keeps FIFO_PEAK and one with bit 0 at 1 clears it.
     - R2-5, open failure
   * - selection
     - small, one_block
     - Slot 14 cut after subcarrier 20 of symbol 6, while the Gram
       jobs for symbol 7 run, so that slot 15 starts early: slot 14
       gives exactly the 165 vectors sent and ABORTED reads 1. The load of slot 15 early in slot 14, the load
       of slot 0 after slot 0 began (the stream must hold after its
       first beat), and the load of slot 1 in the last subcarrier of
       slot 0. A core reset in symbol 12 of slot 1 with the selection of
       slot 2 on the stream side: slot 2 enters with no new load, runs
       whole once its load is sent again, and slot 3 follows. Then five
       early ends with the last vector ahead of the engine (below).
     - DR-5
   * - malformed
     - malformed
     - Masks of 15 and 17 ones (slots 10 and 11), a one-beat packet
       right behind a whole one, a 15-beat and a 17-beat packet in
       slot 9, and 3 surplus subcarriers after slot 9.
       In slot 12 a symbol mark on subcarrier 5 of symbol 3 and none on
       subcarrier 0 of symbol 6. FRAMING reads 3 once slot 12 begins to
       leave and 5 at the end, the other counters rise by exactly their
       faults, and slot 12 runs whole.
     - DR-8, R2-2
   * - registers
     - small_notrack
     - Reset value of every register (SEARCH 0x38), writes to read-only
       and unlisted indices, STATUS written with all ones and no drop,
       clamping of the flip limit and BLOCKS_IN_USE, STATUS before and
       during traffic, then three slots with the register port busy
       throughout. After them, FIFO_PEAK must keep its peak through
       writes of 0 and 0xFFFFFFFE and read 0 after a write of 1.
     - review note on clamped writes
   * - load_framing
     - small, one_block
     - A core reset between words 39 and 40 of the first load, a stray
       word where a header is due, and load_first on a data word. Words
       dropped in the hunt are not counted. Slot 2 is left out of the
       stream, so its load is older than slot 3 and is discarded, and
       slot 3, whose first beat found the selection of slot 2, is
       dropped with its load used up. BAD_LOADS ends at 3 and DROPPED
       at 1. Then two core resets with a first beat held (below).
     - R2-1
   * - search
     - search_t0, search_t2, search_l1, search_l2, search_edges
     - The five cases one after another, each with its flip limit and
       tenure written while the block is idle. Every hard bit and
       reliability against the model. In symbol 7 of the first, SEARCH
       is written with the setting of search_l1, and the slot must
       switch once from the words of search_t0 to those of search_l1
       within the write's window. search_edges puts the cost differences
       at the edges of the reliability scale on every bit.
     - DR-1, DR-3, DR-10
   * - status
     - malformed
     - DROP_SEEN through the refused masks of slots 10 and 11. It must
       be clear while slot 9 runs, set once DROPPED reads 1, kept by a
       STATUS write with bit 3 at 0 and cleared by one with bit 3 at 1,
       all before slot 11 begins. After the drop of slot 11 it must be
       kept through a register reset and then through a 100 ns stream
       reset while the rest of slot 11 streams, each read in the first
       access after the pin rises, and a core reset in symbol 5 of slot
       12 must clear it in the first access after. FIFO_PEAK is kept by
       a write with bit 0 at 0 during slot 9. Then 47 drops of slot 15
       against STATUS clears (below).
     - none

The small cases hold slots 14, 15, 0, 1, 2 and 3 of 2 blocks, and
one_block holds slots 0 to 7 of one block. Slot numbers in the table are
those that the stream and the loads carry. The search cases all carry slot
0, and the stream side takes a selection only for a slot newer than the
last, so the bench plays them as slots 0 to 4: it rewrites the slot number
in the header word, in the stream's marks and in the expected words.

**Workload window.** The window starts at the first vector of symbol 4 of
slot 3 that took the full flip limit and ends at the last such vector of
symbol 2 of slot 4. Such vectors have the longest path through the engine,
so both ends see the same latency. The figure is the core cycles between
the two ends divided by the vectors after the first. The check allows the
ends 7 cycles, because a vector can wait up to one turn of the seven-stage
loop for its place in the engine.

**SEARCH write during traffic.** The search cases carry the same loads
and beams, and tracking is off, so each vector of the first slot must
equal either its search_t0 word or its search_l1 word. Words that are
equal in both cases tell nothing. The bench fails a vector that matches
neither, a vector with the old word after one with the new, a vector that
left the block before reg_req rose with the new word, and a vector whose
subcarrier's first beat was taken after reg_ack rose with the old word.
Between these bounds the switch point is free, as the interface allows.
The run prints where it fell (vector 122 old, vector 124 new).

**Reliability edges.** search_edges is one slot of one block at a flip
limit of 0, so the output is the start point and its own cost
differences. Layer m has a channel entry of 16384 on beam m and 1024 on
beam m + 8, which makes the Gram matrix diagonal (1028) and each part of
y_mf equal to 16 y[m] + y[m + 8], settable to one unit. The filter is
4096 j on its diagonal, so the start level of each axis follows the other
axis of y_mf, and any level can meet any residual. Each of the 32 bits
takes, at each of the four levels, the cost differences -16385, -16384,
-16383, -16129, -16128, -16127, -257, -256, -255, -1, 16383 and 16384
(the sign bit at +-3, whose difference is a two-step cost, takes -16386,
-16384, -16128, -256, -2 and 16384). At -16384 the reliability is 63 only
through the clip, since abs(Δ) >>> 8 is 64 there. The generator checks
every value in the model, and so does a model test.

**Malformed packets.** A 17-beat packet is cut at beat 16, so its vector
still equals the model's. A 15-beat packet is padded with zeros in beams
60 to 63. Its vector is checked against the model when none of these
beams is selected and is otherwise checked for its place in the order
only. The one-beat packet keeps beams 0 to 3 alone, and its vector is
checked for its place only.

**Stream reset with DROP_SEEN set.** Slot 11 is dropped at its first
beat, so the stream reset in run status finds no slot running in the
core. It ends no slot early, and slot 12 starts on the offer of its load,
which is captured again after the reset. The register port is held idle
through the pulse, as for the register reset before it, so the STATUS
read is the first access after the pin rises.

**Drops against STATUS clears.** After the core reset, run status sends
the load of slot 12 renumbered as slot 0 and leaves it pending. Every
subcarrier that starts slot 15 on the stream is then dropped, because the
pending load is newer, and the load waits on. Each point of the sweep
writes STATUS with bit 3 at 1, starts slot 15 at a chosen time, and reads
STATUS and DROPPED once both are done. DROP_SEEN is set by an earlier drop
ahead of each write. The offset of a point is the last core edge at or
before the transfer of the slot's first beat, less the clk_reg edge that
first samples reg_req high for the write.

Every first beat is placed 20 to 290 ps after a core edge. In that window
neither the beat nor any of the next 30 stream edges meets a core edge at
the periods of design.json (678 and 1018 ps in the simulator), so the drop
always comes the same number of core cycles after that core edge.
Counted from the same edge, the core cycle of the clear depends on the
offset alone and can only fall as the offset rises. The interface
document then allows only clear outcomes below one offset and set
outcomes from it on. The bench derives the window from the two periods,
and the run fails if they leave less than 100 ps of it.

The sweep first takes 11 points from -20 to +20 ns, halves the interval
in which the outcome turns until it is shorter than a core period, and
then takes 33 points at quarter core periods over four core periods on
each side of the turn. Each point of the first two steps lands within
half a core period of its target, and each point of the fine pass within
a tenth of a core period. The run fails when:

- the outcomes, in order of offset, are not a run of clear followed by a
  run of set, or equal offsets give both outcomes;
- the sweep does not see both outcomes;
- DROPPED does not count every drop, after each point and at the end;
- the fine points leave a step of a core period or more;
- a point does not land on the planned edges.

On the RTL of 0206101, built with Verilator, DROP_SEEN read clear after
drops up to an offset of -3.921 ns and set from -3.723 ns (-5.49 core
periods), with steps of at most 0.272 ns. In the four-state simulator
(``make sim``) the turn fell between -3.941 and -3.751 ns, the same turn
sampled at other points.

Because the steps are shorter than a core period, the first set point of
the fine pass has its drop in the clear's cycle or in the one after. The
sweep cannot tell which. A clear that won over a same-cycle drop would
only move the turn by one core cycle, and the ports give no reference for
where the turn must lie. That case is checked in the register unit
testbench (below). What the sweep does show is that no drop near a clear
is lost or counted twice, and that the outcome never returns to clear
once a drop has come late enough to survive a clear.

The faults below were each made in a copy of the RTL, outside the tree,
and run against the bench in run status, in Verilator and in the
four-state simulator. Each failed with the line shown (Verilator's
offsets), and passed with the bench before these checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault in the register unit
     - first failure
   * - a stream reset (STATUS bit 2) clears DROP_SEEN
     - ``STATUS in the first access after a stream reset: register 04
       reads 00000000, expected 00000008``
   * - a drop in the cycle of any register write is lost, for DROP_SEEN
       and DROPPED
     - ``DROPPED reads 18 after the drop at offset -3.307 ns, 19 slots
       were dropped``
   * - a STATUS clear has no effect when a drop came two cycles earlier
     - ``DROP_SEEN set after a drop at offset -4.553 ns and clear after
       one at -4.369 ns``

A fault that keeps drops from setting DROP_SEEN failed the earlier checks
of run status, then ``STATUS after a drop with no write near it`` and
``the sweep does not see DROP_SEEN both clear and set``. Copies of the
bench itself were also seen to fail: one that starts the write a clk_reg
cycle early (``sweep point off its plan``), one with fine steps of 1.25
core periods (``the fine pass leaves a step of 0.870 ns``) and one that
asks for exact phases (``no clk_reg and stream edges found``). A core
period of 0.7 ns leaves a window of 24 to 44 ps and fails before the
sweep.

Reset and early-end cases
-------------------------

Five runs end with slots of the case one_block, played after the run's
own traffic with ``BLOCKS_IN_USE`` at 1. The bench gives them slot numbers
newer than the last slot on the stream and rewrites the header and the
expected words, as for the search cases. Every vector that leaves is
compared with the model's word, a run that stops moving fails after
60,000 core cycles, and the counters are compared with their values at
the run's previous check, or with zero after a core reset. The expected
outcomes are those of "Beamspace detector slice: interface", sections
"Slot matching" and "Resets".

**Core reset after a load header** (run reset_core). The block is idle,
and the header of load X is taken at a core edge. rst_core_n falls 0 to 5
core cycles later at a fraction of a cycle from 0.08 to 0.92, and stays
low for 5 core cycles. The estimator then sends load X again from its
header, and the stream sends 4 subcarriers of slot X with their marks.
The four vectors must be exact, with SLOTS 1 and DROPPED 0. Twelve points
cover every offset twice at other phases, with slot numbers 3 to 14, and
a core reset returns the block to idle between them.

**Core reset in a started slot** (run reset_core). Slots S to S + 3, the
loads of S and S + 1 sent ahead. rst_core_n is low for 20 ns once the
stream has delivered 10 subcarriers of S + 1. The estimator sends the
load of S + 1 again, then those of S + 2 and S + 3, and the stream goes on
with the rest of S + 1, all of S + 2 and 24 subcarriers of S + 3. The load
of S + 1 must be discarded (``BAD_LOADS`` 1), S + 1 gives no vector after
the reset, and S + 2 and S + 3 run exactly (SLOTS 2, DROPPED 0).

**Core reset with a first beat held** (run load_framing). The stream sends
the first beat of slot X with no load sent, and the block holds the
stream after it. After 2,000 to 3,000 core cycles rst_core_n is low for 1
to 5 core cycles, and in a second point after 6,000 to 7,000 cycles for 6
to 10. Only then are the loads of X, X + 1 and X + 2 sent, and the stream
goes on with 29 more subcarriers of X, 30 of X + 1 and all of X + 2. X
must give no vector and its load must be discarded, X + 1 ends early with
its 30 vectors, and X + 2 runs whole: SLOTS 2, DROPPED 0, ABORTED 1 and
``BAD_LOADS`` 1.

**Early end with the last vector ahead of the engine** (runs selection and
reset_stream). Slot A is cut after 12 s + 1 subcarriers, so that its last
subcarrier is subcarrier 0 of symbol s, which waits for the tracker job of
symbol s - 1. The load of A + 1 is sent during A, and the first beat of
A + 1 follows the last packet of A at once. That packet waits until eight
vectors of A are still in the block, as many as the output stage holds,
and det_tready is then low for 1,500 to 4,500 core cycles. The last vector
of A then finds no free entry and waits ahead of the engine while A + 1
starts, its blocks are freed and its load is written. Run selection plays
s = 2 to 6, A + 1 cut after 24 subcarriers and whole in the last pair.
Run reset_stream plays s = 4 and 6 with the stream held ahead of A + 1,
and a stream reset 1,000 or 2,000 cycles into the stall ends A instead.
The vectors of A that leave must be exact, A counts in ``ABORTED``, A + 1
runs exactly, and the load of A + 1 must take its first block word only
after the vectors of A can have left the engine.

**Stream reset inside a packet** (run reset_stream). Slots S to S + 2,
with every beat after a packet's first marked as the first subcarrier of
a slot and a symbol, for slot S + 1. rst_stream_n is low for 6 stream
cycles between beats 7 and 8 of subcarrier 30 of S, and the front end goes
on with that packet once beam_tready returns. The rest of the packet must
be dropped, S ends early (ABORTED 1) and S + 1 starts at its own first
beat. Once the vectors of S + 1 have left, a second reset falls between
its last packet and the first of S + 2, which is offered when the pin
rises and must be taken whole. S + 1 and S + 2 run exactly, with DROPPED
0. Then all three pins are low together for 61 ns, as at power-on, and
the first beat after them must start the next slot, whose first 24
vectors must be exact.

**Register read across a core reset** (run reset_phase). 255 subcarriers
of one_block leave VECTORS at 255, which is read across a 0.5 ns core
reset pulse. A sweep then reads SEARCH, written 0x47 before each point, so
that all seven bits differ from the reset value 0x38, across a 0.5 ns
pulse that falls 5 to 23 ns after the clk_reg edge that first samples
reg_req high. The 621 points, 29 ps apart, cover the core's read and the
16 ns after it. A fall within 10 ps of a core edge moves 20 ps later,
because the edge counts of the reset checks hold only away from an edge.
Every read must return the value from before the reset or the one after
it, and the crossing checks (below) judge the read word.

The bench was written against release 1.3 and each case was seen to fail
there, in Verilator and in the four-state simulator, at 4 and at 8 lanes:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - case
     - first failures on release 1.3
   * - core reset after a load header
     - The points of slots 10 to 14, at every lane count:
       ``slot 10 gave 0 of its 4 vectors in 20 us``, ``SLOTS reads 0,
       expected 1``, ``DROPPED reads 1, expected 0``
   * - core reset in a started slot
     - A hang at the first beat of S + 2: ``no vector for 60000 core
       cycles; slot 1 symbol 0 subcarrier 0 next``, ``SLOTS reads 0,
       expected 2``, ``BAD_LOADS reads 0, expected 1``
   * - core reset with a first beat held
     - X + 1 lost as well: ``vectors missing ahead of slot 6 symbol 0
       subcarrier 0``, ``SLOTS reads 1, expected 2``, ``DROPPED reads 1,
       expected 0``, ``ABORTED reads 0, expected 1``
   * - early end with the last vector ahead of the engine
     - The last vector of A computed with the Gram matrix of A + 1, for
       s = 4, 5 and 6 at 4 lanes and s = 6 at 8 lanes: ``vector slot 8
       symbol 4 subcarrier 0 differs from the model``, ``load of slot 9
       took its first block word at 85840.1 ns, while vectors of slot 8,
       which ended early, could be in the engine until 87488.3 ns``. The
       two early ends by a stream reset passed.
   * - stream reset inside a packet
     - A later beat of the cut packet started S + 1: ``header of slot 5
       taken before slot 4, whose load is pending, began``, ``vector
       slot 4 symbol 0 subcarrier 0 differs from the model``
   * - register read across a core reset
     - Every read returned a whole value, but the read word was taken
       0.18 to 0.68 ns after the core rewrote it, 22 to 25 times a run:
       ``crossing: u_regs.u_core.access_rdata taken 0.425 ns after it
       changed, less than a core period (0.6779 ns)``

On the RTL of release 1.3 the check of the selection words also failed in
run reset_core, at a core reset just after a header (``crossing:
u_loader.select_mask/slot/valid taken 0.240 ns after it changed``).

With the mended RTL of commit a8c15c6, merged at 0ab58d7, every case
passes:

=====================================  ===========================  ===========================
check                                  4 lanes                      8 lanes
=====================================  ===========================  ===========================
twelve runs, Verilator, with the       pass                         pass
crossing checks bound
twelve runs, four-state simulator      pass (``make sim``)          pass (by hand)
sign-off bench check                   pass, 44 s of CPU time       not run (the sign-off
                                                                    builds 4 lanes)
=====================================  ===========================  ===========================

In every early end the cut slot gave all its vectors, the last one
exact, and in the register sweep all 621 reads returned 0x47, the value
read before the reset, with no crossing check failing. In run selection
the last packet found eight vectors ahead of it only for s = 4 to 6 at 4
lanes and s = 6 at 8 lanes. For the shorter slots fewer were left when
the last packet came (six or seven), so those pairs hold the last vector
ahead of the engine only at the lane counts and lengths named.

Crossing checks
---------------

Three words cross between clocks as held values, taken by the receiving
side once a synchronized request or done level shows them. A monitor on
each records when the word last changed and fails when the receiving
side takes it less than one core period later (``+period_ns``, the bound
that the constraints give every crossing):

=========================================  ============================================
word                                       taken at
=========================================  ============================================
``u_regs.u_core.access_rdata``             the clk_reg edge that loads reg_rdata
``u_regs.u_port.access_addr``, ``_write``  the core edge that performs the access
and ``_wdata``
``u_loader.select_mask``, ``_slot`` and    the stream edge that takes them into the
``_valid``                                 stream side's next selection
=========================================  ============================================

The monitors reach inside the design, which the sign-off does not allow
in the bench that it also runs on netlists. They stand in
tb/crossing_check.sv, which binds them to the RTL modules and which only
``make sim`` compiles, with ``+crossings=3``. A run given that plusarg
fails when a monitor is missing, and every run prints how often each word
was taken. In the sign-off's build the runs say that no crossing check is
bound, and the register sweep then checks the read values alone. To run
the monitors in Verilator by hand, add tb/crossing_check.sv after the
bench in the file list below.

The read word and the selection words failed on release 1.3 as above. The
access words were seen to fail on a copy of the RTL in which the core
takes the register side's request without its two-flop synchronizer: run
registers failed at its first accesses with ``crossing:
u_regs.u_port.access_addr/write/wdata taken 0.647 ns after it changed``.

Running the bench
-----------------

The sign-off builds the bench with Verilator and runs every entry of
``plusargs`` in design.json, adding ``+period_ns``:

.. code-block:: sh

   signoff run signoff/bsdet.toml --only design,bench

To run one case by hand, write the file list from design.json with the
SRAM and clock gate models of sim/, build it, and pass the run's name:

.. code-block:: sh

   python3 -c 'import glob, json; d = json.load(open("design.json")); print("\n".join(
     [f for p in d["files"] for f in sorted(glob.glob(p))] + sorted(glob.glob("sim/*.v"))
     + d["bench"]["files"]))' > build/bench/bench.f
   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module bsdet_tb \
     -f build/bench/bench.f -Mdir build/bench/obj -j 4 -o bsdet_tb
   build/bench/obj/bsdet_tb +test=reset_core +period_ns=0.6779

For the slice at 8 lanes, add ``+define+BSDET_LANES=8`` to the Verilator
command (or the simulator's). The cases need no change, because a case
names its own blocks in use.

The twelve runs take 21 to 40 s of CPU time together, depending on the
load of the machine, and the sign-off notes when they pass 40 s. The run
status, added with the register map of release 1.3, simulated 31 us in
about 1.2 s of CPU time before its sweep (below), and the bench check
(``--only lock,design,bench``) on the RTL of aa866cf took 21.1 s for all
twelve.
The bench also runs in the team's four-state simulator, whose command is in
tools/ (``make sim``, about 35 s of wall time on 4 threads for the
eleven runs at commit 6382c82).

The case search_edges and the stall before the 0.5 ns pulse of
reset_stream (commits 3e11874 and 6382c82) added 8 us of simulated time
to the 640 us of the eleven runs at 504d486, 7 us in search and 1 us in
reset_stream. Over three rounds of the runs of both commits, interleaved
on a shared machine, the mean CPU time went from 33.5 s to 33.7 s, which
is within the spread between rounds (28 to 38 s).

The stream reset and the sweep of run status added 18 us of simulated
time to that run, which now ends at 49 us. Over three rounds of the
twelve Verilator runs on the RTL of 0206101, with the bench before and
after the change run side by side on two cores of a shared machine:

==============  ======================  ======================
bench           run status              twelve runs
==============  ======================  ======================
before          1.06 to 1.13 s          23.8 to 25.5 s
after           1.75 to 2.04 s          25.7 to 27.3 s
==============  ======================  ======================

``make sim`` ran the twelve runs in 25 s of wall time on 2 threads.

The reset and early-end cases added 268 us of simulated time to the 697
us of the twelve runs at 76a4ed2. The sign-off's bench check on the
merged RTL took 43.6 s of CPU time for the twelve, against 31.6 s at
76a4ed2, on a machine that another sign-off loaded at the time, so the
unchanged runs also took up to half as long again. The check passes and
notes that the runs took over 40 s, which slows its gate-level and
mutant checks. ``make sim`` ran them in 39 s of wall time on 4 threads.

=============  ==================  =================  ===================
run            simulated (us)      simulated (us)     CPU time (s),
               at 76a4ed2          with the cases     sign-off
=============  ==================  =================  ===================
reset_core     56                  101                5.2
reset_stream   58                  114                4.2
reset_phase    5                   93                 5.0
selection      74                  114                4.6
load_framing   49                  88                 3.3
=============  ==================  =================  ===================

Figures
-------

The workload prints these lines, which the sign-off reads:

==============================  =============================================
line                            meaning
==============================  =============================================
``FIGURE lanes``                lanes, from the ID register
``FIGURE cycles_per_vector``    core cycles per vector over the window
``FIGURE window_start_ns``      simulated time of the window's first vector,
                                for the power window
``FIGURE window_end_ns``        simulated time of its last vector
``FIGURE fifo_peak``            FIFO_PEAK at the end of the run
``FIGURE lane_stalls``          LANE_STALLS over the window
==============================  =============================================

Open failures
-------------

None. Run backpressure failed from 12d70d5 to 55310dd: in each of its
three stalls LANE_STALLS rose by 0 over 1,200 core cycles in which
det_tready was low and the FIFO full, because the sequencer counted a
cycle only while ``lanes_ready`` was high. Since 55310dd the sequencer
also counts every cycle past a frame's length without a start while a
subcarrier waits, and the run reads 1,202 over the 1,200 cycles. The
workload's window at full rate stays at 0, as the specification expects.

Mutants
-------

You run the mutant check from a clean export of the commit, because it
reads every source in the tree:

.. code-block:: sh

   signoff run signoff/bsdet.toml --only lock,design,bench,mutants

Up to fab4e6d the check stopped before it drew a mutant. It simulates the
RTL as Yosys writes it, and Yosys wrote the search engine's diagonal
capture (a part-select of ``stage2.diagonal`` at 16 times the layer) as a
select at a negative offset, which Verilator reads at offset 0. The
diagonal of every layer but 0 was then lost, and every run with traffic
failed with no mutant on. Commit 60f08c2 writes that capture as a loop
over the eight layers, each with a constant part-select, which means the
same. The first two rows below come from a trial copy of fab4e6d with that
loop, and the third from 60f08c2 itself. From 12d70d5 to 55310dd the
backpressure run failed, and the check judged no mutant in that span.

=========================================  =============  ================
bench, RTL                                 all (bar 26)   control (bar 14)
=========================================  =============  ================
32df081, RTL of fab4e6d with trial search  25 of 30       17 of 20
fab4e6d, RTL of fab4e6d with trial search  26 of 30       17 of 20
fab4e6d, RTL of 60f08c2                    26 of 30       17 of 20
83103af                                    26 of 30       17 of 20
c950a35 (sign-off run 2)                   26 of 30       17 of 20
258b909                                    27 of 30       18 of 20
run status without other writes, RTL 1.3   26 of 30       18 of 20
release 1.3 bench, RTL of aa866cf          27 of 30       18 of 20
release 1.4 bench (2ca52ea)                26 of 30       18 of 20
=========================================  =============  ================

The rows draw the same mutants. The one gained at fab4e6d is the register
side's reset synchronizer releasing one edge early, which the access after
the register reset in run reset_reg catches. Sign-off run 2 (layout of
c950a35) left the seven survivors below, numbered as in its mutants.csv.
Each was then applied by hand to a copy of the RTL and run against the
bench and the unit tests. Four of them change nothing that a port or a
unit's boundary can show, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - mutant
     - what it changes
     - test that catches it, or why none can
   * - 0: sched, reset of the buffer-1 Gram counters lost
     - After a core reset the counters of buffer-1 Gram jobs keep their
       old values.
     - None can. Every slot start and early end clears them before any
       use: a buffer-1 job is asked for only while the running slot
       enables it, and the lanes wait for buffer 1 only from symbol 7,
       and the core reset clears both conditions, which only a slot
       start sets again. No output of the sequencer differs, so no unit
       test sees it either.
   * - 9: mac_gram, the block-36 entry of the thirds table matches 37
     - A Gram job of block 36 would read channel rows 0 to 15 of bank 0
       instead of rows 192 to 207. Block 37 keeps its own entry, which
       comes later in the table.
     - None can. No lane count gives a block 36 (8 lanes give 33
       blocks), and the Gram banks hold blocks 0 to 35, so neither the
       ports nor the Gram unit's job input carries it.
   * - 25: search_reliability, bit 2 of the middle field held at 1 in
       the clip test of bit b2 of layer 0
     - A cost difference of exactly -16384 on that bit gives a
       reliability of 0 instead of 63.
     - Run search, with case search_edges. The four vectors that give
       b2 of layer 0 that difference, one at each level, fail with
       reliability 0.
   * - 30: sched, bit 4 of the block position held at 0 while the
       subcarrier steps
     - A block numbered 16 or more would fall back to its number less
       16 after its first subcarrier.
     - None at the ports, since the slice has 16 blocks and
       BLOCKS_IN_USE stores at most 16. The control unit test
       (tb/unit/control) now also runs at 8 lanes, and its test
       fullrate fails at the second vector of block 16 (``started as
       ... block 0``).
   * - 96: search, engine_empty ignores the pipeline stages (control)
     - An early end frees the slot's blocks while its last vectors are
       still in the engine, so the next load's block words are taken
       sooner. The next load's first Gram write still comes after they
       have left, so no vector word changes.
     - Run reset_stream, by the drain rule of "What every run checks":
       the first block word of the load of slot 2 came 92 ns before the
       earliest end of the drain. The search unit test (tb/unit/search)
       also fails on it, since engine_empty rises with vectors in
       flight.
   * - 100: loader, block_allowed held at 1 (control)
     - The loader would ask to write a row whose block is not below
       the write limit.
     - None can. The port takes a block's words only while the block
       is below the limit, and the sequencer never lowers the limit of
       the load being written, so every row that the port took is below
       it. Only a falling limit would show the mutant, which the
       sequencer never gives and the loader's own assertion forbids.
   * - 107: sched, second job queue entry on a pop and push at two
       (control)
     - A tracker job pushed while the queue holds two and pops one would
       be lost.
     - None can. A block starts only with the queue empty and pushes one
       job after its last subcarrier, so the queue holds two only once
       the last two blocks started have both pushed, and the next block
       then waits, so no push can come. This holds for any timing of the
       tracker, and the control unit test passes at 4 and 8 lanes with
       the mutant.

The check on 258b909 (``--only lock,design,bench,mutants``) drew the same
mutants, caught 25 with run search and 96 with run reset_stream, and left
0, 9, 30, 100 and 107. Mutant 30 is caught by a unit test, which the check
does not run. Its bench check passed, with the eleven runs at 38.1 s of
CPU time.

The register map of release 1.3 moved the draw. A first check on the
changed register unit (``--only lock,design,bench,mutants,coverage``)
left mutant 3 of that draw alive: with ``write_now && access_addr ==
ADDR_STATUS`` stuck at 1, a write with bit 3 at 1 to any register
cleared DROP_SEEN. Run status now writes SEARCH, FIFO_PEAK, VECTORS and
index 0x40 with bit 3 at 1 while DROP_SEEN is set, and must still read it
set. The same check on the RTL of aa866cf then caught mutant 3 with run
status and left 0, 10, 30, 100 and 107, which are mutants 0, 9, 30, 100
and 107 above under new numbers. Its twelve runs took 24.3 s of CPU time.

The mends of release 1.4 moved the draw again. Sign-off run 9 (commit
2ca52ea, the bench with the reset and early-end cases) left 0, 10, 29 and
30 of all mutants and 100 and 107 of the control mutants, and so did
sign-off run 8, on the same RTL with the bench of release 1.3. Mutants 0, 10,
29, 100 and 107 are mutants 0, 9, 30, 100 and 107 above under new
numbers. Mutant 30 is new: with ``tracked_symbol`` held at 1 the sequencer
marks the tracked subcarriers of symbol 13 as well, whose entries no
tracker job reads, since a job is queued only for symbols 0 to 12. The
twelve bench runs showed no difference. The control unit test fails on it
in every test at 4 and at 8 lanes (``tracked flag wrong``, and the
sequencer's assertion that a slot starts with no tracker pair in use),
which the mutant check does not run.

Coverage
--------

The coverage check needs only the sources:

.. code-block:: sh

   signoff run signoff/bsdet.toml --only coverage

=======================  =======================  =======================
bench                    lines                    branches
=======================  =======================  =======================
32df081                  1804 of 1844 (97.8%)     741 of 759 (97.6%)
fab4e6d                  1828 of 1844 (99.1%)     749 of 759 (98.7%)
83103af                  1836 of 1852 (99.1%)     753 of 763 (98.7%)
aa866cf (release 1.3)    1843 of 1859 (99.1%)     757 of 767 (98.7%)
2ca52ea (release 1.4)    1845 of 1861 (99.1%)     760 of 770 (98.7%)
=======================  =======================  =======================

These points are not reached:

- The saturation of the matched filter (``scale_matched``), of the Gram
  entries (``clip`` in the lanes) and of the tracker's update when its
  shifted step overflows. The cases keep the channel at its stated scale,
  and no case drives signals large enough to saturate.
- The default items of the sequencer's phase and of the Gram unit's
  state, which no input reaches.
- The second entry of the tracker job queue. A block starts only with the
  queue empty, and at 4 lanes a job is taken long before the next block
  can push one.
- The loader's skid register holding its word while the head word waits.
  No run holds the head word while the skid register is full.

What the bench leaves out
-------------------------

The ports show neither the core cycle in which a write is performed nor
that of a drop or of a FIFO level, so a drop in the cycle of a STATUS
clear and a FIFO_PEAK clear in the cycle of a new peak are checked only in
the unit testbench of the register unit (below). The sweep of run status
reaches the same-cycle case but cannot tell which event won. A stream
reset with DROP_SEEN set is run only while a dropped slot streams, not in
a slot that is running. The early end with the last vector ahead of the
engine rests on the eight entries of the output stage that the
specification gives. With another count the case still checks its vectors
but may no longer hold that vector there. When a stream reset ends the
slot instead, the ports do not show when the last vector reaches that
place, so the reset falls at a fixed time into the stall, and those two
pairs passed on release 1.3. The crossing checks run only where ``make
sim`` or a build by hand binds them, so neither the sign-off's runs nor
any run on a netlist judges the crossings. A vector that is in the engine
when SEARCH is written and takes the new value cannot be told from one
admitted after the write, unless the mixed setting changes its word.
Changes that move only timing, such as the order of requests on a channel
bank, are not seen. The scan ports are held at zero.

Register unit testbench
-----------------------

The testbench ``regs_tb`` (tb/unit/regs) drives the register unit alone,
with its own reset synchronizers, through the register port and the
unit's status, FIFO level and event inputs. ``make unit-tests`` runs it in
Verilator at two seeds, and once with ``+corrupt``, which spoils the
expected ID and must fail. It checks the reset values, clamping,
read-only and unlisted indices, every event counter and its wrap,
FIFO_PEAK and DROP_SEEN, and each reset alone with an access in the
first cycle after it ends. After a core reset with a drop and a peak
behind it, the first read of FIFO_PEAK and of STATUS must give 0.

Two cases need the core cycle in which a write is performed. The unit
testbench's clocks (678 ps and 5 ns) come back to the same phase every
1,695 ns, and an access that starts on a falling edge of clk_reg at that
phase is performed at the same core edge every time. The testbench finds
that edge from the flip limit output of a SEARCH write (core edge 14 of
the access), then starts each access at the same phase with the drop
input or the FIFO level set at a chosen edge:

=====================================  =================================================
case                                   expected result
=====================================  =================================================
drop 2 or 1 cycles ahead of the clear  DROP_SEEN clear after the write
drop in the cycle of the clear         DROP_SEEN set, because a drop wins over a clear
drop 1 cycle after the clear           DROP_SEEN set
reads with a drop from 6 cycles        a read sees DROP_SEEN for drops up to some offset
ahead of the access edge to 3 after    and none later, and DROPPED for drops up to one
                                       offset less
FIFO level rising to a new peak in     FIFO_PEAK reads the new level, which is taken in
the cycle of a clear, and held         the cycle after the clear
=====================================  =================================================

At the changed register unit, the reads saw DROP_SEEN for drops up to one
cycle ahead of the read and DROPPED for drops up to two cycles ahead.

The case of a new peak cannot show on its own whether the clear won,
because a level held into the next cycle gives the same peak either way.
A level that returns in the next cycle would show it, but only with
knowledge of how many cycles the unit takes to sample its level input,
which neither the interface nor the unit's ports give.

Reset in four states
--------------------

The testbench ``reset_tb`` (tb/reset_tb.sv) checks that no control output
of ``bsdet`` is unknown after reset. It runs in the four-state simulator
on the RTL, with the SRAM and clock gate models of sim/, and on the
synthesized and the routed netlist, with the kit's cell models and the
SRAM models of sim/. In each, every flip-flop starts unknown, and a
netlist runs without path delays or timing checks. You run it on the RTL
and the synthesized netlist with ``make reset-x``, and the layout checks
(``make layout-checks``, after ``make gds``) run it on the routed netlist.

The clocks run at the periods of design.json, which the Makefile passes
to the testbench as ``+clk_core_period_ns``, ``+clk_stream_period_ns`` and
``+clk_reg_period_ns``. Every input is held at a known, idle value:
det_tready at 1, and every other input, scan_en included, at 0. Each
reset pin changes on a falling edge of its own clock, so the edge counts
of the interface document hold exactly. The run first holds all three
pins low for 16 cycles of their own clocks and releases them, then resets
the core, stream and register domains alone, one after another. Each
release is followed by 400 edges of the domain's clock before the next
step.

Each output is sampled just before every rising edge of its own clock:

=============  ===========  ===================================================
output         clock        checks
=============  ===========  ===================================================
load_ready     clk_core     known, low in reset, high again after each release
det_tvalid     clk_core     known, low in reset
det_tlast      clk_core     known
det_tuser      clk_core     known
beam_tready    clk_stream   known, low in reset, high again after each release
reg_ack        clk_reg      known, low in reset
=============  ===========  ===================================================

An output must be known (0 or 1) from the fifth edge after the first fall
of its domain's pin to the end of the run, through the later resets of
every domain. A handshake output must be 0 from the fourth edge after its
pin falls through the fifth edge after the pin rises. load_ready and
beam_tready must be 1 at some edge of the 400 after each release of their
own domain, because an idle port takes transfers again, so a block that
never leaves reset cannot pass.

The data outputs are left out. det_tdata is loaded only with a beat and
is unknown until the first vector, and reg_rdata is valid only while
reg_ack is high. scan_out carries the scan chains in shift mode and is
tied low until placement stitches them.

Results at commit db43498:

=====================  ========  ==========  =======  =======  ===============  ========
design                 clk_core  clk_stream  clk_reg  unknown  active in reset  run time
=====================  ========  ==========  =======  =======  ===============  ========
RTL                    7,202     4,794       971      0        0                1 s
synthesized netlist    7,202     4,794       971      0        0                2 to 5 s
routed netlist         7,202     4,794       971      0        0                3 to 6 s
=====================  ========  ==========  =======  =======  ===============  ========

The routed netlist is that of the CI build of commit f1ef41e, whose RTL,
constraints, flow scripts and tool layer are those of db43498. That
netlist holds the scan flip-flops and stitched chains, with scan_en at 0.

The clock columns count the edges at which the outputs of that clock were
checked. Every output was unknown before the first reset in every run, so
the checks start from unknown states. The run time is the wall time with
4 threads, and ``make reset-x`` with the bad inputs below takes under
10 s once the netlist is built.

**Bad inputs.** ``make reset-x`` applies each patch in
tests/cases/bad_reset/ to a copy of rtl/ and requires the RTL run to fail
on the output that names the patch. Both were seen to fail at commit
db43498:

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - patch
     - fault
     - first failure
   * - det_tlast.patch
     - The output stage's beat counter has no reset, so det_tlast, which
       marks its last beat, stays unknown.
     - ``det_tlast is x at clk_core edge 25, 7 edges after the rise of
       rst_core_n``, and on every later edge
   * - load_ready.patch
     - load_ready follows the logic's reset only, so it drops one edge
       late.
     - ``load_ready is x at clk_core edge 6, inside the reset of
       rst_core_n``, and 1 at the fourth edge after the fall of the core
       reset alone

A patch that removes the reset of the det_tlast flip-flop itself was also
run by hand. Because the idle output stage reloads that flip-flop on every
cycle, it was unknown only through the fifth edge after the release, and
the run failed inside the reset window.

**What this run leaves out.** With idle inputs, a register without reset
that only traffic reaches stays unseen, as do the SRAM outputs before
their first write. The bench runs in the same simulator with traffic
(``make sim``) and fails on an unknown handshake output after reset, on
the RTL only.

Threshold-voltage share
-----------------------

scripts/check_vt.py counts the standard cells of a netlist by the
threshold voltage in their names (suffix ``_SL`` for SLVT, ``_L`` for LVT,
``_R`` for RVT) and fails when the SLVT share passes the limit of the
specification. Macros, which are the masters that design.json lists, and
physical-only cells (tap, fill and decap) are left out, and the output
says how many of each. The layout checks run it on the synthesized and
the routed netlist:

.. code-block:: sh

   python3 scripts/check_vt.py build/synth/bsdet.v
   python3 scripts/check_vt.py build/layout/final.v

A master of no known kind, a statement that the script cannot read, a file
with no module and a netlist with no standard cell each fail the check.
A hierarchical netlist is counted through its modules, from the one
module that no other instantiates.

Results at commit 24273c1:

==============================  ==============  ==============  ==============  ==============
netlist                         standard cells  SLVT            LVT             RVT
==============================  ==============  ==============  ==============  ==============
synthesized (``make synth``)    90,516          7,628 (8.4%)    13,849 (15.3%)  69,039 (76.3%)
routed (CI build of f1ef41e)    108,194         11,510 (10.6%)  22,231 (20.5%)  74,453 (68.8%)
==============================  ==============  ==============  ==============  ==============

Both leave out 21 macros. Neither holds a physical-only cell, because the
layout writes its netlist without them. The layout flow was not run for
these figures: the routed netlist is that of the CI build named above.

**Bad input.** tests/cases/bad_vt/bsdet.v holds 3 SLVT cells among 7
standard cells (42.9%), beside one macro and four physical-only cells. It
was seen to fail at commit 24273c1 with ``FAIL SLVT share: 42.9% of 7
standard cells, limit 28%``. Counted with the macro and the physical-only
cells, the share would be 25% and pass. An empty file (``no module in the
netlist``) and the synthesized netlist cut after 5 MB (``text after the
last statement``) were also seen to fail.

Pins of the strip revision
--------------------------

scripts/compare_pins.py compares the pins in the routed DEF of the strip
revision with those of the base. It works in database units, so every
comparison is exact, and it takes the band from the two die boxes, as the
height of the base die less that of the strip die. The edge of a signal
pin and its order along the edge are those of the pin order view. West,
east and south pins must be identical in net, direction, use, layer,
shapes, place, orientation and status. North pins must be the same except
for y, which must come down by exactly the band. Every edge must hold the
same pins in the same order. Both dies must have the same x extent and
start at y = 0, and the strip die must be at most 19/20 of the base's
height.

VDD and VSS are the M7 straps over the core, not edge pins, and the check
lists them apart. Each strap is matched by layer, x and width. It must
start at the same y and may end lower, inside the strip die, but nowhere
higher.

.. code-block:: sh

   python3 scripts/compare_pins.py build/layout/final.def build/bsdet_strip/layout/final.def --report build/checks/pins.txt

The output gives one ``PASS`` or ``FAIL`` line a pin, a summary by edge
and ``PINS PASS`` or ``PINS FAIL`` as its last line. A missing file or
section, a PINS count other than the pins read, a word of a pin entry
that the reader does not take, a pin missing on either side and a pin on
another edge each fail the check. A supply pin placed in any orientation
but N fails as well, because its straps are compared only as written
about an N place.

The check first ran on the base's routed DEF and a copy of its header,
die and pins with the die top, the 131 north pins and the tops of the
straps 10,530 units (10.53 um) lower. On the real strip revision (strip
layout runs 4 and 6 against layout run 9, make pins-check) all 418 signal pins
(105 west, 131 north, 68 east and 114 south) and the 76 straps passed.

**Bad input.** tests/cases/bad_pins/break_pins.py copies a strip DEF with
beam_tdata[3] one M4 track (48 units) up, load_data[60] one track further
down than the band, and reg_wdata[24] and reg_wdata[25] at each other's
places. On a copy of the test input above, at commit c6e2d5f, and on a
copy of strip layout run 4, the check failed on exactly these four pins
and passed every other one:

.. code-block:: text

   FAIL beam_tdata[3] west y 11244, base 11196
   FAIL load_data[60] north moved down by 10578, the band is 10530
   FAIL reg_wdata[24] south x 197196, base 196236, order 53 of 114 along the edge, base 52
   FAIL reg_wdata[25] south x 196236, base 197196, order 52 of 114 along the edge, base 53

A pin entry with an extra ANTENNAPINGATEAREA word, a strip DEF without one
pin, one cut before its PINS section, one whose die is a polygon, an east
pin moved to the north edge, a strap that starts one unit higher and a
strip die 10,000 units shorter than the base's were also seen to fail.
The check reads only the die box and the PINS section, so the routes to
the pins are not compared.
