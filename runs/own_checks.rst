.. ==========================================================================
.. own_checks.rst  Results of the project's own checks
.. ==========================================================================

==========
Own Checks
==========

1 Checks
========

The project's own scripts cover what the sign-off command does not measure.
Each has a run on a damaged input that must fail, and each was seen to fail
there. They are listed below with the make target that runs them and the
damaged input.

==================  ==========================  =====================================================
Check               Target                      Damaged input, seen to fail
==================  ==========================  =====================================================
flat timing         ``flat-timing``             a missing slice SPEF, a slice copy that does not
                                                link, and the clock cut by 300 ps
                                                (``flat-timing-bad``)
scan shift          ``scan-shift-slice``,       one chain's scan input tied low and another's scan
                    ``scan-shift-top``          enable tied low in a copy of the slice netlist
                                                (``scan-shift-bad``)
four-state          ``sim-x``                   ``hdr_ready`` forced unknown after reset
                                                (``sim-x-bad``)
targets             ``targets-check``           a slice moved by 3 um, a die 40% taller, a slice
                                                with a quarter of its cells removed and half of the
                                                rest in SLVT, a missing database, and a latency log
                                                of 12 cycles (``targets-check-bad``)
floorplan and scan  ``slice-check``             a mirrored macro and a gate moved out of its
                                                channel (``slice-check-bad``)
hand-off SDC        ``handoff``                 the flow's own SDC, and constraints that read the
                                                environment, name a lost port or define no clock
                                                (``handoff-sdc-check-bad``)
frozen pins         ``handoff``                 revision B's pin order with one pin moved
                                                (``handoff-pins-check-bad``)
top drop, slices'   ``ir-spread``               the slices' supply pins left whole, the sign-off
current spread                                  command's model (``ir-spread-bad``: 3.05% on VDD
                                                against 2.0%, on the global route database of
                                                clean_1)
==================  ==========================  =====================================================

2 Results
=========

The results below are from ``make own-checks`` and ``make cell-counts`` on
the final databases of the whole build of commit ``273ab97`` and later: the
slice of record_slice_8, revision B of record_b_2 and the top of run
top_route_5 (Top Closure), whose detailed route ended after three passes with
32,329 markers and which was finished without its hold ECO.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-slice        5 chains of 1,094, 1,094, 1,094, 1,094 and 74      PASS
                        flops, 0 mismatches
rev-b-scan              as the slice, chain 1 of 1,096 flops               PASS
scan-shift-top          10 chains, 0 to 3 of 8,752 flops through all       PASS
                        slices, 4 of 592, 5 to 7 of 2,764, 8 of 2,761, 9
                        of 103, 0 mismatches
sim-x                   no control output unknown after reset              PASS
utilization             52.0% at floorplan, 60.0% final                    PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           68 logic cells in the channel west of the first    FAIL
                        slice column, such as ``_34700_`` (NOR2x1) at
                        x = 104.49 um, next to the merge box
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              27,096 of 305,186 cells, 8.9%                      PASS
latency                 10 cycles                                          PASS
cells                   305,186 (49,746 + 8 x 31,930), 72.4% over plan     reported
rev-b-count             40 added, 4 removed, 0 moved, 67 resized           PASS
flat-timing             see the table below                                FAIL
======================  =================================================  =========

``make flat-timing`` timed the top's final netlist with the eight slices'
netlists and the SPEF of each level, one session a mode and corner (about 3
minutes and 4.2 GB each). Every session failed. The figures are listed
below.

==========  ==================  ==================  ====================  ===============
Session     Setup WNS (ps)      Hold WNS (ps)       Insertion (ps)        Skew (ps)
==========  ==================  ==================  ====================  ===============
func SS     -517.1 (501)        -106.8 (5,541)      477.7 to 608.3        130.6
func FF     -93.2 (2)           -69.2 (7,133)       292.8 to 406.1        113.3
shift SS    +847.4              -106.6 (5,901)      477.7 to 608.3        130.6
shift FF    +899.2              -96.8 (7,877)       292.8 to 406.1        113.3
==========  ==================  ==================  ====================  ===============

