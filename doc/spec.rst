.. ==========================================================================
.. spec.rst  Specification, floorplan and clocking of Augershell-HDISP
.. ==========================================================================

==================================
Augershell-HDISP Specification
==================================

1 Design
========

1.1 Block
---------

Augershell-HDISP is the header dispatcher of one match-action pipeline. It
takes packet headers from the packet buffer, cuts each header into a header
vector, merges new vectors with vectors recirculated from the last stage and
delivers each vector to eight slices, one for each match-action stage. A
slice keeps its stage's part of a vector in a slot and serves its match
engine over a read link and a write-back link. Configuration reaches all
units over a byte-wide register ring.

The block is built in ASAP7 in two levels. The top level ``hdisp_top`` holds
the parser, the merge arbiter, the spine and ring node 0. The partition
``hdisp_slice`` is hardened once and placed eight times, as ``u_slice0`` to
``u_slice7``. Ports, formats, registers and the outcome wherever requests
meet are specified in Augershell-HDISP Interface. This document gives the
design behind them, its budgets and its physical plan.

The sizing parameter is ``NUM_CONTAINERS`` (NC), with 12 to 20 accepted. It
was set after the first synthesis to come nearest the whole block's 177,000
cells. The planned sizes and the counts of the first synthesis are listed
below (Yosys and ABC on the RVT slow-corner libraries, before scan, buffering
and the clock tree; the top without its port buffers).

================  =========  ============  ============  ============  ===========  ============
Level             Instances  Cells (plan)  NC = 16       NC = 12       SRAM macros  Cell ceiling
================  =========  ============  ============  ============  ===========  ============
``hdisp_slice``   8          20,000 each   22,782 each   21,157 each   10 each      40,000
``hdisp_top``     1          17,000        28,153        25,433        none         34,000
Whole block                  177,000       210,409       194,689       80
================  =========  ============  ============  ============  ===========  ============

Every count lies above the plan, and NC = 12 comes nearest it, so NC is 12
in this release. The top also holds about 6,340 port buffers at NC = 12 (the
header, recirculation, match-engine, ring and scan ports), and more
registers than planned because four 1024-bit header buffers keep one header
every two cycles through the four-step walk. The estimates are corrected from
these counts, not met by padding or by cutting function.

=========

A header vector is 32 x NC + 64 bits (448 for NC = 12): NC containers of 32
bits and 64 bits of metadata on top. A slot word is 320 bits: the eight
containers that the class table selects and the metadata. Macro m of a bank
holds bits 64m+63 to 64m, and a slot id is 7 bits (bank, row). A ring frame
is 16 bytes with a hop count, a command, a 16-bit register address, 32 bits
of write data, 32 bits of read data and a status byte. The bit-level formats
are given in Augershell-HDISP Interface, sections 2 and 9.1.

3 Protocol
==========

3.1 Credits and Slots
---------------------

Credits are promised per bank. U[b] counts the free, unpromised slots of bank
b, and P[b] its promised slots. A slice grants at most one credit a cycle. A
recirculated credit needs some U[b] > 0, a new credit some U[b] > T_new, and
each class may have at most 16 credits outstanding. Each credit is promised
in the bank with more unpromised slots. T_new is 0 in revision A. A vector on
the spine consumes one promise in the bank it is written to, and a release
returns its slot to U[b]. The full rules, with the order where a grant and a
release meet, are given in Augershell-HDISP Interface, section 7.

Because spine vectors are at least two cycles apart, a write-back that
collides with a spine write on one bank's port waits one cycle and then goes
ahead. Promising in the bank with more unpromised slots keeps both banks
open to the allocator in most cycles, so collisions stay rare.

3.2 Read and Write-Back
-----------------------

A slot reaches the match engine through the read link in queue order and
stays there until the engine writes it back. The engine may write back the
data, which queues the slot again behind the slots already queued, or release
it. The engine owns the slot from the read transfer to its write-back, and
the slice touches no slot while the engine owns it.

3.3 Model Checking
------------------

The credit, slot and recirculation protocol is checked with two Murphi
models, run by ``make model`` (rumur, C compiled with ``-O2 -mcx16``, two
threads, 300 s time-out per run). The message model holds the merge
arbiter's credit counters, one slice with two banks, its match engine and the
recirculation skid, and every step is one message handled atomically. A
message that the receiving state does not expect fails the run. The cycle
model holds one slice's allocator and scoreboard clock by clock: free map,
slot states, U and P per bank, outstanding credits per class, the revision B
flops, the write registers, the read queue, the read address register and
read skid, and the write-back skid. Its environment is the top's credit
counters and a match engine that may hold, write back or release any slot it
has read and may drop ``me_rd_ready`` in any cycle.

3.3.1 Sizes and Results
~~~~~~~~~~~~~~~~~~~~~~~

The banks are cut down so that every run ends within the time-out. The
reserve is scaled to one row, and the scaling keeps the two rules that matter
at full size: a new credit never leaves a bank with fewer unpromised rows
than the reserve, and a bank with every recirculated credit parked on it
still has more unpromised rows than the reserve (see 3.3.3). The runs and their
results are listed below.

