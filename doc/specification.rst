Beamspace detector slice: specification
=======================================

The block ``bsdet`` is a detector slice in the uplink baseband of a mmWave
base station. A slice detects 16 resource blocks (192 subcarriers) of a
400 MHz carrier at 120 kHz spacing, with up to 8 layers of 16-QAM. It takes 64 beamspace samples per subcarrier from the front end,
keeps the 16 beams that the channel estimator selected for the slot, forms
the matched filter and an MMSE starting point, and runs a tabu-constrained
local search. Hard decisions with per-bit reliabilities leave on a 64-bit
stream to the decoder. A channel tracker refines each block's channel
between the estimator's once-per-slot loads.

The search follows "FPGA-based Tabu Search for Detection in Large-Scale
MIMO Systems" (Section II, steps 1 to 4): the incremental cost of a move is
taken from the residual vector f and the diagonal of the Gram matrix, f is
updated from one Gram column per move, and the reverse of each accepted
move stays in a tabu list for a number of flips. As in Section IV.B of the
same paper, independent subcarriers are interleaved through the loop so
that the pipeline stays full although each flip depends on the previous
one.

The block is one flat level in ASAP7 with 21 SRAM macros and a core clock
of 1.475 GHz. Ports, registers, word formats and reset behaviour are
given in the interface document (doc/interface.rst); this document gives
the architecture, the arithmetic that the reference model reproduces bit
for bit, and the derivation of the main sizes.

Rates and sizes
---------------

The slice has 4 lanes and detects 16 resource blocks (192 subcarriers). A
slot lasts 125 us and holds 14 symbols, so a slice must detect
192 x 14 / 125 us = 21.50 M vectors/s. The lanes retire one vector every
56 core cycles, which at 1.475 GHz is 26.34 M vectors/s, a margin of
22.5%. The carrier's 264 resource blocks take 17 such slices.

====================================  ==========================================
quantity                              value
====================================  ==========================================
core period                           0.6779 ns
vector frame                          56 cycles (32 matched filter, 8 Gram, 16 MMSE)
vectors per slot                      14 x 12 x 16 = 2,688
core cycles per slot                  184,375 at 1.475 GHz
frames needed per slot                2,688 x 56 = 150,528 (81.6% of the slot)
stream beats per subcarrier           16 (four beams of 24 bits in 96 bits)
stream beats per second, real time    21.50 M x 16 = 344.1 M
stream beats per second, full rate    26.34 M x 16 = 421.4 M, below 983.04 MHz
====================================  ==========================================

Choice of lanes
~~~~~~~~~~~~~~~

The sizing parameter ``LANES`` lives in the package ``bsdet_pkg``. The
number of blocks of a slice is ``BLOCKS = floor(33 x LANES / 8)``, and the
frame is ``ceil(128 / LANES) + G + ceil(64 / LANES)`` cycles with
``G = floor(32 / LANES)`` Gram cycles. The Gram and filter memories fixed by the
requirements hold 36 blocks, and 9 lanes would need 37.1, so elaboration
stops above 8 and below 3.

Two conditions decide which lane counts work. The lane cycles per vector
(frame times lanes) must stay at or below the specification's 224, and a
block's buffer-1 Gram job must finish before the lanes reach that block in
symbol 7 (section "Order of updates"). A job becomes ready about 18 frames
after the lanes start its block in symbol 6 (the block's 12 frames, the
decisions leaving the engine and a tracker job of 300 to 375 cycles), and
the last block is needed in symbol 7 at 24 BLOCKS - 12 frames after the
first block started symbol 6. Jobs take 16 ceil(36 / LANES) / G frames of
products and about 2 frames of clearing, clipping and column writes, and
run one after another. With G = floor(32 / LANES):

=====  ======  ===  =====  ===========  ==========  ===================
lanes  blocks  G    frame  lane cycles  Gram job    last job done, and
                           per vector   (frames)    the limit (frames)
=====  ======  ===  =====  ===========  ==========  ===================
3      12      10   75     225          21.2        272, limit 276
4      16      8    56     224          20.0        338, limit 372
5      20      6    45     225          23.3        484, limit 468
6      24      5    38     228          21.2        527, limit 564
7      28      4    33     231          26.0        746, limit 660
8      33      4    28     224          22.0        744, limit 780
=====  ======  ===  =====  ===========  ==========  ===================

The last two columns count from the first block's start in symbol 6. Only
4 and 8 lanes meet both conditions. The workload run measures no lane
stall at 4 lanes.

The cell count decides between 4 and 8, as the lane count whose slice
comes nearest the requirements' 80,000 cells. The first trial synthesis
at 8 lanes gave 128,800 cells, of which the lanes took 67,100. At 4 lanes,
after the lanes and the tracker were restructured, the lanes take about
38,000 cells and the tracker 4,900, so the slice has 4 lanes. Its planned
size is then about 108,000 placed cells after routing (110,853 in layout
run 9). A whole sign-off run of the base at that size took 48 minutes on
this machine, and its largest process peaked at 15.8 GB (sign-off run 4).

The register ``BLOCKS_IN_USE`` sets how many blocks of the slice carry
traffic (1 to ``BLOCKS``), for carriers that give the slice fewer resource
blocks. Every other rate above is for the full 16 blocks.

Data flow
---------

The units, in the order that data passes them:

==============  =========================  =========  ==================================================
unit            module                     clock      job
==============  =========================  =========  ==================================================
beam ingest     ``ingest``                 stream,    Receives the beam stream, packs the 16 selected
                                           core       beams of a subcarrier into three 128-bit words of
                                                      the two-clock FIFO (u_ibuf0, u_ibuf1), and marks
                                                      slot starts. Reads the FIFO on the core side.
loader          ``loader``                 core       Takes the slot's load from the load port, writes
                                                      channel and filter rows when the sequencer allows,
                                                      and offers the beam selection to the stream side.
sequencer       ``sched``                  core       Slot, symbol, block and subcarrier position;
                                                      decides which slots run; orders lane, tracker,
                                                      Gram and loader work per block.
channel store   ``chan_store``             core       Three channel banks and five filter banks, with
                                                      fixed-priority access.
MAC array       ``mac_array``,             core       Matched filter, MMSE start point and Gram matrices
                ``mac_lane``                          on ``LANES`` complex multiply-accumulate lanes.
search engine   ``search``                 core       Seven-stage flip loop with seven vectors in
                                                      flight and the nine Gram banks.
output stage    ``detout``                 core       Eight-entry reorder buffer, hard bits and
                                                      reliabilities, output stream.
tracker         ``tracker``                core       Decision-directed LMS update of the channel rows.
register port   ``regs``                   register,  Four-phase request and acknowledge into the core,
                                           core       configuration and counters.
wrappers        ``ram_*``,                            Every SRAM, clock gate and synchronizer is
                ``clock_gate``,                       instantiated through one of these.
                ``sync_bit``,
                ``reset_sync``
==============  =========================  =========  ==================================================

The lanes take subcarriers in stream order. The search engine completes
them out of order, and the output stage restores stream order. The
tracker works one block behind the lanes. The Gram matrices are refreshed
in the lanes' spare cycles.

Arithmetic
----------