The counts in parentheses are failing endpoints. Each session also failed
its parasitics item on one driver, the inverter ``_31410_`` behind the
recirculation credit register, whose output lost its loads to the hop's
repeaters and has no wire. The unread ``hdr_side`` inputs are no longer
counted. Hold was not repaired on this top.

The cells of both levels, by kind, are listed below (``make cell-counts``).

=================  ========  ========
Kind               Slice     Top
=================  ========  ========
at synthesis       25,374    33,483
as placed          31,930    49,746
logic              25,983    32,806
port buffers       0         6,327
repeaters          0         4,050
clock tree         370       1,991
hold               4,972     0
slew repair        529       4,046
timing repair      76        526
taps               3,344     11,250
=================  ========  ========

Every damaged-input run failed as it must: ``flat-timing-bad`` (a missing
slice SPEF, a slice that does not link, a cut parasitic and the clock cut by
300 ps), ``scan-shift-bad``, ``sim-x-bad`` (296 unknown samples of
``hdr_ready``), ``targets-check-bad``, ``slice-check-bad`` and
``rev-b-count-bad`` (344 cells against the limit of 300).

3 Results on the Top of Run top_f
=================================

``make own-checks`` ran again with its top checks only (``flat-timing``,
``scan-shift-top`` and ``targets-check`` with their damaged runs) on the top
of run top_f: the top of run top_n (commits ``64cd46d`` and ``82467ff``),
finished without its ECO (Top Closure, section 18), with the slice and
revision B of clean_1. The slice's own checks were not run again, since the
slice did not change; their results of clean_1 stand (Top Closure, section
16). ``ir-spread`` needs the top's sign-off power and is listed with the
sign-off run.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-top          10 chains, 0 mismatches                            PASS
scan-shift-bad          the damaged chains fail                            PASS
utilization             52.0% at floorplan                                 PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              27,526 of 316,581 cells, 8.7%                      PASS
latency                 10 cycles                                          PASS
targets-check-bad       the damaged inputs fail                            PASS
flat-timing             see the table below                                FAIL
flat-timing-bad         each damaged input fails                           PASS
======================  =================================================  =========

==========  ==================  ==================  ====================  ===============
Session     Setup WNS (ps)      Hold WNS (ps)       Insertion (ps)        Skew (ps)
==========  ==================  ==================  ====================  ===============
func SS     -84.7 (554)         -9.7 (20)           454.4 to 576.5        122.1
func FF     +124.5              -28.8 (1,778)       279.2 to 393.9        114.7
shift SS    +856.4              -132.1 (451)        454.4 to 576.5        122.1
shift FF    +901.8              -129.1 (2,895)      279.2 to 393.9        114.7
==========  ==================  ==================  ====================  ===============

