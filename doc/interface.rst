.. ==========================================================================
.. interface.rst  Ports, registers and formats of Augershell-HDISP
.. ==========================================================================

==============================
Augershell-HDISP Interface
==============================

1 Overview
==========

Augershell-HDISP is the header dispatcher of one match-action pipeline. This
document gives everything that is seen at the ports of ``hdisp_top`` and
``hdisp_slice``: signals, formats, registers, latencies and the outcome
wherever two requests meet on one slot, bank write port, credit counter or
ring register. It is written so that a testbench can be built from it alone.

The main parameter is ``NUM_CONTAINERS`` (NC), 12 in this release, chosen at
the first synthesis so that the whole block comes nearest its planned cell
count. The vector width VW is 32 x NC + 64, 448 bits. Every figure below is
for NC = 12 unless it is given as a formula.

Every valid/ready link transfers one word on each rising edge of its clock at
which both valid and ready are high. A sender holds valid and its data until
the transfer. Every ready that this block drives is a register output. All
core-domain signals are synchronous to ``clk``, all ring signals to
``ring_clk``.

2 Formats
=========

2.1 Header beat
---------------

A header arrives as one or two beats. The beat fields are listed below.

========================  =====  ==================================================
Field                     Bits   Meaning
========================  =====  ==================================================
``hdr_data[32w+31:32w]``  512    word w of the beat (w = 0 to 15)
``hdr_side[63]``          1      first-beat mark, set on the first beat of a packet
``hdr_side[62:48]``       15     ignored
``hdr_side[47:0]``        48     sideband fields, copied from the first beat
``hdr_last``              1      last beat of the packet
========================  =====  ==================================================

The parser sees a header of 32 words. The first beat gives words 0 to 15 and
the second beat words 16 to 31. A word beyond the received beats reads as
zero, never as data of an earlier packet. A packet has at most two beats: a
second beat without ``hdr_last`` is taken as the last beat and sets the
protocol error bit of the top status register.

A beat without the first-beat mark that arrives while the parser expects a
first beat is accepted and discarded, and sets the discard bit of the top
status register. This drops the rest of a packet that a core reset cut. A
beat with the first-beat mark that arrives where a second beat is expected
ends the previous packet as a one-beat packet and starts a new one, and sets
no status bit.

2.2 Header vector
-----------------

The header vector is VW bits wide. Container i occupies bits 32i+31 to 32i,
and the metadata occupies the top 64 bits (``vec[VW-1:VW-64]``, written
``meta`` below).

==========  ====================================================================
meta bits   Meaning
==========  ====================================================================
3:0         class, from the parse
7:4         pass count: 0 from the parser, incremented (saturating at 15) by the
            merge arbiter on every recirculated vector it issues
8           past end: the parse read a key or container word beyond the
            received words
9           no accept: the walk took four states without reaching an accepting
            state
10          two beats: the packet had two beats
15:11       zero
63:16       ``hdr_side[47:0]`` of the first beat
==========  ====================================================================

2.3 Slot word
-------------

A slice stores a slot word of 320 bits: the eight containers that its class
table selects and the metadata. Bits 32k+31 to 32k (k = 0 to 7) hold
container ``sel[class][k]`` of the vector, and bits 319 to 256 hold ``meta``.
Macro m of a bank (m = 0 to 4) holds bits 64m+63 to 64m.

A slot id is 7 bits: bit 6 is the bank and bits 5 to 0 the row.

3 Parser
========

The parse table has 16 states. Each state's entry holds the fields below.

==================  =====  ======================================================
Field               Bits   Meaning
==================  =====  ======================================================
``key_off``         6      key offset in 16-bit half-words from the header base
``key_mask``        16     mask applied to the key before comparison
``match0``          16     first compare value
``match1``          16     second compare value
``valid0``          1      enables the first comparison
``valid1``          1      enables the second comparison
``next0``           4      next state on a match with ``match0``
``next1``           4      next state on a match with ``match1``
``next_default``    4      next state when neither comparison matches
``adv``             5      words from this header's base to the next header's
``fill_word``       5      word offset, from the base, of the first field to copy
``fill_base``       5      first container filled by this state
``fill_count``      5      number of containers filled by this state
``class``           4      class of a parse that ends in this state
``accept``          1      the parse ends in this state
==================  =====  ======================================================

The walk for one header is as follows. It starts in state 0 with base 0. In
step j (j = 0 to 3), with state S and base B:

1. Containers i with ``fill_base`` <= i < ``fill_base + fill_count`` and
   i < NC take word ``B + fill_word + (i - fill_base)``. A later step
   overwrites the containers of an earlier one.
