Beamspace detector slice: interface
===================================

This document gives what you see at the ports and registers of ``bsdet``,
fully enough to drive and check the block from outside. The arithmetic
behind the output values is in "Beamspace detector slice: specification".
``BLOCKS`` is 16 at the slice's 4 lanes, and ``N`` below is the register
``BLOCKS_IN_USE`` (reset value ``BLOCKS``).

Ports
-----

Every port is registered at the block boundary. Inputs are timed from a
BUFx2 driver and outputs into 10 fF.

==================  =====  ====  ==========  =====  ===============================================
port                dir    bits  clock       edge   use
==================  =====  ====  ==========  =====  ===============================================
clk_core            in     1                 south  core clock, 1.475 GHz
clk_stream          in     1                 south  stream clock, 983.04 MHz
clk_reg             in     1                 south  register clock, 200 MHz
rst_core_n          in     1     async       south  core domain reset, active low
rst_stream_n        in     1     async       south  stream domain reset, active low
rst_reg_n           in     1     async       south  register domain reset, active low
beam_tdata          in     96    clk_stream  west   four beams of a beat
beam_tvalid         in     1     clk_stream  west   AXI4-Stream valid
beam_tlast          in     1     clk_stream  west   last beat of a subcarrier
beam_tuser          in     6     clk_stream  west   slot and symbol marks, slot number
beam_tready         out    1     clk_stream  west   AXI4-Stream ready
load_data           in     128   clk_core    north  load word
load_first          in     1     clk_core    north  first word (header) of a load
load_valid          in     1     clk_core    north  valid
load_ready          out    1     clk_core    north  ready
det_tdata           out    64    clk_core    east   output beat
det_tvalid          out    1     clk_core    east   AXI4-Stream valid
det_tlast           out    1     clk_core    east   last beat of a vector
det_tuser           out    1     clk_core    east   beats of the first vector of a slot
det_tready          in     1     clk_core    east   AXI4-Stream ready
reg_req             in     1     clk_reg     south  access request, four-phase
reg_write           in     1     clk_reg     south  1 for a write
reg_addr            in     8     clk_reg     south  register index
reg_wdata           in     32    clk_reg     south  write data
reg_ack             out    1     clk_reg     south  access acknowledge
reg_rdata           out    32    clk_reg     south  read data, valid with reg_ack
scan_en             in     1     shift       south  scan shift enable
scan_in             in     16    shift       south  scan chain inputs
scan_out            out    16    shift       south  scan chain outputs
==================  =====  ====  ==========  =====  ===============================================

Port timing in the functional mode:

==============  ===========  ============  =============
interface       clock        input delay   output delay
==============  ===========  ============  =============
beam stream     clk_stream   400 ps        400 ps
load port       clk_core     305 ps        305 ps
output stream   clk_core     340 ps        340 ps
register port   clk_reg      2.0 ns        2.0 ns
scan            shift clock  2.0 ns        2.0 ns (shift mode)
==============  ===========  ============  =============

Port budgets count from the mean arrival of the clock at the block's
registers, since the chip balances the core clock without tuning.

Beam stream
-----------

A subcarrier is a packet of 16 beats, with beam_tlast on the last. Beat q
carries beams 4q to 4q + 3, beam 4q + k in beam_tdata[24k +: 24] with I in
the low 12 bits and Q in the high 12 bits. The block reads beam_tuser on
the first beat of a packet only:

========  ====================================================
bits      meaning
========  ====================================================
[0]       first subcarrier of a slot
[1]       first subcarrier of a symbol
[5:2]     slot number (its bit 0 in [2])
========  ====================================================

A slot is 14 symbols of 12 N subcarriers, in order of symbol, then block,
then subcarrier. A transfer takes place on a rising edge of clk_stream
with beam_tvalid and beam_tready high.

The block keeps the 16 beams whose bits are set in the slot's selection
mask, in increasing beam order. A packet that ends before beat 16 is
padded with zeros, and one without beam_tlast on beat 16 is cut there,
the beats up to its beam_tlast being dropped. Either is counted in
``BAD_PACKETS``.

beam_tready is low:

- while the stream domain is in reset, and while the FIFO is held after a
  reset of either domain (from a few stream cycles after a core reset
  begins);
- after the first beat of a slot, until a selection has been received
  from the loader (the first beat itself is taken);
- at a packet boundary, while the FIFO has fewer than four free words (a
  marker and a subcarrier).