All values are two's-complement integers. A complex value has a real (I)
and an imaginary (Q) part of the same width. ``>>>`` is an arithmetic
shift right, which rounds toward minus infinity. ``satN`` clips to the
N-bit signed range, and ``ssatN`` clips to the symmetric range
[-(2^(N-1)-1), 2^(N-1)-1]. Where a width is given as wrapping, the value
is kept modulo 2^N in the signed range. Every other intermediate value is
exact.

=========================  ======  =================================================
quantity                   width   scale and source
=========================  ======  =================================================
y, beam sample             12      received sample, from the stream
H, channel entry           16      H / 256 multiplies a unit symbol amplitude into y
W, MMSE filter entry       16      from the estimator, applied to y_mf
G, Gram entry              16      ssat16(sum conj(H) H >>> 18)
y_mf, matched filter       22      sat22(sum conj(H) y >>> 10)
x, symbol component        2-bit   one of -3, -1, +1, +3
f, residual                24      wrapping; f = G x - y_mf
candidate cost             25      +-f_m + G(m,m), exact
two-step cost              27      -+2 f_m + 4 G(m,m), exact
accumulated cost c         28      sum of accepted candidate costs, exact
reliability                6       min(63, abs(cost) >>> 8)
=========================  ======  =================================================

G and y_mf share one scale (a quarter of the cost unit ||y - Hx||^2 in
received-sample units), so f = G x - y_mf holds without further shifts.
With the estimator's usual channel gain (H of about 8,700 rms) a diagonal
Gram entry is about 9,200 and sits well inside 16 bits.

**Matched filter.** For each layer l,
``acc = sum over r = 0..15 of conj(H[r][l]) * y[r]`` and
``y_mf[l] = sat22(acc >>> 10)``, for I and Q separately.

**MMSE start.** For each layer i, ``acc = sum over j = 0..7 of W[i][j] *
y_mf[j]``. Each component v of acc becomes the nearest 16-QAM level with
the threshold T = 2^27: +3 if v >= T, +1 if 0 <= v < T, -1 if -T <= v < 0,
and -3 if v < -T. The estimator scales W so that the MMSE estimate in
symbol units is acc / 2^26.

**Gram matrix.** For i <= j, ``acc = sum over r of conj(H[r][i]) *
H[r][j]`` and ``G[i][j] = ssat16(acc >>> 18)``. The lower triangle is
``G[j][i] = conj(G[i][j])``. The symmetric clip keeps the conjugate in
range. The imaginary part of a diagonal entry is zero.

**Symbol codes.** A component is coded as two bits, the 3GPP 16-QAM bits
of that axis: the sign bit is 1 for a negative level, and the magnitude
bit is 1 for a level of 3. A layer's four bits are b0 (sign of I), b1 (sign
of Q), b2 (magnitude of I) and b3 (magnitude of Q), in that order from
bit 0.

Search engine
-------------

A vector enters with f = -y_mf and x0 from the MMSE start, and with the
flip limit (0 to 8) and tabu tenure (0 to 7) in force at that moment.

**Initialization turns.** Turns 0 to 15 add G x0 to f. Turn j takes
component index j, that is layer m = j >> 1 and axis a = j & 1 (0 for I, 1
for Q). Let c = G(:, m) for the I axis and c = j G(:, m), that is
(-Im G, Re G), for the Q axis, and let v be the component's level. The
turn adds v c to f, in 24-bit wrapping arithmetic. The I turn of layer m
also takes d_m = Re G(m, m).

**Evaluation.** After the last initialization turn and after every
accepted flip, the engine evaluates the current vector x. The index t
counts accepted flips so far. For component (m, a), let s = Re f_m for a =
0 and s = Im f_m for a = 1. Then:

- The up move (level + 2) costs s + d_m, and the down move (level - 2)
  costs -s + d_m. The up move is invalid at +3, the down move at -3.
- The preferred direction is down when s > 0 and up otherwise. A
  component's candidate is its preferred move if that move is valid and not
  tabu, else its other move if that is valid and not tabu, else none.
- The vector is at a local minimum if no valid move of any component,
  tabu or not, has a negative cost.
- The new best test passes when t = 0 or when c < c_best. The vector, its
  residual and the reliability costs below are then kept as the best.
- The vector leaves at a local minimum when t = 0 or c >= c_best (with
  c_best from before this evaluation). It also leaves when t equals the
  flip limit, and when no component has a candidate. The first reason that
  applies is reported.
- Otherwise the candidate of lowest cost is accepted. Equal costs go to the
  lowest component index 2m + a. The level moves by 2 in the candidate's
  direction, c grows by the candidate's cost, every nonzero tabu counter
  falls by one, and the counter of the reverse move is set to the tenure.
  A move is tabu while its counter is nonzero.

**Flip turns.** A flip turn reads the column of the moved component and
adds 2 dir c to f (dir = +1 for up, -1 for down), then evaluates.

A vector therefore takes 16 + L turns at a flip limit of L, at most 24. A
tenure of 0 disables the tabu list. With a nonzero tenure the reverse of
the last move is barred, so the search can climb out of a local minimum
and find a lower one.

**Reliabilities.** The output is the best vector. For each bit of its
components, Δ is the cost, from the best vector's own evaluation, of the
nearest point on that axis with the other value of the bit:

==========  ====================  ====================
level       sign bit              magnitude bit
==========  ====================  ====================
+1          down move             up move
-1          up move               down move
+3          two steps down:       down move
            -2 s + 4 d_m
-3          two steps up:         up move
            2 s + 4 d_m
==========  ====================  ====================

A negative Δ means that the other bit value has a lower cost, which can
happen after an exit at the flip limit. The output then inverts the hard
bit and reports the magnitude. The reliability is min(63, abs(Δ) >>> 8).

Flip loop pipeline
~~~~~~~~~~~~~~~~~~

A turn is one pass of a vector through seven pipeline stages, one stage a
cycle, and each stage holds a different vector. The whole state of a
vector (levels, residual, costs, best vector and its reliabilities, tabu
counters, flip count, limits and tags) travels with it.

=====  =====================================================================
stage  work
=====  =====================================================================
0      Gram address register drives the bank address pins
1      bank read (about 0.24 ns clock to output with the 10% derate on the
       typical-only view), 9-to-1 column multiplexer, column register
2      f + 2 s1 c + s0 c in one carry-save stage and one carry-propagate
       adder; a flip uses s1 = dir, s0 = 0, and an initialization turn
       codes its level as 2 s1 + s0 with s1, s0 in {-1, +1}
3      32 candidate costs, the two-step costs of edge levels in the adders
       of the invalid edge moves, preferred direction from the sign of s,
       validity and tabu masks, 16 candidates, local-minimum test, new best
       test
4      four groups of four candidates, all pairs compared, one-hot select;
       reliabilities of a new best
5      the four group winners, all pairs compared, one-hot select
6      move decode, level, cost and tabu update, flip count, exit test,
       next Gram address
=====  =====================================================================

From the Gram address register through the read, the residual update, the
minimum and the tabu check back to the address register, a flip takes
exactly 7 cycles, and seven vectors are in flight. Each of stages 3 to 5
holds one comparator level, because three levels of 25-bit compare and
select do not fit one 0.678 ns cycle at the slow corner. Stage 2 is then
the longest.

A slot of the pipeline that holds no vector, or whose vector has just
left, admits the next vector from the lanes at stage 0, provided that the
output stage has a free reorder entry for it. At 24 turns a vector, seven
slots retire one vector every 24 cycles, faster than the lanes' 56.