2. If ``accept`` is set or j = 3, the walk ends. The class is that of state S,
   and meta bit 9 is set if ``accept`` is clear.
3. Otherwise the key is half-word ``2B + key_off`` (half-word h is bits
   16(h mod 2)+15 to 16(h mod 2) of word h/2) ANDed with ``key_mask``. The
   next state is ``next0`` if ``valid0`` is set and the key equals
   ``match0``, else ``next1`` if ``valid1`` is set and the key equals
   ``match1``, else ``next_default``. The next base is ``B + adv``.

A container that no step fills is zero. A key or container word whose index
is 32 or more, or beyond the received beats, reads as zero and sets meta
bit 8, even when a later step overwrites that container. Containers of index
NC or more are never read and never set meta bit 8. A key is read only when
the walk goes on from that step.

The walk always takes four cycles, also when it accepts in an earlier step,
so the latency does not depend on the parse path.

The walk is pipelined. One header is accepted every two cycles, and headers
leave the parser in arrival order. ``hdr_ready`` is a register output. It is
high when ``run`` is set, the core is out of reset and one of the four header
buffers, each held from a packet's first beat until its vector is extracted,
will be free at the next edge.

4 Timing of the Data Path
=========================

4.1 Latency
-----------

Cycle n ends with clock edge n. Cycle 1 is the cycle whose edge accepts the
last beat of a header (``hdr_valid``, ``hdr_ready`` and ``hdr_last`` high).
With every credit available and no contention, the steps fall as below.

=======  ==========================================================
Edge     Step
=======  ==========================================================
1        last beat registered at the pins
2 to 5   parse steps 0 to 3
6        container extraction register
7        merge arbiter and spine register
8        slice input register and class table read
9        crossbar and allocator into the write registers
10       macro write edge in every slice
=======  ==========================================================

The macro write edge is edge 10, so the write latency is 10 cycles. The
specification's limit is 11 cycles. The read link shows the slot 2 edges
after its write edge when its read queue is empty and its skid buffer can take
it: ``me_rd_valid`` is first high in the cycle after edge 12, and is sampled
at edge 13. A testbench measures the write latency as the number of edges from
the accepting edge to the edge that first samples ``me_rd_valid`` high, minus
3, plus 1 for the accepting cycle itself.

4.2 Rate
--------

The merge arbiter issues at most one vector every two cycles. With new headers
only, enough credits and a match engine that releases every slot, the block
sustains one vector every two cycles.

5 Top-Level Ports
=================

The ports of ``hdisp_top`` are listed below. S is 0 to 7, one match engine for
each slice. Scan ports serve only the shift mode.

==================  =====  =====  ===========================================
Port                Dir    Width  Meaning
==================  =====  =====  ===========================================
``clk``             in     1      core clock, 943 ps
``ring_clk``        in     1      ring clock, 4.0 ns, asynchronous to ``clk``
``rst_n``           in     1      core reset, active low, asynchronous
``ring_rst_n``      in     1      ring reset, active low, asynchronous
``hdr_valid``       in     1      header beat valid
``hdr_ready``       out    1      header beat ready
``hdr_last``        in     1      last beat of the packet
``hdr_data``        in     512    beat data
``hdr_side``        in     64     beat sideband
``recirc_valid``    in     1      recirculated vector valid
``recirc_ready``    out    1      recirculated vector ready
``recirc_vec``      in     VW     recirculated vector
``meS_rd_valid``    out    1      read link valid, from slice S
``meS_rd_ready``    in     1      read link ready
``meS_rd_slot``     out    7      slot id
``meS_rd_data``     out    320    slot word
``meS_wb_valid``    in     1      write-back valid, to slice S
``meS_wb_ready``    out    1      write-back ready
``meS_wb_slot``     in     7      slot id
``meS_wb_release``  in     1      release the slot, drop the data
``meS_wb_data``     in     320    slot word
``ring_in_valid``   in     1      ring byte valid
``ring_in_data``    in     8      ring byte
``ring_out_valid``  out    1      ring byte valid
``ring_out_data``   out    8      ring byte
``scan_en``         in     1      scan shift enable
``scan_in``         in     10     scan chain inputs
``scan_out``        out    10     scan chain outputs
==================  =====  =====  ===========================================

The match-engine ports of ``hdisp_top`` are the slices' own ports behind a
buffer, so section 7 applies to them unchanged. Scan chains stay within one
clock domain. Chains 0 to 3 of the top pass through chains 0 to 3 of every
slice and chain 4 through chain 4 of every slice (ring_clk). Chains 5 to 8
hold the top's own clk flops and chain 9 its ring_clk flops.