Padded or cut packets of a slot that the stream side drops, and beats
dropped after a reset, are not counted.

The FIFO holds 128 words of 128 bits, that is 42 subcarriers.

Load port
---------

A load gives the channel, the MMSE filters and the beam selection of one
slot. It is one header word, marked by load_first, then 48 words for each
of the N blocks in use, in block order. A transfer takes place on a rising
edge of clk_core with load_valid and load_ready high.

Header word:

==========  ===============================================
bits        content
==========  ===============================================
[63:0]      selection mask, bit i for beam i
[67:64]     slot number
[127:68]    reserved, ignored
==========  ===============================================

Words of block b, each carrying one half of a 256-bit row (the first word
bits [127:0], the second [255:128]):

==========  ========================================================
words       content
==========  ========================================================
0 to 31     channel rows r = 0 to 15 (beam r): layer l in row bits
            [32l +: 16] (I) and [32l + 16 +: 16] (Q), 16-bit entries
            scaled so that H / 256 multiplies a unit symbol amplitude
32 to 47    filter rows j = 0 to 7 (column j of W): W[i][j] in row bits
            [32i +: 16] (I) and [32i + 16 +: 16] (Q)
==========  ========================================================

The mask must have exactly 16 ones. Otherwise it is refused and counted
in ``BAD_MASKS``, the load is still taken, and its slot is dropped with no
output.

The loader takes the header only when the previous load has been used by
its slot and fully written, and takes a block's words only when the
previous slot has finished that block. load_ready shows both, so an
estimator that sends the next slot's load during the current slot is held
block by block behind the lanes. A header must come within a slot of its
slot's first beat, or the stream is held.

After a core reset, and after a load is discarded, the loader drops words
until one with load_first. A word without load_first where a header is due
is dropped, counted once in ``BAD_LOADS``, and the loader again waits
for load_first. Words dropped while the loader waits for load_first are
not counted. load_first on a data word is counted in ``BAD_LOADS`` and the
word is taken as data.

Slot matching
-------------

The core runs slot S only with a load and a selection for slot S. Slot
numbers compare modulo 16: A is newer than B when (A - B) mod 16 is 1 to
7, and older when it is 8 to 15. At the first subcarrier of slot S:

============================================  ======================================
case                                          outcome
============================================  ======================================
no header received                            the core waits at the slot's first
                                              subcarrier, and the FIFO and then
                                              the stream are held behind it
load older than S                             the load is discarded (``BAD_LOADS``),
                                              the next header is awaited
load, selection and slot all S                slot S runs (``SLOTS``)
load S, selection refused or not for S        slot S is dropped, load S is used up
                                              (``DROPPED``)
load newer than S                             slot S is dropped, the load waits for
                                              its slot (``DROPPED``)
============================================  ======================================

A dropped slot gives no output. A slot whose next slot starts before all
its 14 x 12 N subcarriers have arrived ends early: the subcarriers that
arrived before the next slot's start are sent, and the missing ones are
lost (``ABORTED``). Subcarriers beyond 14 x 12 N before the next slot
start are dropped, and a symbol-start mark away from subcarrier 0 of a
symbol, or its absence there, is counted in ``FRAMING``. A surplus
subcarrier counts once in ``FRAMING``, whatever its marks.

Output stream
-------------

Each vector is four beats, sent in stream order, with det_tlast on the
fourth. det_tuser is 1 on the four beats of subcarrier 0 of symbol 0 of a
slot. A transfer takes place on a rising edge of clk_core with det_tvalid
and det_tready high. The 256-bit vector word is sent low beat first
(bits [63:0] first):

================  ==========================================================
bits              content
================  ==========================================================
[8:0]             subcarrier index in the symbol, 12 b + k
[12:9]            symbol, 0 to 13
[16:13]           slot number
[20:17]           flips accepted before the exit (t), 0 to 8
[21]              1 if the search stopped at a local minimum
[31:22]           zero
[32 + 28l +:28]   layer l = 0 to 7
================  ==========================================================

Layer field of 28 bits:

========  ================================================================
bits      content
========  ================================================================
[3:0]     hard bits b3..b0: b0 sign of I, b1 sign of Q, b2 I at +-3, b3 Q at +-3
[9:4]     reliability of b0
[15:10]   reliability of b1
[21:16]   reliability of b2
[27:22]   reliability of b3
========  ================================================================

