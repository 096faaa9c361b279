.. ==========================================================================
.. top_route.rst  Top clock tree, routing and GDS on the routed slice
.. ==========================================================================

=========
Top Route
=========

1 Runs
======

Run top_place_5 placed the top on the views of slice_route_6, and run
top_route_1 continued it through the clock tree and a global route. Run
top_route_2 rebuilt the slice views from the signed-off slice
(slice_route_7), placed the top again (WNS -10.5 ps, TNS -71.2 ps at SS with
ideal clocks, 54,418 cells) and took it through a new clock tree, global and
detailed routing, fill and GDS with ``make top-final THREADS=8
TOP_THREADS=8``. Run record_top_1 is the whole sign-off run on its database
(Top Sign-off below). The scan chains 0 to 4 pass through the eight slices
and chains 5 to 9 end near their scan outputs.

2 Clock Tree
============

2.1 Tree of run top_route_1
---------------------------

``clk`` enters on the north edge between slices 1 and 2. In run top_route_1
the tree builder built the whole core tree, with latency balancing, and the
top's registers arrived 536 to 751 ps at SS by the tree stage's estimate.
A trace of the worst branches in that database showed the cause::

    clock gate of a walker fill      port, 2 repeaters, root at 109 ps, 4 delay
                                     buffers, 3 levels wandering west to x = 55,
                                     5 more delay buffers                  484.5 ps
    ungated east skid register       12 delay buffers in a row at the root
                                     (95 to 338 ps), then west to x = 171 and
                                     back east over 350 um                 750.7 ps
    clock gate of a spine group      west to x = 162, then east to x = 431 430.7 ps

The builder balanced the 91 clock gates against the 888 ungated registers by
a chain of delay buffers at the root, and its H-tree over a 2.2:1 die sent
branches west before they turned east.

2.2 Trunk and branch balancing
------------------------------

The core clock of run top_route_2 runs on a trunk of BUFx12f repeaters, 70 um
apart, from the port down the channel to the middle channel, along it west
and east, and up and down each column of sinks. The sinks are sorted into
bins of 45 um, and each bin hangs on a tap for its registers and one for its
clock gates. A clock gate with more than 100 registers gets a tap of its own.
The tree builder then builds only the nets below the taps and the gates
(``-clk_nets``). A branch is a gate's registers, or the registers of a tap.
Every branch is delayed to the latest one by BUFx4 buffers in front of its
gate or its tap, in rounds of one estimate each.

A first version set a lower target and moved late gates up the trunk. The
upper nets then took so many gates that every branch came later, up to
2,070 ps after ten rounds, and that version was dropped. The figures of the
run are listed below, at SS after the tree, from the placement estimate.

==========================================  ======================  ======================
Figure                                      top_route_1             top_route_2
==========================================  ======================  ======================
top registers, clk, SS                      536.1 to 751.1 ps       547.0 to 647.7 ps
top registers, clk, mean                    589.2 ps                572.3 ps
top registers, clk, FF                      not recorded            291.8 to 332.9 ps
branch means after balancing                not built               558.4 to 586.7 ps
delay buffers                               57 (tree builder)       326 (balancing)
slice clk pins against target               -5.1 to +6.3 ps         -8.8 to +9.4 ps
slice ring_clk pins, mean                   403.5 ps (clk 396.5)    378.0 ps (clk 384.0)
setup, hold after the tree                  -273.0 ps, -182.7 ps    -192.3 ps, -109.1 ps
==========================================  ======================  ======================

The registers behind one big gate still spread over up to 48 ps, because a
gate of 560 registers sits at one place in the west region and its registers
fill the region's height. The setup misses are the clock gates' enables: a
gate's clock comes about 120 ps ahead of the registers that launch its enable,
and the worst, from ``hdr_valid`` to a parser buffer's gate, misses by
192.3 ps. A timing repair after the tree made no step on these in
20 minutes and was taken out.

2.3 Hold at the recirculation inputs
------------------------------------

The worst hold paths run from ``recirc_vec`` into the east skid buffer. The
port budgets are set against the mean clock arrival of the top's registers,
and the skid buffer's registers, at the far east end of the trunk behind two
gates of 448 registers each, come about 140 ps after that mean once the
wires are routed globally::

    clock network delay at the port (mean)       508.1 ps
    recirc_vec[175] through its port buffer       31.2 ps
    clock at u_recirc_skid.entry[623]_reg        652.0 ps
    hold slack                                  -132.2 ps