6 Slice Ports
=============

The ports of ``hdisp_slice`` are listed below. ``rst_n`` and ``ring_rst_n``
of the slice are synchronous resets that the top distributes from its
synchronizers.

==================  =====  =====  ===========================================
Port                Dir    Width  Meaning
==================  =====  =====  ===========================================
``clk``             in     1      core clock
``ring_clk``        in     1      ring clock
``rst_n``           in     1      core reset, active low, synchronous to clk
``ring_rst_n``      in     1      ring reset, active low, synchronous to ring_clk
``sp_valid``        in     1      spine vector valid, no back-pressure
``sp_recirc``       in     1      the vector is a recirculated one
``sp_vec``          in     VW     spine vector
``crd_new``         out    1      one credit for a new vector
``crd_rec``         out    1      one credit for a recirculated vector
``me_rd_valid``     out    1      read link valid
``me_rd_ready``     in     1      read link ready
``me_rd_slot``      out    7      slot id
``me_rd_data``      out    320    slot word
``me_wb_valid``     in     1      write-back valid
``me_wb_ready``     out    1      write-back ready
``me_wb_slot``      in     7      slot id
``me_wb_release``   in     1      release flag
``me_wb_data``      in     320    slot word
``ring_in_valid``   in     1      ring byte valid
``ring_in_data``    in     8      ring byte
``ring_out_valid``  out    1      ring byte valid
``ring_out_data``   out    8      ring byte
``scan_en``         in     1      scan shift enable
``scan_in``         in     5      chains 0 to 3 on clk, chain 4 on ring_clk
``scan_out``        out    5      chain outputs
==================  =====  =====  ===========================================

7 Slots, Credits and Links
==========================

7.1 Credits
-----------

Each slice has two banks of 64 slots. For bank b, U[b] counts its free slots
that are not promised, and P[b] its promised slots, so the free slots of bank
b number U[b] + P[b]. After reset U[b] = 64 and P[b] = 0.

A slice grants at most one credit per cycle, as a one-cycle pulse on
``crd_new`` or ``crd_rec`` (never both). It may grant a recirculated credit
when some U[b] > 0 and fewer than 16 recirculated credits are outstanding, and
a new credit when some U[b] > T_new and fewer than 16 new credits are
outstanding. A credit is outstanding from its grant until a vector of its
class arrives on the spine. When both kinds may be granted, the slice
prefers the kind that it did not grant last, starting with recirculated after
reset. Each grant promises one
slot in the bank with the larger U[b] (bank 0 on a tie), so U[b] falls by one
and P[b] rises by one.

T_new is 0 in revision A. In revision B it is 4 while ``reserve_en`` is set,
so the last four unpromised slots of a bank are left for recirculated
vectors. The comparison uses U[b] as it will be after the current cycle's
grant, so the reserve stays at four.

7.2 Spine and slot allocation
-----------------------------

A spine vector (``sp_valid`` high for one cycle) consumes one outstanding
credit of its class (``sp_recirc``). Spine vectors are at least two cycles
apart. A vector that arrives without an outstanding credit of its class is a
protocol error: the slice drops it and sets its status error bit.

The allocator chooses a bank with P[b] > 0, preferring one whose write port
no write-back wants in that cycle (the write-back at the head of the skid
buffer without release wants its bank, even if its slot check will drop it), and bank 0 if both qualify alike. It takes
the lowest free row of that bank, marks the slot writing, and writes the slot
word at the next edge. P[b] falls by one. The slot is queued for read in the
cycle after its write edge.

7.3 Read link
-------------

Queued slots leave on the read link in the order they were queued, one per
transfer, with ``me_rd_slot`` and the slot word on ``me_rd_data``. A slot is
at the match engine from the transfer on. The link has a two-entry skid
buffer, so ``me_rd_ready`` low stalls the link without losing a slot. While
slots are queued, the link delivers one slot in every cycle in which
``me_rd_ready`` is high, in any pattern of ready.

7.4 Write-back link
-------------------

A write-back names a slot, gives 320 bits of data and a release flag.

* A write-back to a slot at the match engine without release writes the data
  to the slot. The slot is then queued for read again after its write edge,
  behind the slots already queued.
* With release, the data is dropped and the slot becomes free, so U[b] rises
  by one.
* A write-back to a slot that is not at the match engine is dropped, and sets
  the sticky write-back error bit of the slice status register.