Gram banks
~~~~~~~~~~

The nine banks u_gram0 to u_gram8 (64 words of 256 bits) hold two
buffers of 8 columns for each of 36 blocks. Buffer q = 2 b + h of block b
(h = 0 for symbols 0 to 6, 1 for symbols 7 to 13) lies in bank q mod 9 at
rows 8 (q div 9) to 8 (q div 9) + 7, column m in row 8 (q div 9) + m. A
column holds entry i of G(:, m) in bits 32 i to 32 i + 31 (I low, Q
high). The two buffers of a block sit in different banks. The banks are
single-port: a Gram write from the lanes waits for a cycle in which the
engine does not read that bank.

MAC array
---------

Each lane holds one complex multiplier (16-bit by 22-bit) and its
accumulators. The products of a vector are taken in order of index, n = 8 r
+ l for the matched filter and n = 8 j + i for the MMSE, lane k taking
n = c LANES + k in cycle c of the phase. With 4 lanes a vector frame runs:

=========  =======================================================================
cycles     work
=========  =======================================================================
0 to 31    matched filter: channel row r of the block is read for cycles 2 r and
           2 r + 1, and lane k accumulates conj(H[r][l]) y[r] for layer l = k,
           then l = k + 4
32 to 39   Gram cycles
40 to 55   MMSE: filter row j (column j of W) is read for cycles 40 + 2 j and
           41 + 2 j, and lane k accumulates W[i][j] y_mf[j] for i = k, then
           i = k + 4
=========  =======================================================================

With 8 lanes the same frame takes 16, 4 and 8 cycles.

Between frames, and in the Gram cycles of each frame, the lanes compute
Gram matrices. A Gram job reads the 16 channel rows of one block, one row
into a row register for every ceil(36 / LANES) Gram cycles (9 at 4 lanes),
and accumulates the 36 entries of the upper triangle, entry e = c LANES +
k on lane k in Gram cycle c of the row. Entries are ordered
row by row: (0,0), (0,1) ... (0,7), (1,1) ... (7,7). After the last row the
8 columns are written to the block's buffer. A job takes 144 Gram cycles
of products at 4 lanes.

Channel store
-------------

==========  ==============  =====  ============================================
banks       macro           count  content
==========  ==============  =====  ============================================
u_chan0-2   fakeram7_256x   3      block b in bank b mod 3, rows 16 (b div 3) +
            256                    r; row r is beam r of H: layer l in bits
                                   32 l (I) and 32 l + 16 (Q)
u_filt0-4   fakeram7_64x    5      block b in bank b mod 5, rows 8 (b div 5) +
            256                    j; row j is column j of W: entry W[i][j] in
                                   bits 32 i (I) and 32 i + 16 (Q)
==========  ==============  =====  ============================================

Each channel bank serves, in fixed priority, the lanes' matched-filter
reads, the Gram job's reads, the tracker and the loader. Each filter bank
serves the MMSE reads and then the loader. The lanes' reads are never
refused: in the matched-filter cycles of a frame (32 at 4 lanes) they use
the bank of the current block, and the others use the remaining banks or
the remaining cycles. Because consecutive blocks lie in different channel
banks, the tracker and loader find the bank of the block they work on
free for at least 24 cycles of every frame.

Channel tracker
---------------

In symbol s of a slot (s = 0 to 12), subcarriers k1 = s mod 6 and k2 = k1
+ 6 of every block are tracked. When the lanes start a tracked subcarrier,
its 16 selected beams go into the tracker's residual bank (u_trk_res, two
words an entry), and when the engine finishes it, its best vector goes
into the decision bank (u_trk_dec, one word an entry). The queue has 32
entries, two for each block and symbol, allocated in stream order. Words
32 to 47 of the decision bank hold the 16 channel rows of the job in
progress, read ahead while it waits for its decisions, and words 48 to 63
hold the job queue. The tracker works on one layer a cycle, so a job takes
about 300 cycles with the channel bank idle and up to about 375 with the
lanes reading it, against the 672 cycles that the 12 vectors of a block
take in the lanes.

A tracker job starts for block b and symbol s once the lanes have finished
all 12 subcarriers of that block in that symbol, and runs once both
decisions are in. For each channel row r of the block, the tracker reads
the row, applies the update of k1 and then of k2, and writes it back:

- p = sum over l of H[r][l] x_l, and e = y_r - (p >>> 8), for I and Q;
- u_l = e conj(x_l) for each layer l;
- H[r][l] = sat16(H[r][l] + ((u_l << 8) >>> step)), with step from the
  register ``TRACK``, latched at the start of the job.

That is the LMS update H = H + 2^-step e x^H in the units of H. The
multiplications are by levels of +-1 and +-3, so the tracker uses shifts
and adds only. With tracking disabled, jobs complete without writes.

Order of updates
----------------

Every output of the slice is a function of the port traffic alone: stalls
on the output stream, gaps in the FIFO and the phase of the asynchronous
clocks change when it appears, never what it is. The sequencer gives each
kind of update a fixed point of effect in stream order:

================================  ===============================================
vector or job                     uses or follows
================================  ===============================================
vector of block b, symbol 0       channel and filter as loaded; Gram buffer 0,
                                  computed from the loaded channel
vector of block b, symbol s > 0   channel after the tracker jobs of block b for
                                  symbols 0 to s - 1
vector of block b, symbol >= 7    Gram buffer 1, computed from the channel after
                                  the tracker jobs of symbols 0 to 6
tracker job (b, s)                all 12 vectors of (b, s) have read the channel
Gram job, buffer 0 of block b     the loader has written block b of the load
Gram job, buffer 1 of block b     tracker job (b, 6) is done
load writes to block b            the previous slot's lanes have finished block b
                                  in symbol 13, or that slot has ended
================================  ===============================================

The lanes wait at the first subcarrier of a block whenever a condition is
not yet met. Tracker jobs, Gram jobs of each buffer and load writes each
run in block order. The tracked symbols stop at 12, because an update from
symbol 13 would only be overwritten by the next load.

**Why the lanes do not wait at full rate.** Buffer 1 of block b can be
computed once tracker job (b, 6) is done, a few frames after the lanes
finish (b, 6), and is needed at (b, 7), 16 blocks or 192 frames later.
Gram jobs become ready once every 12 frames and take about 20 frames each
at 8 Gram cycles a frame, so the last block's job is done about 338
frames after the first block starts symbol 6, against 372 frames until it
is needed. At a
slot boundary the same figures hold for buffer 0 of the next slot, whose
jobs follow the loader's writes block by block. A refresh of 16 blocks
takes about 2,300 Gram cycles of products against 10,752 spare cycles in
a half slot.

Slots and loads
---------------

Each load and each slot carries a 4-bit slot number. Two numbers compare
by d = (A - B) mod 16: A equals B at d = 0, is newer for d = 1 to 7 and
older for d = 8 to 15.