A reliability is a max-log cost difference in units of 256 cost steps,
saturated at 63. The hard bits follow the 3GPP 16-QAM mapping, in which
the level of an axis is (1 - 2 b_sign)(2 - (1 - 2 b_mag)).

Register port
-------------

An access is a four-phase handshake on clk_reg. You set reg_addr,
reg_write and reg_wdata, then raise reg_req and hold all four until
reg_ack rises. reg_rdata is valid while reg_ack is high. You then lower
reg_req, and the block lowers reg_ack. reg_ack rises, with reg_rdata, at
the fifth clk_reg edge that samples reg_req high, and falls at the second
edge that samples it low. A write to a read-only register or field
completes normally with no effect. An index not listed reads 0, and a
write to it has no effect. Bits outside the listed fields read 0, and
writes to them have no effect. W1C marks a field that a write with its
named bit at 1 clears.

=====  ===============  ======  ==================  ==========================================
index  name             type    reset               fields
=====  ===============  ======  ==================  ==========================================
0x00   ID               RO      0xB5DE0410          [31:16] 0xB5DE, [15:8] lanes, [7:0] blocks
0x01   SEARCH           RW      0x00000038          [3:0] flip limit, 0 to 8 (larger writes
                                                    store 8); [6:4] tabu tenure, 0 to 7
0x02   TRACK            RW      0x0000010A          [3:0] step shift; [8] tracking enable
0x03   BLOCKS_IN_USE    RW      BLOCKS              [5:0] blocks carrying traffic, 1 to BLOCKS
                                                    (a value of 0 in [5:0] stores 1, a larger
                                                    one stores BLOCKS)
0x04   STATUS           RO,     0                   [0] a slot is running, from its start in
                        W1C                         the core until its last subcarrier enters
                                                    the lanes or it ends early; [1] a load
                                                    header is pending; [2] the stream side is
                                                    in reset (bits [2:0] RO); [3] DROP_SEEN, a
                                                    slot was dropped at its start (W1C on
                                                    bit 3)
0x08   VECTORS          RO      0                   vectors sent
0x09   SLOTS            RO      0                   slots run
0x0A   DROPPED          RO      0                   slots dropped at their start
0x0B   ABORTED          RO      0                   slots ended early
0x0C   BAD_PACKETS      RO      0                   packets padded or cut
0x0D   BAD_MASKS        RO      0                   refused selection masks
0x0E   BAD_LOADS        RO      0                   stale loads, missing and misplaced load_first
0x0F   FRAMING          RO      0                   surplus subcarriers and misplaced symbol marks
0x10   LANE_STALLS      RO      0                   cycles the lanes waited with a subcarrier ready
0x11   FIFO_PEAK        W1C     0                   [7:0] highest FIFO level in words (W1C on
                                                    bit 0)
0x12   FLIPS            RO      0                   flips accepted before the exit (t), summed
                                                    over vectors
=====  ===============  ======  ==================  ==========================================

Counters are 32 bits and wrap. The core reset clears them, FIFO_PEAK and
DROP_SEEN, and returns the configuration to its reset values. A stream or
register reset alone leaves all of them as they are.

``LANE_STALLS`` counts a core cycle when, in a running slot, a subcarrier
is at the lanes' input and does not start while the lanes are free or a
whole frame has passed since the last start. Waits for tracker and Gram
jobs, for a load's blocks, for tracker entries and for the output stage
all count. A marker's wait for a header and an early end's drain do not.

DROP_SEEN is set in the core cycle after a slot is dropped at its start
(the event that ``DROPPED`` counts), and ``DROPPED`` counts that drop one
core cycle later. DROP_SEEN stays set until a write to STATUS with bit 3
at 1 or a core reset clears it.

When a write takes effect: the search settings are taken by each vector as
it enters the engine, so vectors that enter after the write's acknowledge
use the new value and vectors in flight keep the old. The tracker settings
are taken at the start of each tracker job. ``BLOCKS_IN_USE`` is taken
with each load header, and the slot that uses the load runs with that
value. A write to FIFO_PEAK with bit 0 at 1, or to STATUS with bit 3 at 1,
clears the field in the core cycle in which the write is performed, before
its acknowledge. A write with that bit at 0 leaves the field as it is.
FIFO_PEAK follows the FIFO level again from the next cycle, so a later
read returns the highest level since the clear. DROP_SEEN reads 1 again
only after a later drop. Register accesses never stall the data path. A
register write during traffic is the one case in which the output depends
on timing: the new value applies from one vector on, in stream order, and
which vector that is depends on when the write lands.