When a spine slot and a write-back slot are written at the same edge, the
spine slot is queued for read first.

The spine has priority on a bank's write port. A write-back that needs the
same bank's write port in the same cycle as a spine vector waits exactly one
cycle. Because spine vectors are at least two cycles apart, it then goes
ahead. A write-back accepted at edge w with the skid buffer empty is at its
head in the next cycle and, with data, writes its slot at edge w + 2, or
w + 3 when it waits for the spine, so with the read queue empty
``me_rd_valid`` is first sampled high at edge w + 5. ``me_wb_ready`` falls
only while the two-entry skid buffer is full.

7.5 Order where requests meet
-----------------------------

The outcomes where requests meet on one resource are listed below.

==================================================  ================================================
Case                                                Outcome
==================================================  ================================================
spine vector and write-back want one bank's port    spine writes, the write-back waits one cycle
spine vector and write-back want different banks    both write in the same cycle
two vectors for one free slot                       impossible: one spine vector per cycle
write-back release and a grant in one cycle         the grant uses U[b] before the release;
                                                    the release counts from the next cycle
write-back to a slot being written or queued        dropped, error bit set
new and recirculated credit both possible           the kind not granted last, recirculated first
status bit set and cleared by a write at once       the set wins
credit counter at the top: grant and issue at once  both take effect, the count is exact
ring write and core use of one register             the write takes effect at one edge; the core
                                                    sees the old value before it and the new after
class table write and a spine vector                a vector registered at the slice input at the
                                                    write edge uses the old selects
parse-table write during a header's walk            the vector may use any mix of the old and new
                                                    fields of the states it reads
==================================================  ================================================

8 Merge Arbiter
===============

The merge arbiter keeps a new and a recirculated credit counter for each
slice, 16 counters of 0 to 16. A vector of a class is issued only when all
eight counters of its class are non-zero, and issuing decrements all eight.
The arbiter issues at most one vector every two cycles. When a new and a
recirculated vector are both eligible, it alternates between them, starting
with the recirculated one. The preference changes only in a cycle in which
both were eligible. A vector is eligible at an edge when it waits at the
arbiter, every counter of its class is non-zero and no vector was issued at
the edge before. While the ``run`` bit is clear nothing is
accepted: ``hdr_ready`` and ``recirc_ready`` stay low.

The recirculation port has a two-entry skid buffer at the east edge.
``recirc_ready`` is a register output. It is high when ``run`` is set, the
core is out of reset and the skid buffer will have a free entry at the next
edge. From the skid buffer a vector crosses the die to a buffer of three
entries beside the merge arbiter (Augershell-HDISP Specification, section
5.3). Recirculated vectors are issued in the order they were accepted, each
exactly once, with its pass count incremented. A vector accepted at edge t is
eligible for issue from edge t + 3 when nothing is ahead of it and the east
side holds a credit (Augershell-HDISP Specification, section 5.3, gives each
edge of the hop). When a new and a recirculated vector are both eligible at
one edge, the rule of alternation above decides. With recirculated vectors
alone at the port, the sustained rate is one vector every two cycles.
``recirc_ready`` falls when the skid buffer fills, which happens whenever
recirculated vectors arrive faster than the arbiter issues them: a burst
faster than one every two cycles, new headers taking alternate issues, or
slice credits running out. Clearing ``run`` stops acceptance only, and
vectors already accepted are still issued.

9 Ring
======

9.1 Frames
----------

The ring is byte wide. A frame is exactly 16 bytes on 16 consecutive cycles
with valid high, and frames are separated by at least one cycle with valid
low. The bytes of a frame are listed below.

=========  ================================================================
Byte       Meaning
=========  ================================================================
0          hop count
1          command: 0x01 write, 0x02 read, any other value is an error
2          register address, bits 15 to 8
3          register address, bits 7 to 0
4 to 7     write data, least significant byte first
8 to 10    gap, passed unchanged
11 to 14   read data, least significant byte first, filled by a read
15         status: 0x00 as sent, 0x01 done, 0x02 busy, 0x03 error
=========  ================================================================

Every node decrements the hop count by one, modulo 256, as the frame passes.
A node executes a frame that reaches it with hop count 0, so node k executes
frames sent with hop count k. The top is node 0 and slice S is node S + 1.
The addressed node writes the status byte, and on a read the read data.
Bytes it does not fill pass unchanged. A frame leaves ``ring_out`` with its
hop count reduced by 9.