**Selection.** The loader offers the selection of its pending load (mask,
slot number, and whether the mask has exactly 16 ones) to the stream side
over a level request and acknowledge, and keeps offering it until the slot
starts in the core or the load is discarded. The stream side holds a
current and a next selection, and the number of the last slot started.
A slot starts when its first beat is resolved, that is, when the stream
side decides to pack or drop it, or when a reset's region hold drops it
while it waits for its selection. A first beat held for lack of a
selection has not yet started its slot. An offer is kept, and captured
into next when next is empty, if it is for a slot newer than the last
slot started (any offer before the first slot after a stream reset). It
reads as kept without entering next if it is for the slot of next, or
for the last slot started when no region hold has come since that start.
Otherwise it reads as not kept, so a selection can never be used twice or
go stale in next, and a load whose slot's marker was lost with the FIFO
is discarded. While the FIFO region is held after a
reset of either domain, the stream side's acknowledge is low and the
request is ignored, so that no answer given before a core reset is read
as the answer to a request raised after it. At the first beat of a slot
with number S:

- with next empty, the stream is held after that beat until a selection
  arrives;
- with next for slot S, next becomes current, the slot is packed with that
  mask, or dropped whole if the mask was refused;
- with next for a newer slot, slot S is dropped and next is kept;
- with next for an older slot, slot S is dropped and next is cleared.