Against clean_1 (setup -996.5 ps, insertion up to 648.1 ps, skew 176.5 ps at
SS): the core reset leaves no longer fail, the insertion meets its limit of
595 ps, and the skew is still over 100 ps. The setup misses are the parser
walkers' register paths. The functional hold misses at FF are header input
paths into the parser's buffer registers (worst ``buffer_low[745]_reg/SI``).
The shift hold misses of -129 to -132 ps lie inside the slices of the east
column (``u_slice3`` and ``u_slice7``, ``u_ring_node.rdata_hold`` into
``reg_wdata``, from the slice's clk tree into its ring_clk tree): their
ring_clk pins arrive 76 ps after their clk pins at FF and 78 ps at SS on the
routed top of clean_1 (an OpenROAD session outside the flow on its final
database), where the tree stage's estimate put them 24 ps apart. Each
session still fails its parasitics item on the dead inverter ``_31410_``,
which the ECO removes but whose edits did not land on this top.

4 Results on the Top of Run top_p
=================================

The top checks ran again on the top of run top_p (commit ``003c0c2``,
finished without its ECO, Top Closure section 20), with the slice and
revision B of clean_1: ``flat-timing``, ``flat-timing-bad``,
``scan-shift-top`` and ``targets-check`` by make, one after the other,
beside the sign-off run record_top_7.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-top          10 chains, 0 mismatches                            PASS
utilization             52.0% at floorplan                                 PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              28,085 of 317,164 cells, 8.9%                      PASS
latency                 10 cycles                                          PASS
flat-timing             see the table below                                FAIL
flat-timing-bad         each damaged input fails                           PASS
======================  =================================================  =========

==========  ==================  ==================  ====================  ===============
Session     Setup WNS (ps)      Hold WNS (ps)       Insertion (ps)        Skew (ps)
==========  ==================  ==================  ====================  ===============
func SS     -80.0 (679)         +14.4               505.9 to 667.9        161.9
func FF     +116.2              -37.2 (1,177)       334.3 to 498.8        164.5
shift SS    +856.1              -62.8 (135)         505.9 to 667.9        161.9
shift FF    +901.9              -88.8 (3,830)       334.3 to 498.8        164.5
==========  ==================  ==================  ====================  ===============

Against top_f (section 3) the insertion and skew are worse: 667.9 ps
against 576.5 ps and 161.9 ps against 122.1 ps at SS. The latest sinks are
the register file macros of the west column's slices (``u_slice1`` and
``u_slice5``), the earliest the east column's. An OpenROAD session on the
final database puts the slices' clk pins at 425.7, 454.5, 395.5 and 380.2
ps (slices 0 to 3) at SS, where the tree stage's estimate put them at
336.5 to 347.2 ps: the slice taps hang on the trunk's legs along the
middle channel, which run 116 to 130 um between the column crossings in
this run (82 um at even steps in top_n), and the routed legs carry 39 to
91 fF where the estimate had 24 to 75 fF; the wire to ``u_slice1``'s tap
took 199.1 ps routed against 131.4 ps estimated. In top_f the swapped SLVT
trunk had put the slices early and hidden part of this. The shift hold
misses at FF lie inside the west slices (``u_ring_node.u_request_sync``'s
first stage, from the clk tree into the ring_clk tree), whose clk pins now
come up to 95 ps after their ring_clk pins at SS. The one unannotated driver is
the dead inverter ``_31410_``, which the ECO removes, and the ECO's edits
are not on this top.

5 Results on the Top of Run top_r
=================================

The top checks ran on the top of run top_r (commits ``ad463a9`` and
``9c71483``, finished without its ECO, Top Closure section 22), with the
slice and revision B of clean_1: ``flat-timing`` (four sessions, two
threads each), ``flat-timing-bad``, ``scan-shift-top`` and
``targets-check`` by make, one after the other, beside the sign-off run
record_top_8.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-top          10 chains, 0 mismatches                            PASS
utilization             52.0% at floorplan                                 PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              28,110 of 317,026 cells, 8.9%                      PASS
latency                 10 cycles                                          PASS
flat-timing             see the table below                                FAIL
flat-timing-bad         each damaged input fails                           PASS
======================  =================================================  =========

==========  ==================  ==================  ====================  ===============
Session     Setup WNS (ps)      Hold WNS (ps)       Insertion (ps)        Skew (ps)
==========  ==================  ==================  ====================  ===============
func SS     -91.3 (615)         -28.6 (260)         471.5 to 570.1        98.6
func FF     +131.5              -48.0 (4,606)       298.7 to 391.0        92.3
shift SS    +859.1              -127.1 (588)        471.5 to 570.1        98.6
shift FF    +902.9              -124.7 (6,435)      298.7 to 391.0        92.3
==========  ==================  ==================  ====================  ===============

The insertion and skew pass for the first time on a routed top: 570.1 ps
(limit 595) and 98.6 ps (limit 100) at SS, 391.0 and 92.3 ps at FF, over
46,221 clock pins (667.9 and 161.9 ps at SS on top_p). The slices' clk
pins now come through the H-tree, and an OpenROAD session on the final
database with its extracted parasitics puts them at 302.9 to 307.8 ps at
SS and 188.5 to 192.7 ps at FF, all eight within 5 ps.