The status is done when the access took effect, busy when the core side of
the node was in reset or still answering the previous frame (the access has
no effect), and error for an unknown command or address (no effect). An
unknown address during a core reset is answered busy, an unknown command
always error. A write to a read-only register is answered done and has no
effect. On a frame answered busy or error, bytes 11 to 14 pass unchanged.
``clk`` must run while a frame is on the ring. Each frame then gets exactly
one answer, and an access answered busy never takes effect later. A frame
that meets a stopped ``clk`` may be answered busy and take effect later, and
a read may be answered done with bytes 11 to 14 as sent.
At the specified clocks the answer returns about four ring cycles after the
request, so frames one idle cycle apart to one node are all answered.

9.2 Latency and resets
----------------------

Each node holds a frame for one ring cycle. A byte presented at
``ring_in`` in ring cycle n is presented at ``ring_out`` in cycle n + 11: the
pin register, the top node, the eight slices and the output register.

A node forwards nothing while it is in ring reset. When it leaves reset it
forwards nothing until its input has been idle for one cycle. A node's input
that is idle in its last reset cycle counts, so a frame that starts in the
first cycle after the release latency is taken, and a frame cut by a reset is
dropped whole.

Count the first ``ring_clk`` edge that samples ``ring_rst_n`` high as edge
1. The ring domain's reset is released after edge 4, or after edge 5 when
the synchronizer resolves late, and a frame may start at ``ring_in`` in the
cycle after edge 6. The core domain is released in the same way, counted in
``clk`` edges from the first edge that samples ``rst_n`` high. A reset takes
hold at most 5 edges after its pin falls. ``rst_n`` and ``ring_rst_n`` must
be held low for at least 8 cycles of their clocks, with the clocks running.

10 Resets
=========

A core reset alone clears slots, credits, counters, in-flight headers and
vectors, status bits and the ``run`` bit. Configuration registers (parse
table, class tables, ``reserve_en``) have no reset and keep their values.
While the core is in reset, ``hdr_ready``, ``recirc_ready`` and every
``me_wb_ready`` are low and every ``me_rd_valid`` is low. Each slice starts
granting credits only after its reset has ended, and the top counts them from
zero. Traffic resumes once ``run`` is set again. The match engines and the
recirculation source share the core reset: a match engine drops every slot
it holds when ``rst_n`` is asserted and owes no write-back afterwards.

A ring reset alone clears the ring nodes and the handshakes between the ring
and the core, and leaves traffic and configuration untouched. A frame in
flight is lost.

11 Registers
============

A status bit is set within two ``clk`` edges of the edge that accepts the
beat or write-back that causes it.

11.1 Top (node 0)
-----------------

The top's registers are listed below. Addresses are register numbers and
every register is 32 bits.

============  ======  ==========================================================
Address       Access  Contents
============  ======  ==========================================================
0x0000        RW      bit 0 ``run``; cleared by core reset
0x0001        RW1C    status: bit 0 discarded beat, bit 1 second beat without
                      ``hdr_last``; cleared by core reset
0x0100+4s+0   RW      state s: ``key_off`` [5:0], ``adv`` [10:6], ``fill_word``
                      [15:11], ``fill_base`` [20:16], ``fill_count`` [25:21],
                      ``class`` [29:26], ``accept`` [30]
0x0100+4s+1   RW      state s: ``key_mask`` [15:0], ``match0`` [31:16]
0x0100+4s+2   RW      state s: ``match1`` [15:0], ``next0`` [19:16], ``next1``
                      [23:20], ``next_default`` [27:24], ``valid0`` [28],
                      ``valid1`` [29]
============  ======  ==========================================================

Unused bits read as zero. Any other address gives the error status.

11.2 Slice (node S + 1)
-----------------------

The slice's registers are listed below.

=============  ======  =========================================================
Address        Access  Contents
=============  ======  =========================================================
0x0000         RW      bit 0 ``reserve_en`` (no reset)
0x0001         RW1C    status: bit 0 write-back error, bit 1 spine vector
                       without credit; cleared by core reset
0x0002         RO      U[0] [6:0], U[1] [14:8], P[0] [22:16], P[1] [30:24]
0x0100+2c+0    RW      class c: selects 0 to 3, one byte each (bits 8k+3 to 8k
                       hold select k for NC = 12, the rest read as zero)
0x0100+2c+1    RW      class c: selects 4 to 7, likewise
=============  ======  =========================================================

Unused bits read as zero.

A select names a container, 0 to NC-1, in the low log2(NC) bits of its byte,
rounded up. A select of NC or more gives a zero container. Any other address
gives the error status.