The reports of the tree stage read the mean from before the balancing
(481.7 ps), so their hold figure is too pessimistic by about 30 ps. Padding
some 900 input paths by 130 ps each would not fit in the east region. The
fix is to clock the input registers of both edges early rather than late:
the gates of the skid buffer split by bin, so that their subtrees are short,
and a target below the latest branch for the branches that capture ports.

3 Global Route
==============

Run top_route_1 left 5,203 overflows, 4,708 of them on M6. The router's
resource table gave M6 1.95 million tracks over the die and M7, with the same
pitch, 3.08 million. Probes on that database traced the loss: with the slices
taken out M6 had 3.29 million, and with the M6 straps taken out only
2.07 million. The router treats M6 as a layer with a wide via and halves its
capacity over every obstruction below it, and the slices' abstract blocks M5
whole, so M6 kept 3 tracks of 8 in a gcell over the slices, where the spine
spreads. No via lands on the slices' M5, so M6 now keeps all its tracks in
the router's count (the 15% held back on the other layers is not taken from
it). A region adjustment that would have restored M6 only over the slices
wrapped the router's capacities (GRT-0113) and is not used. The global
router's own alternative (``-use_cugr``) finished in 19 s with 93,180 wire
overflows and was not taken further.

The incremental route after the repair had run on one thread for over
30 minutes, because it rebuilds the slices' pin access for every net it
touches. The repaired design is now routed again whole.

=============================================  ===============  =================
Figure                                         top_route_1      top_route_2
=============================================  ===============  =================
overflow, first global route                   5,203            112
run time, first global route                   4:46 (5 passes)  8:47
slew repairs after it                          486              484
overflow, after the repair                     not finished     120
setup, hold at SS after the repair (estimate)  not finished     -209.5, -155.4 ps
=============================================  ===============  =================

4 Detailed Route
================

The detailed router's passes on the global route of run top_route_2 left the
markers listed below, at 8 threads.

=====  ========  ==========
Pass   Markers   Run time
=====  ========  ==========
0      38,559    18:56
1      16,704    21:02
2      16,116    12:28
=====  ========  ==========

Further passes would have taken 12 minutes or more each for a few hundred
markers, so the stage now ends after pass 1, and the database of run
top_route_2 is that of pass 1. Of its 16,704 markers, 13,011 lie in the middle
channel, 3,132 in the west region, 220 in the port buffer strips, 209 in the
channels between slices and 58 over the slices. In the middle channel they
are mostly on M2 to M4 (8,836 of 13,011: end-of-line keep-outs, shorts and
spacing) and gather toward its east half (x = 425 to 500 um: 4,699). The
channel is 10.248 um between the rows and holds the merge arbiter, the spine
registers, both clock trunks and the spine's drops to the slices' pins.

5 Top Sign-off
==============

Run record_top_1 is ``signoff run signoff/hdisp_top.toml -j 8 --record`` on
the final database and GDS of run top_route_2, with the slice's views from
slice_route_7. It was stopped after 75 minutes, with the port audit of the
timing checks at SS still running in both modes, so routing, clocks, sdc,
constrained, exceptions, levels, goals, faults and record were not judged in
it and ``runs/signoff.csv`` holds no row of the top. The checks
whose pending row was stale at its start (antenna, placement, gatesim,
power, parasitics, corners, grid and macros) passed their items and failed
only on that row, which was then removed. structure, equiv and rtl failed on
the 15 unread ``hdr_side`` inputs and on the slices' ``scan_in`` pins, which
the top's chains rewire. The unread inputs are now listed under
``[[allow]]``, and the slices' scan inputs are held at 0 with the scan enable
under ``[[inserted]]``. Runs with ``--only structure,equiv`` and ``--only
rtl`` on the same database then passed both. lock, size, design, bench,
crossings, coverage and mutants passed in the run itself. The checks that
stay open are listed below with the run's figures.

===========  ===========================================================================
Check        record_top_1
===========  ===========================================================================
routing      not judged: the run was stopped (the router left 16,704 markers)
drc          19 rules fail in the 265 windows of 1,325 that the deck ran, the markers
             mostly in the middle channel near x = 470 um (646 of M4.S.2, 504 of M6.S.1)