The shift hold misses are the ring_clk tree's: the slices' ring_clk pins
came at 350.6 to 366.5 ps at SS and 241.2 to 255.7 ps at FF in the same
session, 48 to 63 ps after their clk pins, where the tree stage had them
within 17 ps. The worst path, at FF, runs inside ``u_slice2`` from
``u_ring_node.rdata_hold[16]_reg`` (clk tree, 290.5 ps) into
``reg_wdata[16]_reg`` (ring_clk tree, 454.2 ps; the slice pin at 291.5
ps, then the slice's own eight ring delay buffers). The routed wires of
the ring H-tree's nets are up to 59% longer than their legs and wander
over M4 to M7 (``net_ring_slices_h_w`` 184 um for two legs of 58 um), and
its two western leaves run 110 um on M3 to the slices' ring_clk pins while
the eastern two run on M7 (an OpenROAD session on the final database
reading each net's wire by layer). The clk H-tree's nets are at most 20%
longer than their legs and run mostly on M5 and M6. The functional hold and setup misses are those of a top without the
ECO's edits (section 22 of Top Closure): setup -91.3 ps in the parser
walkers. The one unannotated driver is the dead inverter ``_31410_``,
which the ECO removes.

6 Results on the Top of Run top_t
=================================

The top checks ran on the top of run top_t (commit ``767a212``: the ECO's
edits, the whole top routed again with the ring_clk H-tree on guides of
its own, Top Closure section 24), with the slice and revision B of
clean_1: ``flat-timing`` (four sessions, two threads each), then
``scan-shift-top``, ``targets-check`` and ``flat-timing-bad``, beside the
sign-off runs of both revisions.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-top          10 chains, 0 mismatches                            PASS
utilization             52.0% at floorplan                                 PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              28,286 of 318,671 cells, 8.9%                      PASS
latency                 10 cycles                                          PASS
flat-timing             see the table below                                FAIL
flat-timing-bad         each damaged input fails                           PASS
======================  =================================================  =========

==========  ==================  ==================  ====================  ===============
Session     Setup WNS (ps)      Hold WNS (ps)       Insertion (ps)        Skew (ps)
==========  ==================  ==================  ====================  ===============
func SS     -90.6 (643)         -19.9 (82)          473.9 to 585.3        111.3
func FF     +145.2              -52.0 (4,835)       300.3 to 404.9        104.5
shift SS    +857.7              -67.7 (454)         473.9 to 585.3        111.3
shift FF    +902.5              -71.2 (6,367)       300.3 to 404.9        104.5
==========  ==================  ==================  ====================  ===============

Every driver now has parasitics (the ECO removed the dead inverter). The
shift hold misses are still the ring_clk tree's inside the slices (the
worst, ``u_slice2/reg_wdata[17]_reg`` at FF, -71.1 ps against -124.7 ps on
top_r): on M6 and M7 the ring tree is faster, but its root keeps the delay
that balanced it on the tree stage's estimate. The functional hold misses
at FF are the parser's header input registers, whose external delay flat
timing takes at the mean of all 46,221 sinks (313.2 ps at FF) while they
are clocked at about 423 ps. The skew fails (111.3 ps at SS) and the
insertion passes (585.3 ps) with the top's latest registers
(``u_parser.buffer_low[1794]_reg``, 583.8 ps at SS) later than on top_r
(570.1 ps): the whole route moved them.


7 Results of Run clean_2
========================

Run clean_2 built both levels and revision B from an empty build folder
(Top Closure, section 26). The slice's checks ran at 01:30 to 01:33 on its
slice and revision B, one after the other (``THREADS=2``), with their logs
in ``build/signoff``:

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-slice        5 chains (4 of 1,094 flops, 1 of 74),              PASS
                        0 mismatches
scan-shift-bad          fails on the damaged chains 1 and 3 (trace and     PASS
                        testbench)
slice-check             chains, coverage (0 of 4,450 flops on no chain),   PASS
                        enables
slice-check-bad         fails on the damaged slice (chain ends, 6 flops    PASS
                        on no chain)
sim-x                   no unknown at the core control outputs             PASS
sim-x-bad               296 unknown samples with hdr_ready forced unknown  PASS
rev-b-count             44 logic cells added, removed or moved (40 added,  PASS
                        4 removed, 0 moved; 67 resized in place)
rev-b-count-bad         344 on the damaged database                        PASS
rev-b-scan              5 chains of revision B, 0 mismatches               PASS
======================  =================================================  =========

The top's checks started at 03:26 on the top of clean_2, beside its
sign-off run, one after the other: ``flat-timing`` (four sessions, two at a
time, two threads each, 03:26 to 03:33), then ``flat-timing-bad``,
``scan-shift-top``, ``targets-check`` and ``targets-check-bad``.

==========  ==================  ==================  ====================  ===============
Session     Setup WNS (ps)      Hold WNS (ps)       Insertion (ps)        Skew (ps)
==========  ==================  ==================  ====================  ===============
func SS     -89.4 (593)         -18.9 (70)          472.4 to 581.2        108.8
func FF     +144.3              -52.5 (5,013)       299.3 to 401.7        102.5
shift SS    +858.0              -40.9 (408)         472.4 to 581.2        108.8
shift FF    +902.5              -55.7 (6,266)       299.3 to 401.7        102.5
==========  ==================  ==================  ====================  ===============

The other checks of the top, on the same database (``targets-check`` reads
the slice's floorplan and final databases as well; ``ir-spread`` reads the
power of the sign-off runs record_slice_10 and record_top_10):

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
flat-timing             see the table above                                FAIL
flat-timing-bad         each damaged input fails (missing SPEF, unlinked   PASS
                        netlist, an unannotated driver, setup)
scan-shift-top          10 chains, 0 mismatches                            PASS
utilization             52.0% at floorplan, 60.0% routed                   PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              28,287 of 318,407 cells, 8.9%                      PASS
latency                 10 cycles                                          PASS
targets-check-bad       every check fails its damaged input                PASS
ir-spread               VDD 1.24%, VSS 1.25% (at most 2.0%)                PASS
ir-spread-bad           fails with each slice's current at one point of    PASS
                        each pin
======================  =================================================  =========

The cell count that ``targets-check`` reports is 318,407 (top 62,967 and 8
x 31,930), against about 177,000 in the plan.

Every driver has parasitics, and every one of the 46,221 sinks is clocked.
The shift misses are inside the slices, from ``u_ring_node.rdata_hold``
(clk) into ``reg_wdata`` (ring_clk); their cause, the slice's clk port
driver in its own constraints, is given in Top Closure, section 26. The
functional misses at FF are the parser's header input registers, and the
skew is the top's latest registers against the slices' earliest sinks, as
on top_t.

8 Results of Runs shift_ring_1 and top_u
========================================

The slice of run shift_ring_1 (the shift crossing repair, Top Closure,
section 28) and its revision B, in a checkout of commit ``3297dc7`` beside
this one, one check after the other (``THREADS=1``, 07:45 to 07:48), with
their logs in that checkout's ``build/signoff``:

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
scan-shift-slice        5 chains (4 of 1,094 flops, 1 of 74),              PASS
                        0 mismatches
scan-shift-bad          fails on the damaged chains 1 and 3 (trace and     PASS
                        testbench)
rev-b-count             44 logic cells added, removed or moved (40 added,  PASS
                        4 removed, 0 moved; 95 resized in place)
rev-b-count-bad         344 on the damaged database                        PASS
rev-b-scan              5 chains of revision B, 0 mismatches               PASS
======================  =================================================  =========

slice-check, slice-check-bad, sim-x and sim-x-bad read the placed slice
and the RTL, which this run does not change; their figures are clean_2's
(section 7) and they were not run again.

The top's checks ran on the top of run top_u (main's build folder, with
clean_2's slice) after its finish stage, beside its sign-off run, one after
the other: ``flat-timing`` (four sessions, two at a time, two threads
each, 08:00 to 08:08), ``flat-timing-bad``, ``scan-shift-top``,
``targets-check`` and ``targets-check-bad`` (to 08:24). Flat timing then
ran once more with the slice of shift_ring_1 in place of clean_2's (its
netlist and SPEF; the same pins and views), 08:24 to 08:33:

===================  ==============  ==============  ===============  =========
Session              Setup WNS (ps)  Hold WNS (ps)   Insertion (ps)   Skew (ps)
===================  ==============  ==============  ===============  =========
func SS              -110.9 (560)    -9.3 (7)        473.7 to 573.8   100.1
func FF              +185.5          -34.7 (3,971)   300.6 to 394.2   93.5
shift SS             +855.4          -64.1 (304)     473.7 to 573.8   100.1
shift FF             +901.4          -67.1 (4,609)   300.6 to 394.2   93.5
func SS, new slice   -112.0 (571)    -10.1 (7)       473.5 to 572.2   98.7
func FF, new slice   +189.0          -34.9 (3,990)   300.6 to 394.2   93.6
shift SS, new slice  +855.4          -13.6 (59)      473.5 to 572.2   98.7
shift FF, new slice  +901.4          -35.0 (4,389)   300.6 to 394.2   93.6
===================  ==============  ==============  ===============  =========

Insertion and skew are judged in the functional session at SS: with
clean_2's slice the skew fails by 0.1 ps, with the new slice it passes.
The flat verdict fails in every session either way. The worst setup path is
the spine bit ``sp_vec[106]`` behind a detoured net (Top Closure, section
28), the functional hold misses at FF are the parser's header input
registers, and the shift misses are inside the slices with clean_2's slice
(``reg_wdata``, the ring pins 15.2 ps after the clk pins at FF) and at the
parser's scan enable and header input registers with the new one.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
flat-timing             see the table above                                FAIL
flat-timing-bad         each damaged input fails (missing SPEF, unlinked   PASS
                        netlist, an unannotated driver, setup)