==============  ======  ========================  ==========  ========  ======
Run             Model   Size                      States      Time      Result
==============  ======  ========================  ==========  ========  ======
msg_rev_b       msg     2 x 2 rows, 1 credit      2,253,050   60 s      pass
msg_rev_a       msg     as above, T_new = 0       4,941,458   135 s     pass
cycle_rev_b     cycle   2 x 2 rows, 2 credits     383,641     31 s      pass
cycle_rev_a     cycle   as above, T_new = 0       784,141     62 s      pass
cycle_rows3     cycle   2 x 3 rows, 20 cycles     1,361,759   42 s      pass
==============  ======  ========================  ==========  ========  ======

Credits are the cap on outstanding credits of each class (16 at full size).
The whole of ``make model`` takes about six minutes. The bounded run and the
faulty variants below stop at a depth or at the first error, so their state
counts vary slightly from run to run with two threads.
Revision B has T_new = 1. The message model also has a recirculation skid of
two, read and write-back links of one entry each, and pass counts up to 2 (a
packet's third pass). The cycle model has skids of two on both links.

Every run checks the properties below.

* Ownership: a slot is in exactly one of free, being written (one write
  register), queued (read queue, read address or read skid) and at the
  engine (engine, write-back link or skid), and the free rows of a bank
  number U + P.
* Data: a read returns the data of the slot's last write. A freed row reads
  as undefined, so a read before a spine write fails.
* Order: reads leave in the order the slots were queued (cycle model).
* Credits: top count plus credits in flight equal the slice's outstanding
  count per class, and P[0] + P[1] equals the outstanding credits plus a
  vector in the input register. No counter overflows and no spine vector
  arrives without a credit.
* Reserve: no new credit leaves U[b] below T_new.
* Cycle model only: a write-back waits at most one cycle for the spine, and
  no row is read at its own write edge.
* Progress: from every state all slots can drain, and a recirculated vector
  in the skid can be issued (message model), or a credit of each class can
  reach the top (cycle model). Both models also fail on a state whose every
  step leads back to itself.

Each check was seen to fail on a faulty variant, which ``make model`` runs
and requires to fail with the named message.

=================  ============================================  =========
Faulty variant     Fails with                                    States
=================  ============================================  =========
late_flop          new credit took the reserve                   5,944
lost_write         read of an undefined row                      23
spine_every_cycle  write-back waited more than one cycle         80,281
small_bank         deadlock                                      78
=================  ============================================  =========

3.3.2 What the Models Leave Out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One slice is modeled, so the rule that a vector needs a credit from all
eight slices is not checked. Banks of three rows exceed the time-out with a
full search, so the three-row cycle model checks only the safety properties
over the first 20 cycles after reset. The message model writes a row before
it handles the next message, because a write takes one cycle and never
stalls, and it checks data only for spine writes. ``reserve_en`` is fixed for
a run and never written in mid-traffic. Credit return is one register in the
cycle model, and resets, the ring, the parser and the data path widths are
not modeled. Rumur's liveness check asks whether progress is possible, not
whether it happens under fair scheduling, so how long a recirculated vector
waits is not bounded by these models.

The recirculation hop of section 5.3 (launch register, west buffer and hop
credits) is not modeled, and the message model keeps a two-entry skid beside
the arbiter in its place. The hop is covered by the testbench runs of section
11.1 instead. Its rate, order and back-pressure are checked by
``test=recirc_rate`` and ``test=recirc_stall``, its reset by
``test=recirc_reset`` and ``test=recirc_release``, a cleared ``run`` by
``test=run_drain``, and a recirculated vector that meets a new header at the
arbiter by ``test=hop_meet``.

3.3.3 Findings
~~~~~~~~~~~~~~

Each finding below is covered by a testbench test.

==  ==========================================================  ====================================
#   Case and outcome                                            Test
==  ==========================================================  ====================================
1   With T_new = 1, banks of two rows and two recirculated      Revision B run with no
    credits parked at the top, every bank holds U = 1 and P     recirculation: new traffic must
    = 1. No new credit can be granted and, with no              continue once 16 recirculated
    recirculation, new traffic stops for good. At full size     credits are parked.
    this needs 64 - 16/2 <= 4, so it cannot happen, but the
    rule 64 - CREDIT_MAX/2 > T_new must hold for any change.
2   A flop that samples the present U[b] leaves a reserve of    R5 directed run, and a run that
    zero: a recirculated credit takes U[0] from 2 to 1 and the  grants a recirculated credit just
    flop still shows U[0] > 1, so a new credit in the next      before a new one on one bank.
    cycle takes the last row. Sampling the next value is
    correct.
3   With spine vectors on consecutive cycles, a write-back to   R2 directed run. The top must never
    bank 1, whose two other rows are promised while bank 0 is   issue on consecutive cycles.
    at the engine, waits two cycles. With the two-cycle
    spacing it waits exactly one.
4   Revision A shows no state from which a recirculated         Mixed run with recirculation on
    vector can never be issued. The slice's alternation of      both revisions.
    grants already gives recirculation every second credit,
    so revision B bounds the slots that new traffic can take
    rather than removing a deadlock.
==  ==========================================================  ====================================

3.3.4 Rules Fixed by the Models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models fix the rules below, which the interface leaves open.

* The read queue feeds a read address register, the macro is read at the
  next edge into the read skid, and the head leaves the queue when the skid
  will have room, counting a transfer in the same cycle. The link then
  carries one read a cycle.
* A release needs no write port, so it never waits for the spine. The skid
  is in order, so a waiting write-back holds the entries behind it.
* After every grant the preference passes to the other class.
* A slot freed at an edge is not free for the allocator until the next
  cycle.
* ``me_wb_ready`` is the registered "skid not full" and does not count an
  entry that leaves in the same cycle.
* The revision B flops reset to 1 and track U[b] whether or not
  ``reserve_en`` is set, so setting it in mid-traffic takes effect at once.
* The last stage keeps a slot whose vector must recirculate until the
  recirculation skid takes the vector, and a vector on its third pass always
  leaves.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The block has two functional clocks, ``clk`` at 943 ps and ``ring_clk`` at
4.0 ns, asynchronous to each other. In shift mode the test clock controller
drives both clock ports at 100 MHz (``scan_clk``), so the block has no clock
mux. Every crossing between ``clk`` and ``ring_clk`` is a two-flop
synchronizer, or data qualified by one, behind the synchronizer wrapper.

4.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. Each is synchronized once at the top
and sent to the slices as a registered synchronous reset of equal depth, so
all nodes of a domain leave reset on the same edge. ASAP7 scan flops have no
asynchronous reset, so control registers use a synchronous reset and data
path registers have none. The release latencies at the pins are given in
Augershell-HDISP Interface, section 9.2.

A core reset alone clears slots, credits, counters, in-flight headers and
vectors, status bits and ``run``. The parse table, the class tables and
``reserve_en`` have no reset and keep their values, so they must be written
before ``run`` is first set. While the core is in reset no header,
recirculated vector or write-back is accepted and no read is offered. Each
slice grants credits only after its reset has ended, and traffic resumes when
``run`` is set again over the ring.

The match engines and the recirculation source share the core reset. A match
engine drops the slots it holds when ``rst_n`` is asserted, so no write-back
is owed after a core reset. A write-back from before the reset would
otherwise land on a slot that a new vector now holds, and write or free it.

A ring reset alone clears the ring nodes and the handshakes between ring and
core, and leaves traffic and configuration untouched. A frame in flight is
lost. A node out of reset forwards nothing until its input has been idle for
one cycle, so a frame cut by the reset is dropped whole.

4.3 Modes
---------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held at 0
by case analysis. In ``shift``, ``scan_en`` is free and timed against
``scan_clk``.

5 Latency and Throughput
========================

5.1 Latency
-----------

The specification's limit is 11 cycles from the last header beat at the pins
to the containers written in the farthest slice's SRAM, without contention.
The budget places each cycle as listed below, with the longest path of the
cycle. Its delays come from the flat timing run.

=====  =========================================  ==================  =============
Cycle  Work                                       Place               Longest path
=====  =========================================  ==================  =============
1      last beat into the pin register            west edge           port budget
2-5    parse steps 0 to 3                         parser              key compare
6      container extraction                       parser              32:1 word mux
7      merge grant, spine root register           west region         grant to mux
8      spine broadcast to the slice input         middle channel,     480 um wire,
       register, class table read                 spine edge          repeated
9      crossbar, allocator, write registers       slice spine band    crossbar
10     macro write edge                           macro columns       macro setup
11     spare
=====  =========================================  ==================  =============

The spine broadcast of cycle 8 has no register between the spine root in the
west region and the slices (Augershell-HDISP Design Review, R4), so its
budget is derived below. The farthest spine pins are at the east ends of
slices 3 and 7, about 480 um from the root. The trunk is repeated about every
100 um by BUFx12f repeaters. The items of the path at SS are listed below
against the 943 ps period.

=========================================  ============
Item                                       Plan (ps)
=========================================  ============
setup uncertainty                          28
spine register clock to output             60
repeated wire, 480 um on M6 and M7         280
drop from M6 to the slice pin on M5        30
OCV, 5% of the data path                   20
skew, spine register to slice register     100
slice pin to input register, with setup    90
total                                      608
margin to the period                       335
=========================================  ============

Outside the slice, clock to output, wire, drop, OCV and skew come to 490 ps
against the slice's spine input budget of 550 ps (section 9), so the top has
60 ps to spare. Repeaters of the BUFx8 class would take about 100 ps more and
miss the budget by about 40 ps.

5.2 Throughput
--------------

The sustained rate is one vector every two cycles. The merge arbiter issues at
most one vector every two cycles, new or recirculated, so the rate is shared
between the classes. In each slice a vector costs one cycle on one bank's
write port and one transfer on the read link. The spine therefore takes at
most half of the read link and half of the write-port cycles of a bank, and
the other half serves write-backs, re-reads and the recovery from
``me_rd_ready`` low. Each write-back costs at most one write-port cycle and
one later re-read, so a match engine that writes back each vector once
before it releases it still fits.

The credit loop is about 8 cycles (grant, two return hops, counter, issue,
spine, slice input, allocation). At one vector every two cycles a slice needs
4 credits of a class in flight, against 16 allowed, so credits do not limit
the rate.

The workload run measures the rate as ``bench_cycles_per_vector`` (limit
2.0), the worst over three streams of new headers with ``hdr_valid`` held
high and every slot released in the cycle after it arrives: one-beat headers
back to back, two-beat headers back to back, and a mix.

5.3 Recirculation Hop
---------------------

Recirculated vectors enter at the east edge and are issued by the merge
arbiter in the west region, about 500 um away. The east skid buffer keeps the
pin registers and ``recirc_ready``, and sends each vector over one registered
hop to a buffer of three entries beside the arbiter. The hop's wires are
repeated on M6 and M7 over the slices and go from a launch register at the
east edge straight to the entries' data pins, with no logic between. The east
side holds one credit for each free entry of the west buffer. It launches a
vector only with a credit in hand, and each entry that the arbiter empties
sends one credit pulse back east over a repeated wire. The round trip of a
credit is five cycles (launch, entry write, issue, credit pulse, credit
count), and at one recirculated vector every two cycles three entries cover
it, so the hop never limits the recirculated rate. The pin-to-issue latency
of a recirculated vector is at least three cycles and has no limit. Clearing
``run`` stops acceptance at ``hdr_ready`` and ``recirc_ready`` only, and
vectors already accepted, in the skid buffer, on the hop or in the west
buffer, are still issued.

The hop's signals are listed below.

==================  =========  =====================================================
Signal              Width      Function
==================  =========  =====================================================
hop_valid           1          a vector is on the hop, launched at the east edge
hop_vec             VW         the vector, pass count not yet incremented
hop_credit          1          one entry of the west buffer was emptied
==================  =========  =====================================================

The edges of the hop are fixed as listed below, for a vector accepted at the
pins at edge t with nothing ahead of it and a credit in hand, and for an
issue of a recirculated vector at edge I.

=============================================  ===========
Step                                           Edge
=============================================  ===========
vector in the skid buffer                      t
vector in the launch register                  t + 1
vector in the west buffer                      t + 2
earliest issue, spine root register            t + 3
entry freed, credit pulse in its register      I
credit pulse captured at the east side         I + 1
credit counted at the east side                I + 2
earliest launch that uses the credit           I + 3
=============================================  ===========

A credit thus comes round in five cycles from launch to launch, or six with
the arbiter's issues two cycles apart, and three entries give exactly one
recirculated vector every two cycles. One more register on either wire
would still hold the rate, and two would not. The hop's wires are 500 to
620 um long, and their budget at SS is listed below.

=========================================  ============  ============
Item                                       500 um (ps)   620 um (ps)
=========================================  ============  ============
setup uncertainty                          28            28
launch register clock to output            60            60
repeated wire                              292           362
vias to M6 and back                        60            60
OCV, 5% of the data path                   21            24
skew                                       100           100
fan-out to three entries, with setup       90            90
total                                      651           724
margin to the period                       292           219
=========================================  ============  ============

A core reset clears the skid buffer, the launch register, the west buffer and
the credit pulse, and sets the east credit count to three. Vectors on the hop
or in either buffer are dropped, as the recirculation source shares the core
reset. Both ends leave reset on the same edge, so no credit is counted twice.

6 Floorplan
===========

6.1 Slice Area
--------------

The slice area is derived from its cell count. The slice holds about 4,450
flops at NC = 12: spine input register 450, registered selects 32, spine and
write-back words 640, class table 512, slot states 256, read queue 896, link
skid buffers 1,312, one write select per macro and one read select per
column, and about 200 for the ring node and the counters. The derivation is listed below.

===================================  ========  ==============  ===========
Item                                 Count     um2 each        um2
===================================  ========  ==============  ===========
scan flops (SDFHx1, 1.35 x 0.27)     4,400     0.36            1,600
other cells                          15,600    0.10            1,560
taps                                                           90
macros (8.36 x 28.0)                 10        234             2,341
total placed                                                   5,591
core at 52% utilization                                        10,752
===================================  ========  ==============  ===========

Utilization counts cells, taps and macros over the core. An outline of
112 x 96 um (10,752 um2) meets it. The figures are plan values until the
first synthesis gives the cell count.

6.2 Slice Macro Columns
-----------------------

The slice is described as placed in the north row. The ``fakeregfile_64x64``
macro is 8.36 x 28.0 um and has its 209 signal pins on its left edge on M4,
at a 96 nm pitch over 25.8 um, with its supply stripes on M4 across its
width. Column k stacks macro k of bank 0 on macro k of bank 1 in R0, so the
column is 56 um tall and all 418 pins face one channel on the column's left.
Column k carries bits 64k+63 to 64k.

The channel holds only the bank read mux, the hold buffers of the macro
inputs and the tie cells of the write masks. About 220 nets leave it
vertically: 142 write data, address and enable nets to the spine band, 14
read address and enable nets from it, and 64 read data nets to the
match-engine band. A 10 um channel gives 277 M3 and 208 M5 tracks. Counting
half of the M3 tracks, since the channel's cells use the rest, and 60% of M5
between the straps, that is 263 tracks for 220 nets. The 5.7 um channel of the first plan gave
about 150 (Augershell-HDISP Design Review, R9).

The regions of the slice are listed below.

=====================  =================  =========  ============  ===============
Region                 Size (um)          um2        Cells (um2)   Density (plan)
=====================  =================  =========  ============  ===============
spine band             112 x 26           2,912      1,900         65%
match-engine band      112 x 14           1,568      750           48%
pin channels           5 x 10 x 56        2,800      200           7%
side strips            2 x 10.1 x 56      1,131      400           35%
macro columns          5 x 8.36 x 56      2,341
=====================  =================  =========  ============  ===============

The spine band holds the input register, write registers, class table,
crossbar, allocator, scoreboard and read queue. The match-engine band holds
the read-link and write-back registers. The side strips take the ring node,
the scan chain ends and what the spine band spills. M5 crosses the macros,
which block M1 to M4, and carries the 328 write-back nets from the
match-engine band to the write registers.

The five columns and their channels take 5 x 18.36 = 91.8 um. As built, the
core is 101.952 x 108.540 um (die 104.112 x 110.700 um), which leaves 5 um
of margin on each side of the columns. The channel of column k starts
5 + 18.36k um from the west edge of the core, and its macros stand 10 um
further east, with bank 1 at the bottom. The stack is lifted 4.32 um north
of the middle, so the spine band is 31.3 um and the match-engine band
21.2 um high. Macro origins are snapped to the M4 track grid and to whole
rows, so the pins line up with their tracks. Rows in channels under 14 um get
no taps from ``tapcell``, so the taps in the pin channels are placed by
script. During global placement each channel is a fence for its own column's
logic (read mux, write-data muxes and their select copies), and each macro
has its own tie cell for its mask pins, so that no net has to cross a macro
stack, which blocks M1 to M4. The plan's 10 um margins and 26 um spine band
left 1,076 overflows on a trial route (Augershell-HDISP run record "Slice
Congestion").

6.3 Slice Pins
--------------

The slice's pins are placed by edge as listed below. The partition routes on
M1 to M5, so pins on the north and south edges are on M5 and pins on the
west and east edges on M4.

=====  =============================================================  =====
Edge   Pins                                                           Count
=====  =============================================================  =====
south  ``sp_*``, ``crd_new``, ``crd_rec``, ``clk``, ``rst_n``         454
north  ``me_rd_*``, ``me_wb_*``                                       659
west   ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,      17
       ``scan_in``
east   ``ring_out_*``, ``scan_out``                                   14
=====  =============================================================  =====

At a 96 nm pin pitch the 659 match-engine pins take 63 um of the 112 um
edge, and each pin stands over the bits of its macro column where possible.

6.4 Top
-------

The die follows the stage pitch. The north row holds slices 0 to 3 in R0 and
the south row slices 4 to 7 mirrored about the x axis (MX), so each slice's
match-engine edge faces the die edge, its spine edge faces the middle
channel, and the spine's bit order is the same for both rows. Slice S and
slice S + 4 share a column. The die size is derived term by term below from
the slice of run slice_route_7 (104.112 x 110.700 um).

===========  ======================================================================  ===========
Direction    Parts (um)                                                              Total (um)
===========  ======================================================================  ===========
width        1.08 margin + 103.25 west + 11.88 + 4 x 104.11 + 3 x 11.66 + 11.66      605.66
             + 25.06 east + 0.22 to the site grid + 1.08 margin
height       4.32 margin, strip and halo + 110.70 + 10.26 + 110.70                   241.92
             + 5.94 halo, strip and margin
===========  ======================================================================  ===========

The die is 605.66 x 241.92 um (146,522 um2, 2.50:1) with a stage pitch of
115.78 um. The channels between the slices and at the east end of the rows
are 11.66 um wide, the middle channel 10.26 um, and the channel at the west
end 11.88 um, since the rows start on the site grid. The regions are
listed below.

=============  ================================================================
Region         Contents
=============  ================================================================
west           parser, top ring node, reset synchronizers, header, ring, scan
               and reset port buffers
merge strip    merge arbiter, credit counters, spine root register and the
               hop's west buffer, 30 um wide over the die's height at the
               east side of the west region, 2.16 um clear of the west channel
east           recirculation skid buffer, hop launch register, east credit
               count and the recirculation port buffers
strips         match-engine port buffers, 2.16 um along the north and south
               die edges
channels       spine and hop repeaters, clock buffers and taps only
=============  ================================================================

The 450 spine wires (448 vector bits, ``sp_valid`` and ``sp_recirc``) leave
the spine root eastwards. Each has one BUFx12f repeater in the middle channel
under every slice column, which drives the column's north and south pins and
the next repeater, so the stages are one slice pitch apart. The 450 hop
wires run from the launch register in the east region to the west buffer,
with one BUFx12f repeater in each of the five channels that cross the rows.
Their bits are spread evenly over the height of both rows, clear of the
middle channel, and cross the slices on M6, which the partition leaves free.
The credit wire runs the other way on the same pattern. Together with the 16
slice credit returns, about 916 wires cross the slices east to west, which
take 59 um of M6 at full pitch against 3,780 tracks in the core's height.

6.5 Top Pins
------------

The top's pins follow the data flow. The header, ring, scan, ring clock and
reset pins are on the west edge, the recirculation pins on the east edge, the
match-engine pins of slices 0 to 3 on the north edge and of slices 4 to 7 on
the south edge. The core clock ``clk`` is on the north edge, in the channel
between slices 1 and 2, where its tree starts (section 7.1). The match-engine pins of slice S stand over its match-engine
edge in the same order as the slice's pins. Pins on the north and south
edges are on M5, and pins on the west and east edges on M4.

7 Clocking
==========

7.1 Core Clock Tree
-------------------

``clk`` enters on the north edge, in the channel between slices 1 and 2. A
scripted trunk of BUFx12f repeaters, one about every 110 um, runs from the
port down to the middle channel, along it west and east, and up and down
each column of sink bins (45 um square). Each bin hangs on taps of its own,
one for its registers and one for its clock gates, and the tree builder
builds only the trees below the taps and below the clock gates. A clock gate
with more than 100 registers is split into one copy for each bin of its
registers, placed at their middle, so that no branch runs out and back. The
branches are then delayed to the latest one by buffers in front of their
tap or gate.

The limit of 595 ps binds at the latest sink, measured flat over both
levels, so each slice's clock pin is fed at the lower of two targets: the
mean of the top's registers less the slice's mean insertion, and 595 ps less
a 12 ps guard less the slice's latest sink. The slice's sinks are given by
the clock tree path arcs of its timing view, listed below for the signed-off
slice of run slice_route_7.

======  ===============  ==============  ==============
Corner  Earliest sink    Mean            Latest sink
======  ===============  ==============  ==============
SS      141.8 ps         192.3 ps        242.8 ps
======  ===============  ==============  ==============

At SS the second target binds, 340.2 ps at the slice pins, so the latest
slice sink falls at 583 ps. The top's registers must fall between the latest
slice sink less 100 ps and 595 ps at SS, and within 100 ps of every slice
sink at FF. A slice tap is chosen by its level on the trunk and the size of
its buffer, a late tap moves one level up, and an early one gets delay
buffers in front of its pin. The slice's own spread of 101 ps between its
earliest and latest sink leaves the flat skew limit of 100 ps no room, and
is an open item.

7.2 Macro Clock Pins
--------------------

Each macro has two clock pins (``rclk``, ``wclk``) of 25 fF, near the top of
its left edge. The 20 macro clock pins of a slice are sinks of the register
tree from the start. Each is driven by a leaf sized for its load and balanced
with its column's registers, not by a separate macro tree.

7.3 Ring and Scan Clocks
------------------------

``ring_clk`` enters on the west edge and has a small separate tree in each
level. ``scan_clk`` uses the functional trees. In shift mode both clock ports
carry the one scan clock, so every capture between a ``clk`` flop and a
``ring_clk`` flop is a path of one clock. Each level therefore balances its
ring tree to its core tree. The slice delays its ring tree's root until the
mean arrival of its ring registers reaches that of its core registers. The
top does the same for its own ring registers, and gives the slices' ring_clk
pins a branch of their own, delayed until they arrive with the slices' clk
pins.

Scan chains are built per clock domain. In a slice, chains 0 to 3 hold the
``clk`` flops and chain 4 the ``ring_clk`` flops. At the top, chains 0 to 3
pass through chains 0 to 3 of the eight slices and chain 4 through their
chain 4, from the west edge along the north row and back along the south
row. Chains 5 to 8 hold the top's ``clk`` flops and chain 9 its ``ring_clk``
flops. No scan hop runs between a ``clk`` flop and a ``ring_clk`` flop.
Chains are stitched after global placement, by location.

8 Power
=======

Each slice has M1 and M2 followpins and M5 straps at a 2.7 um pitch, which
run on over the macros and join the macros' M4 supply bars. M4 carries no
straps, because an M4 strap beside an M2 rail blocks that rail's vias. At a
5.4 um pitch the M4 to M5 vias over a macro alone gave 1.10% of drop. Its
supply pins are on M5.

The top is a block of the chip, whose own grid runs over it on M8 and M9, so
the top's grid ends at M7. Its rows take M1 and M2 followpins in its own
regions, stacked straight up to M7 straps of 0.544 um for each net every
10.8 um across the whole die, over two cuts on each layer. M6 straps of
0.576 um every 5.4 um run over the slices only and drop onto the slices' M5
supply pins at every crossing, and the middle channel keeps its M6 for the
spine. The top's supply pins are
its M7 straps, which the chip's grid joins from M8.

The IR-drop limit of 3% per rail is shared between the levels because their
drops add. At the 0.70 V typical supply the budget is as below.

===========  =====  ======  ===============================================
Level        Share  mV      Load
===========  =====  ======  ===============================================
slice        1.0%   7       workload power of its cells, 2 mW per macro
top          2.0%   14      the top's cells, and each slice at its M5 pins
===========  =====  ======  ===============================================

The top's analysis feeds each net over its M7 supply pins, where the chip's
grid joins it, and loads each slice with the power of its own sign-off run,
which already counts 2 mW for each of its register files. The drop above M7
belongs to the chip's grid and bumps, whose budget the integration notes
state.

9 Partition Budgets
===================

The slice's port budgets are set by the project and written into the slice's
constraints. They are listed below with their derivation.

================  ============  =================================================
Slice ports       Budget        Derivation
================  ============  =================================================
``me_*``          430 ps        the top's 380 ps plus its port buffer and wire
``sp_*``          550 ps        spine root, 480 um repeated wire, skew (section 5.1)
``crd_*``         550 ps        registered output, 365 ps left to reach the pin
``ring_*``        2.0 ns        half the 4.0 ns period, register to register hops
``scan_*``        4.0 ns        shift mode, as at the top
================  ============  =================================================

10 Revision B
=============

Revision B reserves four slots of each bank for recirculated vectors, so new
headers cannot starve a packet on its third pass. With ``reserve_en`` set,
T_new becomes 4, and new credits are only promised while U[b] > 4. The top's
new-vector credit loses the reserve with no change at the top.

The two comparisons are registered in two new flops beside the allocator.
Each flop samples the comparison of the next value of U[b], so a grant in one
cycle is already counted in the next and the reserve stays at four, not
three. The change is expected at 40 to 80 gates and two flops.

The change is an ECO script on the routed revision A slice database. Fewer
than 300 cells may be added or moved, the new flops join existing clock
leaves and a ``clk`` scan chain, and macros, pins, clock tree and top stay
frozen. The change itself is about 9 um2 of cells. Revision A keeps an area
of 16.2 x 5.4 um next to the allocator at 30% density, which leaves about
60 um2 free, room for the change and the cells it moves, and it leaves spare
fanout on the nearest clock leaf. The ECO is proved equivalent to the changed RTL and
signed off again with the same limits. Both revisions ship.

When ``reserve_en`` is set in mid-traffic, credits already granted stand, and
the next new credit waits until some U[b] exceeds 4.

11 Verification and Sign-off
============================

11.1 Testbench
--------------

The specification and a reference model come before the RTL. The
self-checking top-level testbench is written from this specification and
Augershell-HDISP Interface, and tests all eight slices. Its runs are listed
below.

============================  ==================================================================
Run                           Content
============================  ==================================================================
``test=workload``             the three streams of new headers of section 5.2, measures
                              ``bench_cycles_per_vector`` and gives the activity for power
``test=mixed``                recirculation, re-reads and ``me_rd_ready`` back-pressure,
                              no credit lost
``test=latency``              latency from the last beat to the farthest slice's write
``test=bank_collision``       write-backs aimed at the bank that the spine writes, one bank
                              full, write-backs that lose the port
``test=ring``                 register access to all nodes
``test=core_reset``           core reset alone in mid-traffic, resume after ``run``
``test=ring_reset``           ring reset alone in mid-frame and mid-traffic
``test=reset_ring_access``    accesses before, during and in the first cycle after each reset
``test=protocol``             beats without mark, second beat without ``hdr_last``, one-beat
                              headers, parses past the end, write-backs to wrong slots
``test=reserve``              in revision A, ``reserve_en`` stored with no effect on credits;
                              in revision B, new headers alone with every slot held leave U at
                              exactly 4 in each bank, also after a burst of releases and after
                              single releases
``test=reserve_third_pass``   revision B, once new headers hold every slot they may take and
                              more wait at the port: 16 vectors on their second pass and 8 on
                              their third pass are all issued (revision A starves the third pass)
``test=reserve_toggle``       revision B, ``reserve_en`` set and cleared with slots held and 16
                              new credits standing, a recirculated vector and a release meeting
                              at offsets of -1 to 8 cycles with the same outcome with and
                              without the reserve, and mixed traffic while ``reserve_en`` changes
``test=reserve_reset``        revision B, core reset alone with the reserve in use, accesses in
                              the first cycle after it, ``reserve_en`` writes whose requests
                              meet the release, and the reserve in force from the first credits
``test=recirc_rate``          recirculated vectors offered in every cycle and in every other
                              cycle, alone and beside new headers: order, pass count, issue
                              no earlier than three edges after acceptance, one vector every
                              two cycles alone (``recirc_cycles_per_vector``), alternation
                              with new vectors, ``recirc_ready`` low only with both buffers
                              full
``test=recirc_stall``         read links stalled until credits stop the arbiter: the port takes
                              exactly the five vectors that the skid buffer and the west buffer
                              hold, alone and beside new headers, and traffic resumes in order
``test=recirc_reset``         core resets with vectors in the hop and in both buffers: vectors
                              dropped, ``recirc_ready`` low until ``run``, then three credits
                              (five vectors held) and the full rate
``test=recirc_release``       write-back, recirculated vector and header in the first cycle
                              after a core reset, and ``run`` writes whose request meets the
                              release, each answered once and taking effect only when done
``test=run_drain``            ``run`` cleared by a ring write with headers and recirculated
                              vectors in flight, alone, beside new headers and behind stalled
                              read links: no ready high and nothing taken after node 0 has
                              answered, every accepted vector delivered, every credit back,
                              then the sustained rates once ``run`` is set again
``test=hop_meet``             a new header and a recirculated vector at the merge arbiter for
                              the same edge, six times after a core reset with vectors issued
                              alone between them: the alternation decides the order, the
                              header's latency is 10 cycles when it is issued first and 12
                              when it waits, and the recirculated vector is issued 3 or 5
                              edges after it was taken
============================  ==================================================================

The sign-off bench allows twelve runs, so its run with seed 2 takes the
four recirculation tests, ``test=run_drain`` and ``test=hop_meet`` in turn
before the mixed traffic. The revision B
runs come as a patch of the testbench in ``eco/``, and revision B's bench
takes its four reserve tests in turn as one run.

11.2 Sign-off
-------------

Sign-off uses the installed ``signoff`` command with one configuration per
level, revision B as a variant of the slice's, and a configuration for the
ECO with a ``[frozen]`` table. Short scripts of the project cover the scan
shift simulation through each chain, the check that no scan hop crosses between
``clk`` and ``ring_clk``, a four-state simulation in which no control output
is unknown after reset, flat timing across both levels at SS and FF, and the
targets that the command does not measure (insertion and skew flat, SLVT
share, latency, partition utilization, outline and channel width). Each of
these scripts has a run on a damaged input that must fail. CI runs the lock,
design, bench, coverage and mutant checks of both levels, the flow through
global placement of the slice with its floorplan check, and the early checks
of each level. ``make signoff`` builds both levels to GDS and runs the
command and the scripts.

Figures that rest on the ``fakeregfile_64x64`` model are estimates, because
its Liberty is characterized at the typical corner only.

12 RTL Freeze
=============

The RTL of revision A is frozen as of commit ``c915493``. Later changes of
revision A are made in the constraints, the flow and the layout only, apart
from the RTL changes listed at the end of this section, and revision B
changes the RTL by a patch in ``eco/``. The outline that 52%
partition utilization yields is listed below. The slice is sized by the
floorplan for its synthesized cells and macros at 52%, and the top places
the slice rows between its end regions with channels of at most 12 um
(section 6.4).

=======  ======================  ======================  =======
Level    Die (um)                Core (um)               Ratio
=======  ======================  ======================  =======
slice    104.112 x 110.700       101.952 x 108.540       0.94:1
top      605.664 x 241.920       603.504 x 239.760       2.50:1
=======  ======================  ======================  =======

The first top outline, 524.0 x 241.9 um (2.17:1), had no end regions and
put the merge arbiter in the middle channel. It was widened by the west and
east regions of section 6.4 when the arbiter moved west.

The RTL changes after freeze are listed below with their reasons.

==  ================================  ====================================================
#   Change                            Reason
==  ================================  ====================================================
1   Merge arbiter and spine root in   In run top_route_2 the merge arbiter and the spine
    the west region, recirculated     registers in the 10.248 um middle channel left
    vectors over a registered hop     13,011 of the detailed router's 16,704 markers
    into a three-entry west buffer,   there, and setup was -329.3 ps at SS on a spine bit
    with credits returned east        into ``u_slice4``. In run top_route_3 the arbiter at
    (sections 5.1 and 5.3)            the die center made the skid buffer's entry select
                                      fan out to 578 muxes 230 um away (global-route
                                      overflow 2,177, setup -266.6 ps).
2   Parser output register's state    With one-beat headers back to back the walkers
    kept in the parser as well        loaded their walk registers ahead of the extraction
    (``out_full``, cleared by the     and lost a cycle whenever the merge arbiter's copy
    merge arbiter's take), so a       of the output register still held the previous
    walker starts its next walk at    vector. That happened on every third header, 2.333
    the edge that extracts its        cycles per vector against the limit of 2.0. The
    result (section 5.2)              start now comes from registers beside the walkers,
                                      and the write latency stays at 10 cycles.
==  ================================  ====================================================