The stream side writes a marker word for every slot it sees (slot number,
the selection's slot number, mask validity, dropped), followed by the
slot's subcarriers unless it dropped them. A stream reset clears both
selections, and the loader's offer, still standing, is captured again.

**Slot start in the core.** The sequencer reads the marker of slot S and
decides in this order:

1. If the previous slot is still receiving subcarriers, it ends there,
   early (counted as aborted).
2. The sequencer waits for a pending load header L.
3. If L is older than S, L is discarded (``BAD_LOADS``), and the sequencer
   goes back to step 2.
4. If L equals S, L is consumed. Slot S runs if the marker carries the
   selection for S, valid and not dropped, and is dropped otherwise
   (``DROPPED``).
5. If L is newer than S, slot S is dropped (``DROPPED``) and L stays
   pending.
6. S becomes the last resolved marker. After a core reset there is none.

Outside a marker wait, a pending load is discarded (``BAD_LOADS``) when
its offer is answered not kept, or when it is not newer than the last
resolved marker (a slot sent twice). While the sequencer waits at a
marker, only steps 3 to 5 decide. A marker already taken stays taken
through a stream reset, and the slot it starts then ends early at the next
marker.

At an early end the sequencer lets the lanes, the engine and the tracker
drain, with no vector between a frame's start and the engine's input,
and then frees all the slot's blocks, so no load write reaches a block while a
tracker job for it is still queued. Queued tracker jobs complete, because
every decision they wait for is still in the engine. A block and symbol
whose 12 subcarriers did not all arrive gets no job, and its tracker
entries are cleared. The slot's buffer-1 Gram jobs that have not started
are cancelled. Its load is still written to the end and its buffer-0 jobs
still run, so that the load retires, and the next load's jobs are kept. A
stream reset ends a slot early only if the slot is still receiving
subcarriers.

A slot runs for 14 symbols of 12 N subcarriers, where N is the
``BLOCKS_IN_USE`` value taken with its load's header. The sequencer keeps
counting subcarriers and does not realign within a slot. Surplus
subcarriers before the next marker are dropped and counted as framing
errors, and so is a symbol-start mark that does not fall on subcarrier 0
of a symbol, or its absence there. Subcarriers of a slot that the
sequencer drops are not counted as framing errors.

**Loads.** A load is a header word with load_first, then 48 words for
each block in use. The loader takes the header only when its previous load
is retired: discarded (once its Gram job in flight is done), or consumed
and fully written with its buffer-0 Gram jobs done. It writes a block when the previous slot has released it. A
load whose mask is refused is still written, and its slot is dropped.

Reorder and output
------------------

The output stage holds eight entries of one vector each. The engine admits
a vector only when it can reserve the next entry, in admission order, and
writes the vector's result there when it leaves. The output stage sends
entries in that order, four beats a vector, so output order is stream
order. With the output stalled, the engine stops admitting and its
vectors finish into the reserved entries; the lanes and then the FIFO fill
behind it.

Clocks, resets and modes
------------------------

==============  ===========  ======================  =======================================
clock           port         period                  relation
==============  ===========  ======================  =======================================
core            clk_core     0.6779 ns (1.475 GHz)   main clock
stream          clk_stream   1.0172 ns (983.04 MHz)  asynchronous to the core
register        clk_reg      5.0 ns (200 MHz)        asynchronous to the core
==============  ===========  ======================  =======================================

The modes are ``func`` and ``shift``. In ``shift`` every clock port
carries the 200 MHz scan clock and ``scan_en`` is 1. Each scan chain stays
in one clock domain, so no lockup latches are needed. The constraints are
constraints/bsdet_func.sdc and constraints/bsdet_shift.sdc, in ps and fF.

Each domain has its own active-low reset pin, captured by the wrapper
``reset_sync``: two asynchronous-clear flip-flops (DFFASRHQNx1) catch a
pulse of any width down to the stated minimum at once, and two more
stages assert and release the domain's reset on its own clock edges. The
port handshake outputs go inactive one edge before the logic behind them
enters reset and return no earlier than the edge after it leaves, so they
change only on their own clock and never accept a transfer while that
logic is in reset. Every other flip-flop has a synchronous reset, because
ASAP7 has no scan flip-flop with an asynchronous one. The reset
synchronizer flip-flops stay off the scan chains.

The ingest FIFO is one reset region. Each side's reset is synchronized
into the other, and either reset clears both pointers and the packer. A
side whose own domain was reset holds its half of the FIFO until it has
seen the other side hold in turn, so that both pointers are cleared
before either side uses the FIFO again, however short the pulse. After
any reset the stream side drops beats until the first beat of a slot.
The packet framing is kept across a reset of either domain, so a stream
reset in mid-packet also drops the packet's remaining beats up to its
beam_tlast. The framing starts afresh only when the core's hold reaches
the stream side during its reset, as at power-up.

The crossings are: the FIFO pointers in Gray code through two-flop
synchronizers; the register access and the selection offer, both held
words qualified by a synchronized level request and acknowledge; and the
resets. Every crossing and asynchronous input is bounded by one core
period. A held word changes only while the side that reads it cannot act
on it, a core reset included: the selection words change only at a load
header and keep their value through a core reset, and the register done
level stays high through a core reset while the request stands, so the
core never rewrites the read word under a done level that the register
side may still see.

Floorplan
---------

The outline is a rectangle twice as wide as high, sized at RTL freeze for
58% starting utilization (cell and macro area of the synthesized netlist
over the core). The RTL is frozen as of commit 55310dd, and from then on
every RTL change needs a reason from a report, a review finding or a
failing test. The frozen synthesis gives these areas:

=====================================  ============
item                                   area (um2)
=====================================  ============
standard cells                         14,227.4
16 banks of 64x256 (1,556.1 each)      24,897.6
3 banks of 256x256 (2,793.0 each)      8,379.0
2 register files of 128x64 (280.9)     561.8
cells and macros                       48,065.8
core needed at 58%                     82,872.1
=====================================  ============

With a core margin m of 2.16 um (eight rows) on every side and a die of
width 2H and height H, the core is (2H - 2m)(H - 2m). Setting that to
82,872.1 um2 gives H = 206.80 um. Rounded to whole rows of 0.27 um, the
core is 750 rows high, so the die is 413.64 um by 206.82 um and the core
409.32 um by 202.50 um (82,887 um2), which the netlist fills to 57.99%.
flow/settings.tcl holds the outline, and the floorplan stage stops if a
netlist no longer fills it to 58% within half a point.

The macros stand in columns with their pin edges toward the logic that
uses them. All their pins lie on one vertical edge, on M4, so they are
placed at R0 (pins west) or MY (pins east). They block M1 to M4 only, and
buses cross them on M5 to M7. A stack holds one 256x256 bank and two
64x256 banks, or three 64x256 banks, 177.6 um of macro. The banks of a
stack stand 0.48 um (ten M4 tracks) apart, because the lowest pin of an
upper bank lies 0.048 um above its edge, next to the supply pins of the
bank below, and the router cannot separate them when the banks abut. No
stack is then taller than 178.56 um, so every column still fits when the
strip revision takes 5% of the height (10.3 um of the 202.5 um core).

::

              north: load_* above the lanes
   +-----+-----+-----------+-----+-----+----------+-----+-----+--------+-----+-----+-----+
   | ING | CH0 | LANES     | CH1 | CH2 | TRACKER  | TDQ | G0  | SEARCH | G3  | G6  | OUT |
   | IB0 | F0  | operand   | F2  | F4  | SEQUENCER|     | G1  | ENGINE | G4  | G7  |     |
   | IB1 | F1  | registers | F3  | TRS | LOADER   |     | G2  |        | G5  | G8  |     |
   +-----+-----+-----------+-----+-----+----------+-----+-----+--------+-----+-----+-----+
   west: beam_*          south: reg_*, clk_*, rst_*, scan_*                     east: det_*

Data flows from west to east. Columns A (CH0, F0, F1, MY) and B (CH1, F2,
F3, R0) face the lanes from both sides. Column C (CH2, F4, TRS, MY) faces
the tracker band, and the lanes take CH2 and F4 data over column B on M6.
TDQ (R0) closes the tracker band on the east. G0 to G2 (MY) and G3 to G5
(R0) face the engine from both sides, and G6 to G8 (R0) stand behind G3 to
G5 with a pin channel. West and east pins stay below 0.95 of the die
height less the corner keep-out, so that they keep their places in the
strip revision. Macro halos are 2 um.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and M7 straps that are the block's supply pins, since the chip
grid takes M8 and M9. The grid leaves M6 tracks free over macro columns B
and C, which about 1,600 nets cross. The register files get M5 and M6
straps at twice the core's density, because all of a register file's
current enters through its thin M4 pins. The static drop is taken from
the crossings of the chip's M8 straps with the block's M7 straps, one M8
strap of each net every 21.6 um (integration notes, "Power grid").
scripts/feed_points.py writes those points into the sign-off
configuration from the grid settings.

The chip's lowest VSS strap lies 21.6 um above the core's south edge and
its lowest VDD strap 10.8 um, and at the north edge the nets change
places (8.1 um for VSS and 18.9 um for VDD in the base, 19.2 um for VSS
in the strip without the strap over its edge). The current of a band
between the edge and the nearest feed row can leave only one way, along
the block's M7 straps, which are already as wide as M7 allows. With one
M7 strap of each net every 10.8 um, the base's VSS straps under the lanes
lost 8.8 mV in M7 alone (1.91% in all, sign-off run 5). Each M7 strap
therefore has an edge strap of the same net beside it, 2.7 um to the
east, over the 23.2 um next to each core edge (a chip pitch and a strap
width, so that a whole M8 strap of each net crosses it wherever the chip's
rows fall). The edge straps join every M6 strap of their net below them
and double the M7 current path in those bands, at the cost of 3.6% of
the M7 routing tracks. They add 74 feed points on VDD and 76 on VSS.

Clock, scan and threshold voltages
----------------------------------

Each clock has one tree, entering at the middle of the south edge and
driven as a trunk to the centre. The macros' clock pins hang on the
register tree. Core insertion delay is at most 380 ps and skew at most 60
ps, including the macros' clock pins.

The upper levels of the core tree are laid out from the floorplan by
flow/clock_trunk.tcl, in both revisions, before the tree builder runs:

- The root buffer stands at the clk_core pin. The trunk runs straight
  north from it to the first branch point, just south of the macro that
  covers the core's centre (TDQ, so about y = 76.7 um in the base).
- The branch point drives one line for each band (ingest, lanes,
  tracker, search, output) along the branch row. Each line ends in the
  band's buffer at the band's edge that faces the trunk, with repeaters
  at most 70 um apart. The lines to the lanes and the ingest band cross
  columns C and B (and A) on M6, the lines to the search and output bands
  cross G0 (and G3 and G6). No line runs through another band's buffer.
- Each register, clock gate and spare flop hangs on the band nearest to it
  in x. The tree builder then builds each band's tree below its buffer
  and balances the bands against each other by adding delay on the lines,
  while the trunk's cells stay where the script put them.
- The trunk's nets are kept on M5 to M7 and are routed ahead of the
  signal nets, so that global and detailed routing follow the designed
  lines across the columns. They also carry the double-spacing rule.

After the routed repair, a register that an input port's path still
reaches with less than the 10 ps setup margin may take useful skew:
buffers beside it delay its clock, as long as it stays within 25 ps of
the registers' mean arrival, inside the 5% of the period that sign-off
allows registers on port paths, and within the 45 ps aim for the core
skew. The nets of the south and north pins under a macro column that
reaches the core's edge are held in the core margin, since a wire over
the column is one that the block's timing model does not see.

Every buffer of the clock trees is SLVT. With LVT buffers the designed
trunk put the core registers' mean arrival at about 363 ps at placement
(insertion 386 ps), because the trunk to the branch point and the lines
across the columns add stages that the free tree did not have. SLVT
buffers took that to 311 ps. They are about 1,000 of the block's 113,000
cells, so the SLVT share rises by under one point.

There are 16 scan chains: 14 in the core domain and one each in the stream
and register domains, stitched by placement. No chain ends on a
synchronizer's first stage. The scan ports are declared in the RTL, with
the outputs tied low until stitching.

Synthesis and repair choose among the RVT, LVT and SLVT cells by slack.
SLVT is kept to critical paths and must stay at or below 28% of the cells
(8.4% after synthesis, 7.6% at placement and 20.8% after routing in
layout run 8, since the timing repairs after placement take SLVT). RVT,
which leaks least, takes about two thirds of the cells, since most paths
have slack.

Spare cells
-----------

Both revisions carry islands of spare cells, so that a functional fix
found after the base layers are made can be done in metal alone. Each
island holds one cell of a tie and twelve spares:

===============  =========================  =====  =========================================
kind             cell                       count  fixes it serves
===============  =========================  =====  =========================================
nand2, nor2      NAND2x1, NOR2x1 (LVT)      2, 2   a register's address decode, a qualifier
                                                   gated into an enable, a reset value changed
                                                   from 0 to 1 (the synchronous reset term ORed
                                                   in, with an inverter), the terms of a compare
inv              INVx2 (LVT)                2      an inverted bit or select, the spare flop's
                                                   QN turned back into Q
ao22             AO22x1 (LVT)               1      a mux select or a second source for a field
                                                   (with an inverter for the select)
xor2             XOR2x1 (LVT)               1      a counter's limit or a compare changed bit by
                                                   bit, a parity or toggle bit
flop             SDFHx1 (LVT)               1      a flop added to a pipeline stage, a status or
                                                   sticky bit
nand2_slvt,      NAND2x1, NOR2x1, INVx2     1, 1,  a fix on a path near the period, such as the
nor2_slvt,       (SLVT)                     1      lanes' digit registers or the channel banks'
inv_slvt                                           write data
tie              TIELOx1 (RVT)              1      holds every input of the island low
===============  =========================  =====  =========================================

Count and spread. The core is cut into bins of 22 um. Every bin that holds
at least ten cells gets an island, and the rest of the 160 islands go one
at a time to the bin with the most cells per island. A bin's islands
stand at the centroids of equal shares of its cells, cut along its longer
side. That gives 2,080 cells (160 islands of 13), about 1.8% of the placed
cells, and puts islands where the logic is. Every register and every
signal pin of a macro must have a spare of each kind within 30 um
(Manhattan, centre to centre). No island stands in the 4 um gaps between
columns B and C and between TDQ and G0, which the column crossings need,
in the 6 um corridor of the clock trunk, or in the 6 um row along the
trunk's branch lines. The 20 um pin channel between G3 and G6 takes
islands like a band, for the pins of G6 that face it.

A fix costs what the kit's SS tables give. 30 um of M2 to M4 wire is
about 1.0 kOhm and 5 fF, and an LVT NAND2x1 that drives it and a flop's D
pin takes about 46 ps. With the wire into the spare and the extra load on
the driver before it, a gate put into a path 30 um away costs 67 to 81 ps
(60 to 74 ps with the SLVT spares), and an SLVT NAND2x1 beside the
endpoint still costs about 17 ps. A gate can therefore be put into a path
in metal only where the path has about 80 ps of setup slack at SS, or
less where a spare stands within a few um. The endpoints that have less
are counted in the record of each sign-off run, and a fix on them takes new
base layers or removes logic instead. The SLVT spares give about 7 ps
over LVT, for paths between about 60 and 80 ps of slack.

One island holds enough for a one-bit change: a flop and an inverter for
a new register bit, with an AO22 and an inverter to hold it on a stall, or
two bits of a compare (the XOR2, and the AO22 with two inverters). Where
the bands are one bin wide, such as the tracker band, two or three islands
lie within reach of a register, so a compare of up to about five bits
changes in metal. A whole register stage on a bus, such as the 64-bit
output, takes new base layers.

Threshold voltages. A metal fix cannot change a spare's implant, so three
of the twelve spares are SLVT, for fixes on paths within a few percent of
the period. The spares add 480 SLVT cells, 0.4 points of the block's SLVT
share (limit 28%).

Connection. Each island's tie drives every input of its spares, and the
spares' outputs are left open. The tie is an RVT TIELOx1, so that the
repair that gives each scan tie its own cell leaves it alone. All spares
and their tie nets are kept from sizing, buffering and removal. The spare
flop is on the clock of most registers in its bin, so that the tree
builder balances it and a fix that uses it disturbs no leaf of the tree.
That puts the flops near the ingest FIFO's write side on clk_stream and
those beside the register port on clk_reg. It is on no scan chain,
because it holds a constant. A fix that uses it can join it to the
nearest chain through its SI, SE and QN pins where the link's nets allow,
and otherwise leaves it off the chains ("Metal-only change 1"). Spares are named
``spare_<island>_<kind>_<n>`` and ties ``spare_<island>_tie``, so
``spare_*`` finds them all.

Flow. The islands go in after global placement and scan stitching, and
before port buffering and repair. Detailed placement then legalizes them.
The tree builder takes the spare flops as sinks. The repairs leave every
spare and tie as it is.

The strip revision keeps the base's spares, which are part of the routed
netlist that it starts from and that its frozen logic check compares with
its own. The strip's placement moves the same 160 islands into its own
logic by the same rule. scripts/check_spares.py reads a routed DEF,
reports the islands and their cells, and fails unless every island holds
the planned cells and every register and macro signal pin has each kind
within 30 um. It runs in CI on both revisions, and fails on the bad cases
in tests/cases.

After a metal-only change, a spare counts as free only while every input
is still on its island's tie (a flop's CLK on its clock tree) and its
output drives nothing, and the reach rule applies to the free spares
alone. A register may lose the free spare of a kind within the reach, but
must keep one within twice the reach (60 um); the check names every
register that has none within the reach. A spare flop that a change turns
into a register counts as a register. A macro's signal pins follow the
same rule, and the check counts by macro the pins that have none within
the reach.