scan-shift-top          10 chains, 0 mismatches                            PASS
utilization             52.0% at floorplan, 60.0% routed                   PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              28,269 of 318,590 cells, 8.9%                      PASS
latency                 10 cycles                                          PASS
targets-check-bad       every check fails its damaged input                PASS
ir-spread               VDD 1.23%, VSS 1.25% (at most 2.0%), with the      PASS
                        power of record_top_11 and record_slice_10
ir-spread-bad           fails with each slice's current at one point of    PASS
                        each pin (VDD 3.05%)
======================  =================================================  =========

9 Results of Run clean_3
========================

Run clean_3 rebuilt both levels and revision B from an empty build folder
(Top Closure, section 29). The own checks were run one by one, the slice's
while the top was being built and the top's after its finish stage, each
with the logs in the sign-off folder. Their results are listed below.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
sim-x                   no control output unknown after reset              PASS
sim-x-bad               fails with hdr_ready forced unknown                PASS
slice-check             floorplan and scan targets of the placed slice     PASS
slice-check-bad         fails the damaged slice                            PASS
rev-b-count             44 cells added or removed, 95 resized              PASS
rev-b-count-bad         fails at 344                                       PASS
rev-b-scan              every chain of revision B, 0 mismatches            PASS
scan-shift-slice        every chain of the slice, 0 mismatches             PASS
scan-shift-bad          fails on the damaged chains 1 and 3                PASS
flat-timing             setup -87.1 ps, hold -37.0 ps functional and       FAIL
                        -41.6 ps shift at FF, insertion 603.3 ps, skew
                        102.2 ps at SS
flat-timing-b           setup -87.1 ps, hold -37.8 ps and -40.9 ps at      FAIL
                        FF, insertion 603.6 ps, skew 102.4 ps at SS
flat-timing-bad         each damaged input fails                           PASS
utilization             52.0% at floorplan, 60.1% routed                   PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              29,506 of 318,817 cells, 9.3%                      PASS
latency                 10 cycles                                          PASS
targets-check-bad       every check fails its damaged input                PASS
scan-shift-top          every chain of the top, 0 mismatches               PASS
ir-spread               VDD 1.21%, VSS 1.26% (at most 2.0%), with the      PASS
                        power of record_top_12 and record_slice_12
