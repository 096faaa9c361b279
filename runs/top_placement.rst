.. ==========================================================================
.. top_placement.rst  Setup closure of the placed hdisp_top
.. ==========================================================================

=====================================
Top Placement
=====================================

1 Run
=====

The top was taken from RTL to placement with timing repair by
``make top-place`` (4 threads), with NUM_CONTAINERS at 12, the functional SDC
of the top and ideal clocks, against a fixed snapshot of the slice abstract
and timing views. The three view files were named to make with ``-o``, since
their stamp follows the slice's own placed database and would otherwise
rebuild the slice. Slack is the placement estimate at SS with 5% derates and
28 ps of uncertainty, with every signal wire on the M2 and M3 average. Clock
tree, hold repair, routing and the shift mode were not run.

2 Cause
=======

The first placement failed on 1,595 endpoints. The worst path started at the
count of the recirculation skid buffer at the east end, crossed about 250 um
to the merge arbiter, formed the take and fanned out to the selects of all
448 spine flops::

    u_recirc_skid.count[0]_reg/QN        57.3
    wire12360/Y (BUFx6f)                504.0   end of the 250 um crossing
    _28003_/Y (OR3x2)                   731.6   take
    load_slew6660/Y (BUFx4f)           1801.3   28th buffer of the select chain
    sp_vec[447]_reg/D                  1852.2   slack -961.4

At this estimate a repeated wire of 250 um costs 400 to 500 ps, so a path can
cross once in a cycle, and the merge arbiter's handshake crossed twice: the
take was formed from the skid buffer's count and the parser's output valid,
and it returned in the same cycle to the count, to the parser's extraction
and through it to the walkers. The other failing groups had three causes.
Single flops selected whole vectors (the walkers' buffer select over 1,024
bits, the rotator selects over up to 864 bits, the extraction select over
448 bits), and the repair built each as a chain of up to 30 buffers. The
reset leaves of the top were merged by synthesis into one flop that reset the
parser, the registers, the merge arbiter and the skid buffer from one place.
The run bit reached the skid buffer's ready from the registers at the west
end in one cycle.

3 Fix
=====

The handshakes were made single crossings, and every wide select was given
copies of its register.

* The merge arbiter keeps its own copy of the parser's output register
  (``new_pending``). The parser sends only whether its next result is done,
  and the merge arbiter returns the space. The skid buffer sends the OR of its
  two full flags, and learns of a take one edge later from a copy of
  ``sp_recirc``. Because the arbiter issues at most every other cycle, neither
  delay moves a vector: the write latency stays at 10 cycles and the rate at
  one vector every two cycles.
* The arbiter state is held once for each of eight spine groups of 56 bits,
  each with its own clock gate, and the credit counters form both outcomes of
  a take ahead of it.
* A run write takes effect two edges after the ring's request, at the
  registers and at the skid buffer on the same edge, through a hop in the
  merge arbiter.
* The walkers hold a buffer select for every half-word, a low key select for
  every two key groups and a rotator select for every four words. The walk
  registers load the first step when the walker's result is next to leave,
  rather than on its extraction, which arrives from the middle of the die.
  If the result is held back, the walker waits one cycle.
* The extraction select has a copy for each container.
* The reset leaves are kept apart, and the skid buffer has its own leaf,
  registered in the middle channel.

The flops that must stay in the middle channel carry names of the middle
region (``sp_recirc_east``, ``merge_rst_n_east``), since the regions are
formed from register names.

4 Results
=========

The figures of the first placement, of an intermediate run with the
handshakes and copies but before the walker and skid changes, and of the
final run are listed below.

===================================  ==============  ==============  ==============
Figure                               First           Intermediate    Final
===================================  ==============  ==============  ==============
cells after synthesis                29,151          30,837          30,569
flops after synthesis                8,885           9,532           9,350
cells as placed                      52,849          52,740          53,902
logic cells as placed                37,220          37,111          38,273
core outline (um)                    562.5 x 224.6   565.1 x 224.6   565.1 x 224.6
WNS at SS (ps)                       -961.4          -313.7          -7.1
TNS at SS (ps)                       -777,068        -36,678         -39.2
failing endpoints                    1,595           606             6
max slew violations                  13              not read        2
===================================  ==============  ==============  ==============

The repair ended as follows::

    final | 12 | 405 | 899 | 7 | 82 | +0.1% | -7.696 | -13325.2 | -42.7 | 6 | ...g_rotate[0].shift_n
    cells: 53902 as placed (38273 logic, 6307 port buffers, 9322 taps)
    worst slack max -7.11
    tns max -39.20

The six failing endpoints are rotator select copies of the walkers. Their
path runs from a buffer select copy through the key comparison and the
choice of the next step into the select copies, the last 83 ps being the
wire to the copies::

    u_walker.word_pick[54]_reg/QN                 75.7
    _36169_/Y (NAND3x2)                          565.5   key comparison
    _49808_/Y (OAI22x1)                          750.6   next fill offset
    u_walker.g_rotate[0].shift_n[4]_reg/D        864.0   slack -7.1

The two slew violations are 0.08 and 0.02 ps over the 320 ps limit, on the
outputs of two skid buffer entry flops at the north-east corner. Their read
mux feeds spine flops and is placed in the middle channel, 130 um away.

5 Function
==========

The testbench passed all 12 runs, with 2.000 cycles per vector and a write
latency of 10 cycles. The four-state check passed with the slice RTL of the
previous commit; with the present slice scoreboard, Icarus stops at
elaboration. The sign-off function checks (lock, design, bench and mutants)
passed, with the figures below. All three surviving mutants are in the slice
scoreboard.

=========================  ==============  ==========
Mutant set                 Caught          Bar
=========================  ==============  ==========
all                        29 of 30        26 of 30
control                    18 of 20        14 of 20
=========================  ==============  ==========

A probe run showed the walker's one-cycle wait taken in every run with
back-pressure and never in the latency run. Under back-pressure,
``hdr_ready`` and ``recirc_ready`` can now rise one cycle later than before,
which the interface does not specify.

6 Placement on the Final Slice Outline
======================================

The slice floorplan then changed (Augershell-HDISP run record "Slice
Congestion"): the slice became 104.112 x 110.700 um instead of
114.048 x 101.250 um. The top was placed again on views of that slice
(top_place_4) with the same RTL. The figures are listed below.

=========================  ==================  ==================
Figure                     top_place_3         top_place_4
=========================  ==================  ==================
core outline (um)          565.1 x 224.6       521.9 x 239.8
aspect ratio               2.52 to 1           2.18 to 1
cells as placed            53,902              53,890
logic cells as placed      38,273              37,703
WNS at SS (ps)             -7.1                -44.5
TNS at SS (ps)             -39.2               -1,593.9
=========================  ==================  ==================

The worst paths are again the walkers' rotator select copies, from a buffer
select copy through the key comparison::

    u_parser.g_walker[0].u_walker.word_pick[10]_reg
    u_parser.g_walker[0].u_walker.g_rotate[0].shift[3]_reg/D   slack -44.0

The taller slice makes the die 2.18 to 1 against the specification's outline
of about 5 to 2, which is an open item. A slice of 52% utilization with five
stacked macro columns must be about 112 x 99 um for a 5 to 2 die, and that
outline left 434 overflows or worse on the slice's trial routes.

7 Not Checked
=============

Hold, the clock tree, routing, the shift mode and the FF corner were not
run. The die is 2.6 um wider than in the first placement, because the flow
sizes the west region from its logic.