Metal-only change 1
-------------------

Release 1.3 changed three behaviours of the register map
("Beamspace detector slice: interface", "Register port"): SEARCH resets
to 0x00000038, FIFO_PEAK clears only on a write with bit 0 at 1, and
STATUS[3] is the sticky DROP_SEEN. Release 1.2's base layers stood, so
both revisions took the change through their spares, in metal alone.
Release 1.4 is a new layout of both revisions from synthesis, so the
change below is the build of release 1.3 only. Its scripts stay in the
tree, outside the build and CI, and ``make eco`` runs
them at commit 76a4ed2.

Start. Each revision starts from its own routed database of release 1.2
exactly as released (commit 118db07), never from a rebuild by later
scripts. The project commits no routed database, so ``make eco`` builds
commit 118db07 again in a worktree of its own, with a clean environment,
and takes its final DEF and database only if both match the SHA-256 sums
that the release notes ("Beamspace detector slice: release 1.3", "Routed
databases of release 1.2") give for them. The rebuild gave the same bytes
on this machine in release run 3 and again here. A build that differs
stops the stage.

The patch. scripts/eco_patch.py reads the archived DEF and finds each
change point by name or by logic function. Registers keep their RTL
names through synthesis, and a net is found by its truth table over the
access registers (address, write, request, done) and the core reset
synchronizer. Each gate goes onto the free spare of its kind nearest to
the pins that it joins, and every net that the change touches must have
no wire on the held layers, because the router routes a touched net anew.
Where the first net of a function has such wire, another copy of it is
taken. The script then checks each changed function against the register
map on 4,096 random words, and writes the patch and a table of gates.

====  =============================  ==========  ==========================================
item  function                       spares      connection
====  =============================  ==========  ==========================================
C1    tenure[0] D = reset OR D       AO22        the core reset level into the D of
                                                 tenure[0], so the bit resets to 1
C2    clear term AND wdata[0]        NOR2        ~peak_decode NOR ~wdata[0] replaces the
                                                 address decode input of the gate that
                                                 forms "clear or reset" for FIFO_PEAK
C3    DROP_SEEN                      flop, AO22  next = (dropped AND not reset) OR (not
                                                 reset AND seen AND NOT clear), with the
                                                 dropped event's level from an inverter
                                                 beside its register
C3    clear                          NOR2, INV,  perform, STATUS decode, write and
                                     NAND2,      wdata[3], from the held access words
                                     NOR2
C3    read                           NAND2,      access_rdata[3] D = old D OR (perform AND
                                     NOR2, AO22  STATUS decode AND seen)
====  =============================  ==========  ==========================================

Twelve spares serve each revision: a flop, three AO22, five NOR2, one
NAND2 and two INV, all LVT. The dropped event's register stands about 130
um north of the register port, so one net of the change is that long, and
its path keeps over 170 ps of setup slack. Each revision's table of gates,
spares, islands, distances and the slack of each path before and after
the change at SS and FF is in its run record.

DROP_SEEN is a spare flop on clk_core, and it joins the core chain whose
flop stands nearest to it, in metal. Its SI takes the net that fed that
flop's SI, its SE the scan enable net of that flop, and its QN feeds that
flop's SI, so the chain grows by one flop and every flop after it on the
chain gains one inversion. Both nets must have no held wire. The patch
writes the changed chain list, and the scan check shifts a pattern through
every chain of the changed netlist against it. The new link is short, so
its hold in the shift mode rests on the clock tree's balance between the
two flops; the stage's timing of the shift mode covers it. Sign-off's
equiv and rtl checks match the flop to the RTL's drop_seen by its
next-state function, since they take renamed registers, and compare scan
in the functional mode only. The frozen check sees no cell added, moved or
removed.

Masks. The change may route on M1 to M4 and the cuts V1 to V3 alone, so
seven masks change: M1, V1, M2, V2, M3, V3 and M4. The stage holds V4 and
everything above it, the clock trunk's M5 to M7 among them. It fixes every
net that has wire there, and keeps the touched nets and every net within
10 um of their pins on M2 to M4, since the router moves sound wires to
make way. The frozen check of each sign-off holds base_layers, pins,
outline and the layers from V4 up against the archived DEF.

The stage. ``make eco`` (``REVISION=bsdet_strip`` for the strip) runs on
the archived database: the patch, incremental global routing, the wires
of the touched nets destroyed, detailed routing of the touched nets with
the held layers kept, and extraction as sign-off extracts. It then times
the gates of the change before (on the archived database) and after, and
the 100 worst endpoints of each mode and corner, as sign-off times them
(design review, R9-1), and fails on negative slack. No repair is needed,
and none would be possible without new cells. The layout stages run at 8
threads and the timing at 4, so a rerun gives the same bytes.


Revisions
---------

Two revisions ship. The base ``bsdet`` keeps the full outline of section
"Floorplan". ``bsdet_strip`` gives a band along the north edge to the
channel estimator, as an ECO on the signed-off ``bsdet`` database, and its
die is 19/20 of the base height or less. Everything below is the strip
revision's plan, as reviewed (doc/design_review.rst, R6-1 to R6-10).

Outline. The band is 39 rows of 0.27 um (10.53 um), the fewest whole rows
that reach one twentieth of the base height (10.341 um). The die keeps the
width and the south edge at y = 0, and the strip's sign-off configuration
holds its height (196.28 to 196.30 um) and area (81,192 to 81,194 um2) as
goals of its own, beside the locked width:

=========================  ====================  ====================
item                       ``bsdet``             ``bsdet_strip``
=========================  ====================  ====================
die                        413.64 x 206.82 um    413.64 x 196.29 um
core                       409.32 x 202.50 um    409.32 x 191.97 um
core rows                  750                   711
core area                  82,887 um2            78,577 um2
netlist at the floorplan   synthesized           base's routed, less its
                                                 trees and hold buffers
cells and macros           48,066 um2            50,758 um2
utilization there          57.99%                64.60%
=========================  ====================  ====================

The strip revision starts from the base's routed netlist. Its 810 clock
tree buffers and 8,555 hold buffers are taken out (layout run 12), because
the shorter core gets trees of its own and hold repair then pads for their
skew; the hold buffers that drive a port stay, so that each port keeps its
driver. The
utilization counts the base's setup repair, which is what the requirements'
65% describes: by the synthesized netlist alone the strip would be 61.2%.
The floorplan stage stops if the strip is off 65% by more than a point.

Pins. Every west, east and south pin keeps its layer, shape and position.
The base placed west and east pins below 0.95 of its height less the 5 um
corner keep-out. In the strip the keep-out counts from the lower corner,
so those pins must end at 196.29 - 5 = 191.29 um, and the highest one in
the base ends at 190.584 um. The 131 north pins (``load_*``, M5, 0.084 um
deep) keep their x, order and spacing over the lanes band (x 64.8 to 108.1
um, 0.333 um apart on average, which is no whole number of M5 tracks) and
move south by exactly 10,530 database units. scripts/strip_pins.py copies
the pins from the base's routed DEF, and scripts/compare_pins.py compares
the two revisions' DEFs pin by pin.

=====  =====  =====  =====  =====
edge   west   north  east   south
=====  =====  =====  =====  =====
pins   105    131    68     114
=====  =====  =====  =====  =====

Macro placement. Every bank keeps its place and orientation from the base,
found by instance name in the base's routed DEF, and the bands between the
columns are shared by the base's unit areas, so that bands and channels
are the base's too. A stack is 178.56 um high and every column still fits
the shorter core: columns A, B and C, flush with the south core edge, leave
13.41 um above them (23.94 um in the base), which carries the load port's
nets from the north pins to the loader in the tracker band. The centred
columns keep the base's y (the Gram columns 28.08 to 169.44 um, TDQ 75.6
to 122.4 um), so only the channels above them shrink. A first strip run
re-centred those columns and shared the bands by the routed netlist's own
areas, which moved column C 0.2 um west of its base place against the same
power grid. Detailed routing then left 73 violations on M6 at C's east pin
edge, where the base routed clean (strip layout run 1).