ir-spread-bad           fails with each slice's current at one point of    PASS
                        each pin
======================  =================================================  =========

No flat session has a failing endpoint inside a slice.


10 Results of Run top_v
=======================

Run top_v took clean_3's routed top through the ECO, the threshold swap
stage and the finish stage again (Top Closure, section 30). The top's own
checks were run on its final database; the slice's and revision B's
checks of section 9 stand, since neither changed.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
flat-timing             insertion 589.8 ps, skew 94.9 and 89.2 ps (pass);  FAIL
                        setup -60.0 ps; hold -13.1 and -30.2 ps
                        functional, -16.4 and -38.3 ps shift, at SS and
                        FF, all on input ports' paths
flat-timing-b           insertion 590.1 ps, skew 95.1 and 89.2 ps (pass);  FAIL
                        setup -60.0 ps; hold -12.9 and -30.2 ps
                        functional, -16.6 and -38.3 ps shift
flat-timing-bad         each damaged input fails                           PASS
utilization             52.0% at floorplan, 60.1% routed                   PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              29,632 of 319,073 cells, 9.3%                      PASS
latency                 10 cycles                                          PASS
targets-check-bad       every check fails its damaged input                PASS
scan-shift-top          every chain of the top, 0 mismatches               PASS
ir-spread               VDD 1.18%, VSS 1.22% (at most 2.0%), with the      PASS
                        power of record_top_13 and record_slice_12
ir-spread-bad           fails with each slice's current at one point of    PASS
                        each pin
======================  =================================================  =========

The first ir-spread of this run read the power table while the sign-off
run was still writing it, stopped on an unparsed line and failed on VDD;
the run above came after the table was written. No flat session has a
failing endpoint inside a slice.


11 Results of Run top_w
=======================

Run top_w took top_v's routed ECO result through the mend, swap and finish
stages (Top Closure, section 31). The top's own checks were run on its
final database, ir-spread with the power of record_top_14; the slice's and
revision B's checks of section 9 stand, since neither changed.

======================  =================================================  =========
Check                   Result                                             Verdict
======================  =================================================  =========
flat-timing             insertion 588.3 ps, skew 93.3 and 86.3 ps (pass);  FAIL
                        hold at SS +2.7 ps functional and +3.4 ps shift
                        (pass); setup -58.7 ps; hold at FF -28.0 ps
                        functional and -27.7 ps shift, on the header data
                        inputs' paths
flat-timing-b           insertion 588.6 ps, skew 93.5 and 86.3 ps (pass);  FAIL
                        hold at SS +2.8 and +3.1 ps (pass); setup -58.7
                        ps; hold at FF -27.9 and -27.7 ps
flat-timing-bad         each damaged input fails                           PASS
utilization             52.0% at floorplan, 60.1% routed                   PASS
channels                11.664 um between slices, 10.248 um between rows   PASS
channel_cells           repeaters, clock buffers, taps and fill only       PASS
outline                 die 605.664 x 241.920 um, 2.50:1                   PASS
SLVT share              29,633 of 319,455 cells, 9.3%                      PASS
latency                 10 cycles                                          PASS
targets-check-bad       every check fails its damaged input                PASS
scan-shift-top          every chain of the top, 0 mismatches               PASS
ir-spread               VDD 1.20%, VSS 1.22% (at most 2.0%), with the      PASS
                        power of record_top_14 and record_slice_12
ir-spread-bad           fails with each slice's current at one point of    PASS
                        each pin
======================  =================================================  =========

The first scan-shift-top of this run stopped in its build: the netlist names
ICGx5 clock gates at LVT and SLVT, which the swap stage set for clock slew,
and the clock gate's model covered only ICGx1 and ICGx5 at RVT (the check
failed, as it must on a missing module). With the models of commit
``72ed9c0`` it passed. No flat session has a failing endpoint inside a
slice.