lvs          479 shorts where the router left markers, one VDD to VSS in a channel on M5
ir           VDD 46.0% (322 mV in u_slice3), VSS 44.9%, limit 2.0%
slack        setup -329.3 ps at SS (``sp_vec[204]`` into ``u_slice4``, 1,098 endpoints);
             hold -120.5 ps at SS (``recirc_vec`` into the east skid, 6,275 endpoints)
electrical   401 pins over the 320 ps slew limit at SS (worst 589.8 ps); 16 scan and
             ring inputs meet logic with no port buffer
===========  ===========================================================================

Run record_top_2 is the same command with ``-j 7`` on the same database and
GDS (landing commit 885bc5e), run to its end in 94 minutes: every check
was judged, and it wrote the top's row to ``runs/signoff.csv``. It passed
18 checks (lock, size, structure, design, bench, equiv, crossings, coverage,
placement, grid, gatesim, rtl, parasitics, corners, macros, power, mutants
and goals). sdc, constrained, exceptions and levels passed every item and
failed only on their pending rows from record_top_1, and record only on its
own, so those rows were removed. The open checks are listed below.

===========  ===========================================================================
Check        record_top_2
===========  ===========================================================================
routing      37 of 40 rule items fail, for example 2,205 M2 end-of-line keep-outs and
             734 V3 cut spacings, most of them in the middle channel
drc          as in record_top_1 (19 rules in the same 265 windows)
lvs          as in record_top_1 (479 shorts)
ir           as in record_top_1 (VDD 46.0%, VSS 44.9%)
slack        as in record_top_1; hold at FF -101.9 ps, 8,693 endpoints
clocks       east skid registers up to 50.5 ps from the mean at SS, against 47.15 ps of
             port skew (20 of 5,218 port registers); clock slew 101.5 ps at TT on parser
             buffer registers against 60 ps (99 of 9,350 pins)
electrical   as in record_top_1
===========  ===========================================================================

The IR drop follows from the supply model and the power. The analysis drew
0.70 W, eight slices at 87.07 mW each from the slice's own run, against the
plan's 250 mW, and each net is fed at ten single points on M9, which the plan
took for about 36 mA each. The spine's slew and setup misses come from its
nets, which the resizer left unrepeated: it judged them by the slice's
timing view, whose input pins carry 1.7 fF, no slew limit and setup times
that do not depend on slew. The flat run shows the same nets (Own Checks).

6 Supply Model
==============

The ten single-point bumps a net of record_top_2 carry 100 mA each. Run
ir_bumps_1 (``signoff run signoff/hdisp_top.toml --only ir``, on the same
database) feeds each net from 36 bumps of an assumed checkerboard, 43.2 um
apart in x and 40 um in y, each a 16 um pad that feeds the M9 strap of its
net at nine points (``flow/hdisp_top/bumps.py``, specification section 8).

==========================================  ============  ============  ===============
Supply model                                VDD drop      VSS drop      Run
==========================================  ============  ============  ===============
ten single points a net, 100 um apart       46.0%         44.9%         record_top_2
36 pads a net, 43.2 x 40 um checkerboard    12.8%         13.0%         ir_bumps_1
==========================================  ============  ============  ===============

The worst drop moved into the slices of the south row (89.4 mV at
``u_slice6``). The top's M8 and M9 straps (1.6 um every 21.6 um a net) are
the next step: with straps of the kit's widest 2 um at 10.8 um the grid was
built (run top_route_3, below), but that run was not routed to the end, so
its drop was not measured.

7 Run top_route_3
=================

Run top_route_3 tried three changes together on the netlist and slice views
of run top_route_2, in a build folder of its own: the merge
arbiter and the spine registers in a box at the die center (426 um2 of cells
at 40%, 129.1 um wide about x = 282.3 um), M8 and M9 straps of 2 um every
10.8 um a net, and slew and load repair after the global route with 20% of
margin. It was stopped in its detailed route, and none of its changes is in
the flow. Its figures are listed below against those of top_route_2.