The lanes take the data of banks CH2 and F4 to the tracker side over
columns B and C, where only M6 runs east to west. Placement counts the
nets that cross both columns: 2,030 in the base (layout run 9) and 2,008
in the strip (strip layout run 4). Over the stacks M6 has 2,790 tracks in both revisions, less about 110
under the sparse M6 straps, so that demand is about 75% of them. The
channel above B and C falls from 23.94 to 13.41 um, so the whole section
at column B loses 165 of its 3,164 M6 tracks (5.2%), and M2 and M4, which
cross only in that channel, lose 44% of their tracks there. Placement aims
at 80% of each gcell's capacity. Detailed routing still starts with some
global-route overflow on M6 at the pin edges of columns B, C and G3 (8
tracks in the base and 26 in the strip), which it clears with no
violation in both revisions.

Power grid. The grid scripts are those of the base and find the banks by
name, so the grid is rebuilt for the shorter core: the same rails, M5 and
M6 straps at the same pitches and offsets from the core's south edge, and
M7 straps as supply pins at the same x. The chip's M8 straps keep their
pitch and offset from the block's south edge, so the strip revision has
every VDD strap of the base (y = 12.96 um + 21.6 k, k = 0 to 8) and the
VSS straps up to y = 174.96 um inside its core. The next VSS strap, at
y = 196.56 um and 1.6 um wide, overlaps the top 0.53 um of the strip's
die. With the M7 straps ending at the core's top, that strap fed nothing,
and the channel above columns B and C, 6 to 19 um above the last VSS row,
dropped 2.13% (strip sign-off run 1). The strip's M7 straps therefore run
on through the core margin to the die's north edge, where that strap
crosses them. Since layout run 13 the M7 edge straps of section "Floorplan"
cover the band under the channel from the core's own grid, and the
strip's VSS drop stays under 1.8% with or without the strap over its
edge, so the run-on is kept only as a further feed. Each revision has 416
feed points on VDD and 418 on VSS. The 2% is the block's own share,
measured from the feed points, and the chip grid's drop above them is the
chip's. scripts/feed_points.py writes the points for each revision from
its settings.