When two events meet in one core cycle:

- A FIFO_PEAK clear wins over a new peak, which is taken in the next cycle.
- A drop wins over a DROP_SEEN clear, and DROP_SEEN stays set.
- A counter read returns the value before a same-cycle increment.
- A header, a tracker job or a vector that is taken in the cycle of a
  write to its setting takes the old value.
- Two events of one counter may count once or twice.
- A core reset wins over every other event.

Resets
------

Each reset pin is captured asynchronously, so a pulse as short as 0.5 ns
resets its domain. The domain's handshake outputs go inactive after the
third rising edge of its clock that follows the pin's fall, and its logic
enters reset at the fourth. Both leave reset after the fifth rising edge
that follows the pin's rise, so no transfer takes place before the
sixth. load_ready then rises at the seventh core edge, and beam_tready at
the eighth to the tenth stream edge (the later ones after pulses of a few
cycles or less), since the FIFO holds the stream side until both sides
have cleared it. Where the pin changes within a flip-flop's setup window
of an edge, each figure can be one edge later. A handshake output is
inactive from one edge before its logic enters reset until after it
leaves, so you never see a transfer accepted by logic in reset, and the
outputs change only on their own clock edges. A transfer that completes
between the pin's fall and the handshake drop is taken and then lost to
the reset.

=================  ==========================================================================
reset alone        effect
=================  ==========================================================================
rst_core_n         The core domain returns to its reset state: configuration and counters,
                   the loader (which then drops words until load_first), the lanes, the
                   engine, the tracker and the output stage. det_tvalid and load_ready go
                   low. The FIFO is cleared on both sides, the stream side drops beats until
                   the next slot start, and its selections are kept. A slot whose first beat
                   came before the reset, taken or held for its selection, has started and
                   gives no more output. Send the loads again from the oldest slot that may
                   not have started: a load for a slot that has started is discarded
                   (``BAD_LOADS``) and the loader takes the next header. The first slot whose
                   first beat comes after the reset runs once its load arrives.
rst_stream_n       The stream side returns to its reset state and both selections are
                   cleared. The FIFO is cleared on both sides. The slot in progress ends
                   early in the core (``ABORTED``), which frees its blocks for the next load.
                   The loader offers its pending selection again, and the stream side drops
                   beats until the next slot start. A packet cut by the reset stays cut: its
                   remaining beats, up to its beam_tlast, are dropped. When rst_core_n is
                   also low for 8 stream cycles or more of the reset (as at power-up), the
                   next beat is taken as a packet's first.
rst_reg_n          The register side returns to its reset state and reg_ack goes low. An
                   access in progress is dropped on the register side. Configuration and
                   counters, which live in the core domain, are kept.
=================  ==========================================================================

During a core reset a register access that the core has not yet
performed waits, and completes once the core is out of reset. One that
it performed before the reset is not performed again: it completes,
during the reset or after it, with the word read before the reset, and
the reset undoes a write. After rst_reg_n alone during an access, the
core may or may not have performed it.

A core reset in the middle of a vector on the output stream cuts it: the
beats already sent stand without det_tlast, and the vector is lost. A
stream reset after a slot's last beat, while part of the slot is still in
the FIFO, loses that part, and the slot counts as ended early.

When requests meet
------------------

===============================================  =============================================
requests                                         outcome
===============================================  =============================================
tracker writes a channel row that the lanes      cannot happen: a tracker job of block b waits
read                                             until the lanes have finished b in its symbol,
                                                 and the next symbol of b waits for the job
Gram refresh writes against engine reads of      the engine reads first, the refresh write waits
the same Gram bank                               for a free cycle; the two buffers of a block
                                                 lie in different banks, and a refresh never
                                                 writes the buffer that vectors in flight read
loader writes a block still in use               cannot happen: the load's words for block b
                                                 wait (load_ready low) until the previous slot
                                                 has finished b
two memory requests on one channel bank          lanes, then Gram job, then tracker, then loader;
                                                 the order changes timing only
register write during traffic                    takes effect at one core cycle, as above
selection hand-over at a slot boundary           the stream side uses the selection for its own
                                                 slot number, whenever it arrived; a late one
                                                 holds the stream at the slot's first beat
===============================================  =============================================