===============================================  ===============  ===============
Figure                                           top_route_2      top_route_3
===============================================  ===============  ===============
placement WNS, TNS at SS (ideal clocks)          -10.5, -71.2 ps  -8.1, -9.1 ps
densest 25 um of the middle channel              57% (x = 450)    50% (x = 250)
branch means after balancing                     558.4 to 586.7   576.4 to 602.9
setup, hold at SS after the tree (estimate)      -192.3, -109.1   -202.2, -95.6
overflow, first global route                     112              1,703
overflow, after the repair                       120              2,177
setup, hold at SS after the repair (estimate)    -209.5, -155.4   -266.6, -129.5
detailed route, markers after pass 0             38,559           46,953
===============================================  ===============  ===============

The channel's density is that of the final database of top_route_2 and of
the placed database of top_route_3.

The overflow gathered in the middle channel at x = 325 to 400 um, east of the
box, where the skid buffer's vectors run west into the box and the spine runs
east out of it on the same horizontal tracks. The worst setup path now runs
from the skid buffer's ``full[1]`` register to the spine registers' input
muxes 230 um away (-266.6 ps), a select that fans out to 578 muxes. At the
east end of the channel (top_route_2) that select was short, and the spine
itself was long. Neither placement routes: the box needs its vectors brought
in over the slices on M6 and M7, and the select registered beside the box.

Two further findings of that run:

- The tree builder moves a clock gate to the middle of its registers before
  it builds the gate's tree. The two gates of the skid buffer moved from
  y = 225 um to y = 120 um, while their taps stayed at the bin they had been
  placed in, so each gate's clock runs about 105 um up the east rib and back.
  At the global route the skid's registers arrived 171 ps after the mean of
  the top's registers (hold -160.6 ps on ``recirc_vec``).
- Hold repair after the global route did not finish. On the global route's
  parasitics each buffer routed its nets again (25 minutes without one pass
  over 13,112 endpoints), and on the placement estimate each buffer timed the
  whole design again (13,155 endpoints). It was stopped both times, after
  25 and 5 minutes.

8 Run top_route_4
=================

Run top_route_4 took the placed database of run top_route_2 through a clock
tree whose script first moved each clock gate of more than 100 registers to
the middle of its registers' box, where the tree builder would move it, so
that the gate's tap was placed beside it. It was stopped after its first
global route, and the change is not in the flow. The skid buffer's gates then
stood at y = 120 um with their taps beside them. The figures of both runs
are listed below, at SS on the placement estimate after the tree and on the
first global route's wires after it.

==================================================  ==================  ==================
Figure                                              top_route_2         top_route_4
==================================================  ==================  ==================
top registers, clk, mean at SS at the slice taps    574.5 ps            548.6 ps
branch means after balancing                        558.4 to 586.7      535.9 to 562.1
delay buffers                                       326                 263
setup, hold at SS after the tree (estimate)         -192.3, -109.1      -182.1, -102.4
overflow, first global route                        112                 102
setup WNS, TNS at SS on it                          -208.1, -26,805     -193.0, -23,316
hold WNS, TNS at SS on it                           -132.2, -255,524    -144.3, -211,376
skid register ``entry[623]``, clk at SS on it       652.0 ps            646.2 ps
==================================================  ==================  ==================

The tree is tighter and every total is better, but the skid buffer's
registers still arrive about 150 ps after the mean on the global route's
wires, against about 10 ps on the tree stage's estimate. The skid's gated
trees span the east region's full height of 240 um in a strip 2.9 um wide,
and the cause of the gap between the estimate and the routed wires there was
not traced in this run.

9 Next Steps
============

The causes above point to these changes, in order of what they unblock:

- The merge arbiter keeps its box at the die center, with the skid buffer's
  select repeated into the box and the vectors from the skid and the parser
  brought in over the slices on M6 and M7 (top_route_3). The middle channel
  cannot be widened toward 12 um: the next row pitch on the 2.16 um grid of
  rows and M4 tracks gives 12.42 um.
- The spine's nets are repeated in the middle channel by a script, since the
  resizer does not see their far loads through the slice's view.
- The big clock gates are moved to the middle of their registers before the
  trunk is built, so that their taps follow them (top_route_4), the skid
  buffer's routed clock is traced to its layers and lengths, and the input
  registers of the east skid buffer and of the parser are clocked ahead of
  the mean.
- Hold is repaired on the routed top by a scripted ECO stage with its own
  buffer placement, since the resizer's hold repair does not finish here.
- M8 and M9 are made denser (2 um straps every 10.8 um, as built in
  top_route_3) and the drop is measured again on the bump array.
- A wider west region brings the outline toward 5:2 (2.17:1 now).