Clock. The base's trees are removed and built again with the base's
settings: one tree a clock from the middle of the south edge, the macros'
clock pins on the register tree, buffers at most 100 um apart. The base's
core tree has 9 levels, and its insertion delay is 341.3 ps at SS with the
macros' clock pins (clock check of layout run 8, 380 ps allowed), with a
mean of 294 ps at the registers at sign-off. The shorter core changes the
wire to the farthest sink by about 10 um, well under a ps, so the level
count decides. The clock check runs on the routed strip in CI and fails
above 380 ps of insertion or 60 ps of skew. Since release 1.2 the strip's
core tree gets the same trunk and band lines as the base's, laid out from
its own floorplan by the same script (section "Clock, scan and threshold
voltages").

Netlist. The base's scan chains stay as stitched, so the only changes are
new clock buffers, repair and hold buffers and sizes. Every optimizing
stage of the strip keeps the base's logic (no rebuilt cones, pin swaps or
merged ties). The strip's sign-off configuration compares its netlist with
the base's, and its logic and pin order with the base's routed database.
SLVT stays at or below 28% of the cells, counted at every stage.

Hand-off. The strip revision is handed over as the base is, with GDS, LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF, both modes' SDC and
the pin order, built by the same make targets with REVISION=bsdet_strip.

Unit boundaries
---------------

The top level ``bsdet`` connects the units as listed here. Every signal is
in the core domain unless said otherwise. A pulse lasts one cycle, and a
valid and ready pair transfers on a cycle in which both are high, with the
data held while valid is high.

**Ingest to sequencer (records).** ``record_valid`` and ``record_ready``
carry one record at a time. A marker record (``record_marker`` = 1) starts
a slot and carries the stream's slot number ``record_slot``, the
selection's slot number ``record_select_slot``, ``record_select_valid``
(the mask had 16 ones) and ``record_dropped`` (the stream side dropped the
slot's beats; no subcarrier records follow). A subcarrier record carries
``record_beams`` (selected beam r in bits 24 r, I low), the symbol-start
mark of its first beat and the bad-packet flag. The FIFO keeps a marker
as one word and a subcarrier as three, with a 2-bit kind and the two flags
per word in flip-flops beside the macros. The core side reads the next
record into a staging register while the lanes work, so a slot boundary
costs no frame. ``stream_in_reset`` (core domain) is high while the stream
side is in reset, and ``fifo_level`` is the FIFO level in words as the
core side sees it.

**Loader and sequencer.** The loader raises ``header_valid`` with
``header_slot`` and ``header_select_ok`` while a received header waits to
be consumed or discarded. ``blocks_written`` counts the blocks of the
active load written so far (it restarts at 0 with each header), and the
loader writes block b only while b < ``write_limit``. It takes a new
header only while ``header_accept`` is high and its selection offer has
been withdrawn (``select_ack`` low). ``load_consume`` binds the pending
load to the slot that starts, and the loader goes on writing its blocks.
``load_discard`` drops the pending load: the loader stops writing it and
drops words until load_first. ``write_limit`` and ``header_accept`` are
the sequencer's, from the order of updates above.

**Selection offer (loader to stream side).** ``select_req`` is a level that
rises once ``select_mask``, ``select_slot`` and ``select_valid`` hold the
pending load's selection, and stays high until that load is consumed or
discarded. The words have no reset. The ingest synchronizes it into the stream domain, answers it
by the kept rule of section "Slots and loads" (a newer offer waits for
next to be empty and then enters it), raises the acknowledge, and lowers
it once the request has fallen. The ingest returns ``select_ack``
synchronized into the core domain, with ``select_kept`` (held while the
acknowledge is high) telling whether the offer was kept, and shows
``select_ack`` low while its core half of the FIFO is held. The sequencer
discards a pending load whose offer was not kept, and a pending load that
is not newer than the last resolved marker, outside a marker wait. Each
such discard counts in ``BAD_LOADS``.

**Sequencer to lanes.** ``vector_start`` starts a vector frame with
``vector_beams`` and ``vector_tag`` when ``lanes_ready`` is high.
``lanes_done`` pulses with ``lanes_done_tag`` once that vector has made
its last channel and filter read. A frame starts in the cycle after the
previous frame's last cycle whenever a subcarrier is ready and its
conditions hold, because the lanes keep one finished vector in an output
register. The tag (``vec_tag_t``) carries the
slot generation, slot number, symbol, block, subcarrier in the block
(0 to 11), Gram buffer (``half``), and for tracked subcarriers the
tracker entry. ``lanes_ready`` is low during a frame, and at a frame's end only
while the output register still holds the vector of the frame before.

**Gram jobs.** ``gram_job_valid`` and ``gram_job_ready`` hand one job
(block, buffer) to the lanes, which pulse ``gram_job_done`` once the last
of its 8 columns is written. One job runs at a time. The lanes hold a
column write on ``gram_write_req`` (Gram bank 0 to 8, row, data) until the
engine pulses ``gram_write_grant`` in the cycle that it writes the bank.

**Channel store.** A lane read (``mf_read`` or ``mmse_read`` with bank and
row) in cycle t returns its data in cycle t + 1 and is never refused. The
Gram job, the tracker and the loader raise a request with bank, row (and
write data) and hold it until the grant, which the store gives in the
cycle that it drives the bank; read data follows in the next cycle. A
channel bank serves the lanes, then the Gram job, then the tracker, then
the loader; a filter bank the lanes, then the loader.

**Lanes to engine.** ``engine_valid`` and ``engine_ready`` carry a vector:
``engine_mf`` (layer l: I in bits 44 l, Q in bits 44 l + 22, 22 bits
each), ``engine_start`` (the start point as four code bits per layer, in
the order b0 to b3) and the tag. ``engine_empty`` is high when no vector
is in the engine or waiting at its input, and ``lanes_empty`` when no
vector is between a frame's start and that input. The sequencer's drain
waits for both.

**Engine and output stage.** ``alloc_ok`` is high while the output stage
has a free entry. The engine pulses ``alloc`` when it admits a vector and
keeps ``alloc_index`` with that vector. On leaving, the engine pulses
``result_valid`` with ``result_index``, the tag, the best vector's code
bits ``result_levels``, and for each bit j = 4 l + i its sign
``result_negative[j]`` (the cost difference was negative) and its
reliability in ``result_magnitude[6 j +: 6]``, and with the flips taken
and the local-minimum flag. The output stage inverts the negative bits
and packs the vector word.

**Tracker.** ``capture`` (a tracked vector starts in the lanes) stores the
vector's beams at its entry. ``decision_valid`` (a tracked vector leaves
the engine) stores its best vector's code bits at its entry. The
sequencer allocates entries in order, two to each block and symbol, the
first of them even, and queues job (block, first entry) on
``job_valid`` and ``job_ready``; the tracker holds up to 16 jobs and
pulses ``job_done`` after the last row write of each. ``flush``, given
only while the tracker is ``idle`` and the engine empty, clears its
entries after a slot ends early. The tracker reaches the channel banks
through the store's tracker request.

**Register port.** ``regs`` holds the configuration and the counters in
the core domain and counts one for each pulse on an ``event_*`` input.
