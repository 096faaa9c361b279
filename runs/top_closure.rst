.. ==========================================================================
.. top_closure.rst  Top rebuilt on the 5:2 floorplan, from a clean build
.. ==========================================================================

===========
Top Closure
===========

1 Runs
======

The whole build started from an empty build folder at commit ``273ab97``:
the slice from RTL to GDS (``make slice-final THREADS=8``, 67 minutes), its
sign-off run (record_slice_8, below), then the top from synthesis to GDS
(``make top-abstract top-final THREADS=8 TOP_THREADS=8``). The top's
placement is run top_place_8 and the rest of its flow run top_route_5. The
top's RTL is the one with the merge arbiter and spine root in the west
region and the registered recirculation hop (specification, section 12).

The slice came out identical to run slice_route_7. Its sign-off run
(record_slice_8, ``signoff run signoff/hdisp_slice.toml -j 6 --record``, 22
minutes) ended in::

    PASS  slack        36 of 36 items passed, 189 s
    PASS  drc          3 of 3 items passed, 943 s
    figures: ... setup_slack_ns=0.002432 hold_slack_ns=0.001706 ...
    SIGNOFF PASS hdisp_slice-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Floorplan
===========

The outline script drew the die of the specification's section 6.4::

    outline: core 603.504 x 239.760 um (2.52 to 1), slice 104.112 x 110.700 um
    outline: west 103.248 um (6208 um2 of registers and cones, 25%), east 25.056 um (565 um2, 9%)
    outline: strips 2.16 um, channels 11.664 and 10.260 um

The die is 605.664 x 241.920 um (2.50:1, 146,522 um2). The cells were sorted
into the regions as listed below.

======  ======  ================  ===============
Region  Cells   Cell area (um2)   Region (um2)
======  ======  ================  ===============
west    27,018  5,284             20,676
merge   4,418   966               4,050
east    2,304   598               5,979
north   2,636   192               1,743
south   2,636   192               1,017
======  ======  ================  ===============

3 Repeaters and Placement
=========================

The repeater script placed one BUFx12f repeater for each spine net in the
middle channel west of each slice column, and five on each hop net in the
vertical channels::

    repeat: 450 spine nets, 1800 repeaters
    repeat: 450 hop nets, 2250 repeaters

The port buffers were 3,664 input and 2,643 output buffers from
``buffer_ports`` and 20 on the scan ports, inserted after the chains were
stitched. The resizer's electrical repair added 4,007 buffers in 622 nets and
its timing repair 525. Placement ended with ideal clocks at::

    cells: 58862 as placed (41285 logic, 6327 port buffers, 11250 taps)
    worst slack max -0.71
    tns max -0.71

=========================  ==================  ==================
Figure                     top_place_6         top_place_8
=========================  ==================  ==================
die (um)                   524.0 x 241.9       605.7 x 241.9
aspect ratio               2.17 to 1           2.50 to 1
merge arbiter              middle channel      west region
spine and hop repeaters    none                1,800 and 2,250
cells as placed            54,418              58,862
WNS at SS (ps)             -10.5               -0.7
TNS at SS (ps)             -71.2               -0.7
=========================  ==================  ==================

4 Clock Tree
============

The big clock gates (more than 100 registers) were split into one copy for
each 45 um placement bin, and the branches were balanced::

    branch balancing: 458 delay buffers, branches 536.9 to 562.4 ps
    slice clk taps: top registers at 551.6 ps, slice insertion 192.3 ps mean and 242.8 ps latest, target 340.2 ps

Each slice tap tried three buffer sizes on each level of its trunk within
120 ps of the target and kept the latest trial that arrived by it (level 5,
BUFx4, 278.6 to 302.3 ps). Delay buffers then brought the taps to the
target, but overshot it::

    u_slice0  clk at  332.1 ps against  340.2 ps
    u_slice3  clk at  355.6 ps against  340.2 ps
    slice clk taps: 18 delay buffers

The delay loop stops only once a tap is within 10 ps below the target, and
one BUFx4 with its wire adds more than the 18 ps step that it assumes, so
six of the eight taps ended 10.6 to 15.4 ps late. The latest slice sink then
lies at 356.3 + 242.8 = 599.1 ps at SS, over the 595 ps limit before any
routed parasitics. The figures at the end of the stage are listed below.

=============================  ===================  ===================
Figure (placement estimate)    SS                   FF
=============================  ===================  ===================
top registers, ``clk``         545.7 to 595.5 ps    285.9 to 319.8 ps
top registers, ``ring_clk``    567.1 to 591.5 ps    293.4 to 309.9 ps
slice ``clk`` pins             330.6 to 356.3 ps    178.5 to 196.3 ps
slice sinks, from the view     472.4 to 599.1 ps    n/a
=============================  ===================  ===================

With propagated clocks, setup fell to -242.3 ps (TNS -15,488.1 ps, 324
endpoints) and hold to -53.6 ps. Timing is not repaired after the tree.
The failing endpoints are of two classes:

- 75 clock gate enables, worst -232.6 ps, from ``hdr_valid`` into the
  parser's buffer gates. The gate copies are clocked at 386.7 to 408.6 ps,
  about 180 ps ahead of the registers below them, and the enable now runs to
  every bin copy through nine buffers (about 400 ps after a 470 ps input
  budget)::

      584.3  clock network delay (propagated)
      470.0  input external delay
     1477.1  u_parser.g_buffer[2].u_low_gate.u_icg/ENA
      386.7  clock network delay (propagated), capture
     -242.3  slack (VIOLATED)

- 249 registers, worst -119.6 ps on ``recirc_ready_reg/D`` from
  ``recirc_valid``: the register is clocked at 506.8 ps while its port's
  budget is referenced at 574.6 ps, and an INVx1 drives 11.7 fF at a slew of
  183.6 ps on the way.

5 Global Route
==============

The global route had 80 overflows before the electrical repair (48 on M4,
30 on M6) and none after it::

    Total         11882640       1883357           15.85%             0 /  0 /  0
    worst slack max -249.9
    worst slack min -68.3
    tns max -20570.4
    tns min -81431.0

Setup stays at the tree's figure, since nothing repairs it after the tree.
Hold is worst on the scan and header inputs, whose registers are clocked
about 85 ps after the register that their budget counts from::

    531.1  clock network delay (propagated)      scan_in[7], launch
    616.0  clock network delay (propagated)      u_parser.buffer_low[1966]_reg, capture
    -68.3  slack (VIOLATED)

6 Detailed Route
================

The first detailed route ran without a bound on the passes. Its markers
after each pass are listed below, and it was stopped in its third pass,
since at about 25 minutes a pass it could not reach zero in the session.
The flow then took a bound on the last pass (``TOP_DR_PASSES``), and the
route was run again from the same global route with passes 0 to 2, which
gave the same counts.

====  =======  ========  ========
Pass  Markers  Run time  Note
====  =======  ========  ========
0     65,119   24 min    both runs
1     34,144   24 min    both runs
2     32,329   11 min    bounded run, then stopped
====  =======  ========  ========

The router's report (``6_route_drc.rpt``, 28,170 markers) places 81% of
them in the west region and 18% in the middle channel. Within the west
region they gather in the merge box at its east side, level with the middle
channel, where the 450 spine nets leave east and the 450 hop nets arrive.
The markers are counted below by region.

======================  =======  ==============================================
Region                  Markers  Main classes and layers
======================  =======  ==============================================
west region             22,714   EOL keep-out 8,718, short 5,069, spacing 3,743;
                                 M2 7,928, M3 6,357, M4 4,572
middle channel          5,155    spacing 1,610, short 1,297; M4 1,537, M5 1,005
east region             202      spacing 91
vertical channels       52       spacing 24
north and south strips  47       short 31
======================  =======  ==============================================

A map of the west region in 10 x 40 um bins shows up to 3,806 markers a bin
at x = 80 to 90 um, y = 120 to 160 um (the merge box), and 1,272 to 2,161
a bin over the parser at x = 20 to 80 um, y = 80 to 120 um. The global
route saw no overflow there because its adjustment of 0.15 on M2 to M7
leaves 85% of the tracks to it, and the box holds 4,418 cells with about
900 long nets on its east edge. The next floorplan must give the spine
root and the hop's west buffer the length of the channel mouth instead of a
45 x 90 um box, and the global route a higher adjustment over the box, so
that it sees the crowding before the detailed route does.

The markers are drawn over the placed cells in ``runs/top_route_markers.png``
(``flow/marker_map.py`` on the final DEF and the router's report). Besides
the merge box and the parser, the middle channel shows a column of markers
at each group of spine repeaters.

7 ECO Stage
===========

The ECO stage extracts the routed top and repairs hold and slew on it. Its
first three tries on the database of the bounded route each failed, and each
failure was fixed in the stage:

- The SPEF reader stopped on the repeaters' names (``STA-1670 ... syntax
  error``). The repeater script cut the brackets out of the spine's escaped
  bus names, which left escaped underscores (``spine_repeater_sp_vec\_0\_0``).
  The stage now drops those backslashes from 3,584 repeater and net names
  before it extracts.
- The hold script crashed the timer (signal 11 in ``getProperty``) twice,
  because it read path ends after the timer had searched again, first after
  an edit and then for a setup slack. It now reads every hold path end
  before anything else.
- On the extracted top the stage found 6,662 failing hold endpoints (-74.0
  ps) and 408 failing setup endpoints (-208.2 ps), put 12,380 delay cells in
  front of the 12,381 endpoints below its 10 ps margin and 333 buffers on
  251 slew misses, and had 21,339 nets to route again. Its incremental
  global route ran on one thread for more than 25 minutes and was stopped.

The top was then finished through the stage without edits (``TOP_HOLD_ECO
= 0``), so the hold figures of the sign-off run are those before any
repair. The stage's own figures on the routed and extracted top were::

    worst slack max -208.2
    worst slack min -74.0
    tns max -29145.6
    tns min -90707.7
    failing setup endpoints 408
    failing hold endpoints 6662
    slew violations 300

Delay cells at a 10 ps margin on every endpoint are too many for the west
region, where the route already crowds. Most of the misses are the port
inputs, whose registers are clocked up to 85 ps after the register that
their budget counts from, so the next tree must clock the port registers at
their reference before hold is repaired.

8 Clock Tree Trial
==================

The tree-stage misses were traced to their causes on a copy of the tree
database, and the fix was judged at the tree stage and at a trial global
route (run topcts_2, four threads). Each big clock gate is now split into
copies of at most 16 registers (ICGx5, no tree below them), which puts the
gate clock pins at 499 to 560 ps instead of 442 to 540 ps. The enable's
driver is cloned for each further placement bin, early port registers with a
setup miss are delayed to the mean, and a bounded setup repair follows the
tree (``repair_timing -setup -setup_margin 10 -skip_pin_swap``, 1,063 s).
Pin swaps were left out, because with them the repair stopped on ODB-0372
at a hop repeater's dont-touch net.

==========================  =====================  =====================
Figure (SS)                 top_route_5            topcts_2
==========================  =====================  =====================
WNS, TNS at the tree        -242.3, -15,488.1 ps   -31.8, -1,518.1 ps
gate enables failing        75, worst -232.6 ps    116, worst -31.8 ps
registers failing           249, worst -119.6 ps   13, worst -4.3 ps
top registers               545.7 to 595.5 ps      547.9 to 611.4 ps
WNS, TNS at global route    -249.9, -20,570.4 ps   -37.4, -3,008.2 ps
hold at global route        -68.3 ps               -61.9 ps
overflow at global route    0                      322
==========================  =====================  =====================

The trial leaves three items for the next run: 116 gate enables still miss,
since the copies of a gate in one bin share the original driver through
four buffers; the latest top register comes at 611.4 ps, over the 595 ps
limit; and the global route overflows at 322 places. The change is in the
flow of the landing commit and has not been taken through a detailed route.

9 Sign-off
==========

Run record_top_3 is ``signoff run signoff/hdisp_top.toml -j 7`` on the final
database of top_route_5 with every check but drc and lvs (``--only``, own
output folder, no ``--record``), since the route's markers decide both. The
check results are listed below.

============  ==================================================================
Check         Result
============  ==================================================================
lock, size,   pass
design,
structure,
bench,
equiv,
coverage,
crossings,
placement,
rtl,
gatesim,
grid,
macros,
parasitics,
corners,
power
mutants       pass, 29 of 30 and 20 of 20 (a survivor in ``u_slice2``'s
              scoreboard)
slack         open, 22 of 30 items: setup -198.3 ps at SS from ``hdr_valid``
              into ``u_parser.g_buffer[2].u_low_gate.u_icg/ENA`` (419
              endpoints), hold -84.7 ps at SS and -59.2 ps at FF from
              ``scan_in[7]`` (5,090 and 7,012 endpoints)
electrical    open, 7 of 13 items: 300 pins over the slew limit at SS, worst
              427.1 ps; 6 split clock gates' scan enables at 333.3 ps at TT
              and FF
ir            open, run alone (``--only ir``, 786 s): VDD 4.06% (28.4 mV at
              ``u_slice7``, 516.1 um, 59.7 um), VSS 3.66%, each net fed over
              its 56 M7 pin shapes
clocks,       did not end within the session: the port audit of the timing
routing,      check ran single-threaded for more than an hour in each of two
sdc and the   runs
rest
============  ==================================================================

Against record_top_2 on the first floorplan, the worst setup improved from
-329.3 ps to -198.3 ps and moved from the spine to the clock gates, whose
cause section 4 gives. The slew misses fell from 401 pins (worst 589.8 ps)
to 300 (worst 427.1 ps), and every scan and ring input now has its port
buffer. Hold is worse, since no hold repair ran. The drop of 4.06% lies
over the slices, where the top reaches each slice's M5 pins only through
M6 straps of 0.288 um every 10.8 um; that cause is inferred from where the
worst node lies and was not traced further.

10 Not Checked
==============

DRC and LVS were not run on top_route_5. The hold ECO was not completed, so
no figure here includes hold repair. The top was not timed with revision B's
slice views. The clock tree of the landing commit (topcts_2) was not taken
through a detailed route, and the cause of its latest register at 611.4 ps
was not found. The slice tap delays that overshoot their target by up to
15.4 ps (section 4) are not fixed in the flow.

11 Second Floorplan
===================

Run top_route_6 rebuilt the top from its floorplan on the flow of commits
``1d78e8b`` and ``23420a3`` (``make top-final TOP_THREADS=8 TOP_DR_PASSES=4
TOP_HOLD_ECO=1``), the RTL and slice views unchanged. Each change answers a
cause found in top_route_5's reports, as listed below.

==========================  ==================================  ==================================
Miss in top_route_5         Cause                               Change
==========================  ==================================  ==================================
22,714 markers in the       global placement took the west      one rectangle a region; the merge
west region, 12,043 of      region as its bounding box, which   cells in a strip 30 um wide over
them in 30 x 60 um of the   held the merge box, and spread      the die's height; density target
merge box                   each region against its own cells   0.60 to 0.50
                            only, so parser and merge cells
                            lay over each other (0.74 of the
                            area in ``4_1_global``)
markers at every M7 strap   each rail's stack to M7 had arrays  two cuts a layer
in the channels and the     as wide as the strap, 0.5 um pads
west region                 on M3 to M6 at every rail
68 logic cells in the       the merge box ended 0.34 um short   regions end 2.16 um short of the
west channel                of the channel and the legalizer    end channels
                            moved cells over its edge
12,380 hold cells and a     one cell for every endpoint, put    hold cells before the detailed
stopped incremental route   in after the detailed route         route, one for all failing loads
                                                                of a net, on placement parasitics
slice clk pins at 330.6     a delay buffer before a slice pin   one buffer a round, sized down or
to 356.3 ps against 340.2   adds 25 to 30 ps, not 18            taken out when it passes the target
VDD drop 4.06%              10 mA through each M6 to M7 via of  M6 straps 0.576 um every 5.4 um
                            one M6 strap a slice                (0.288 um every 10.8 um)
==========================  ==================================  ==================================

A detailed route pass on top_route_5's own global routes with the new rail
vias was run to judge the grid change alone (run pdn_ab_1): pass 0 ended
with 42,945 markers against 58,320 on the old grid, still 34,389 of them in
the west region, which the placement change addresses.

Placement (top_place_9) gave -17.3 ps with ideal clocks, and the densest 10
um bin of the west region held 0.52 of its area in cells (0.74 in the merge
box before). Its first try ended chain 8 at the east edge (-114.4 ps to
``scan_out[8]``), because the walk over the lower half of the flops left the
farthest ones to the end. The chains are now walked back from their scan
outputs, and all five end within 19 um of the west edge.

The first clock tree on the new placement came at 630.5 ps, because the 48
gates of the ring register file now lie in the north-west corner, the
farthest point from the clock port, and each had a tree of its own over up
to 60 um (623.4 ps mean). Splitting them like the big gates did not bring
them forward, since the whole corner's taps come late. Balancing is now
capped at 573 ps, and 95 branches of that corner stay later, up to 642.0 ps.
At the end of the tree stage::

    clock clk      ss: 11053 top sinks, insertion  509.4 to  599.1 ps, mean  547.9
    clock clk      ff: 11053 top sinks, insertion  285.0 to  327.6 ps, mean  300.0
    setup misses after repair: gate ENA   280 endpoints, worst  -141.8 ps, total  -16744.0 ps
    setup misses after repair: registers  208 endpoints, worst  -132.3 ps, total   -3221.7 ps

The worst path runs from ``hdr_valid`` through eleven repair buffers (343
ps) to a split gate's enable, whose clock pin comes at 402.8 ps against the
port's reference at 543.5 ps, with 73 ps of setup. The global route stage
put in its hold cells in two rounds::

    hold round hold_gr: 11340 endpoints on 7165 nets, 5183 shared a cell
    hold round hold_gr2: 1223 endpoints on 958 nets, 529 shared a cell
    worst slack max -121.5
    worst slack min -5.0

============================  =================  =================
Figure (SS)                   top_route_5        top_route_6
============================  =================  =================
WNS at placement, ideal       -0.7 ps            -17.3 ps
WNS at the tree               -242.3 ps          -141.8 ps
WNS, hold at global route     -249.9, -68.3 ps   -121.5, -5.0 ps
hold cells before the route   0                  8,123
overflow at global route      0                  616
slice clk pins                330.6 to 356.3 ps  330.5 to 342.1 ps
============================  =================  =================

The detailed route was bounded to five passes and converged, with the
markers falling by pass as listed below. The 117 left lie in the middle
channel at the spine repeaters, and 2 in the west region
(``runs/top_route_6_markers.png``).

====  ===========  ===========
Pass  top_route_5  top_route_6
====  ===========  ===========
0     58,320       24,200
1     34,144       5,792
2     32,329       4,354
3     n/a          398
4     n/a          117
====  ===========  ===========

On the extracted routed top the ECO stage found::

    worst slack max -116.3
    worst slack min -8.3
    failing setup endpoints 757
    failing hold endpoints 4
    slew violations 244

It put in 299 hold cells for 307 endpoints and repaired 331 slew misses,
and routed 1,412 nets again. Its detailed route then counted 4,051,994
markers at 70% of its first pass with 22 GB in use, and was stopped. Its
cause was not traced. The top was finished without the ECO's edits
(``make top-final TOP_THREADS=8 TOP_DR_PASSES=4 TOP_HOLD_ECO=0``), so its
final database is the routed one with 117 markers, 4 hold misses and 244
slew misses.

Run record_top_4 is ``signoff run signoff/hdisp_top.toml -j 7`` on the final
database of top_route_6, the whole command without ``--record``, started at
the end of the route. The checks that had ended when the session closed are
listed below against record_top_3.

============  ==============================  ==============================================
Check         record_top_3 (top_route_5)      record_top_4 (top_route_6)
============  ==============================  ==============================================
slack         setup -198.3 ps (419            setup -124.2 ps at SS (795 endpoints), from
              endpoints); hold -84.7 ps at    ``hdr_valid`` into a split gate's enable; hold
              SS, -59.2 ps at FF, about       -16.2 ps in functional mode (1 endpoint) and
              5,000 to 7,000 endpoints        -59.3 ps at SS and -43.8 ps at FF in shift
                                              mode (45 and 425 endpoints)
electrical    300 slew pins at SS, worst      244 slew pins at SS, worst 462.1 ps at the
              427.1 ps                        driver of a core reset leaf; 39 at TT, 43 at FF
lvs           not run                         15 shorts, 9 M2 wires missing from the GDS
drc           not run                         14 rules in the 305 windows of 1,525 run:
                                              V1.M2.EN.2 41,563, M5.AUX.3 31,918, M3.S.6
                                              5,276, M2.S.6 1,121 and 10 with fewer
crossings     pass                            2,550 unlisted crossings into the split
                                              register file gates; a reset synchronizer's
                                              first stage ends scan chain 9
============  ==============================  ==============================================

lock, size, structure, design, bench, equiv, coverage, placement, rtl,
gatesim, mutants, grid, power, macros, parasitics and corners passed. The
port audit of the timing check in shift mode at SS was still running after
45 minutes, so ir and routing were run alone on the same database, each
with its own output folder::

    FAIL  ir           0 of 2 items passed, 807 s
            fail drop/VSS: 2.5951 % (at most 2), 18.2 mV at u_slice7 (515.916, 59.682)
            fail drop/VDD: 3.0479 % (at most 2), 21.3 mV at u_slice7 (516.108, 59.682)
    OPEN  routing      4 of 33 items passed, 756 s
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The wider M6 straps took the drop from 4.06% to 3.05% on VDD (run top6_ir),
still above the 2.0% share. The router check found 13,689 corner spacing
markers on M2 to M6 and 79 others (run top6_routing), because the ECO stage
wrote the database after its extraction had dropped the router's patches.
Without edits the stage now writes the database first. That the same loss
made the ECO's own detailed route count over four million markers is
likely, but was not shown. clocks, sdc, constrained, exceptions, levels and
goals had not ended when the session closed. The
DRC markers lie mostly over the west region (173,264 of 275,238 marker
shapes in the windows run, stock rules included), and rules M5.AUX.3 and
V1.M2.EN.2 were not seen on the slice, which the same router routed. Their
cause was not traced.

The crossings configuration named the register file's gates before they
were split, and now names their copies too (``u_icg*``). With it, the
crossings check alone on the same database (run top6_crossings) passed 9 of
10 items, and only the synchronizer's item failed. The flow now keeps
the first stage of every synchronizer off the end of a scan chain; the
search for crossing flops had missed the reset synchronizer, whose data
input is tied. Neither change has been through a whole top run.

12 Slice Clock Tree Trial
=========================

The slice's own clock pins spread over 101 ps at SS in the flat analysis of
top_route_5, which alone fills the 100 ps skew budget of both levels. The
tree of branch ``sclk`` (register file columns on branches of their own,
leaves balanced by threshold flavour after the tree and on the routed wires)
was merged with main and run from the slice's placement on six threads, in a
build folder of its own (run sclk_1, ``make slice-final THREADS=6``, 58
minutes to GDS). Its figures are listed below.

==============================  =================  =================
Figure (SS)                     slice_route_7      sclk_1
==============================  =================  =================
clock pins at the tree stage    241.3 to 298.7 ps  255.2 to 276.1 ps
clock pins routed, before swap  n/a                258.3 to 292.1 ps
setup at the final stage        +2.4 ps            -17.5 ps
hold at the final stage         +1.7 ps            +11.1 ps
==============================  =================  =================

The routed leaves spread over 33.9 ps, and the swap stage's balancing round
was taken back because it widened the spread. The slice misses setup by 17.5
ps (104.6 ps in total), so the branch is not merged, and the slice stays as
signed off in record_slice_8. Its sign-off command was not run.

13 Layout Merge, ECO Split and Run top_route_7
==============================================

The DRC markers of record_top_4 were traced in the GDS of top_route_6.
Rule M5.AUX.3 (31,918 markers) came from the merge: the slice's layout and
the top's power stacks both use a via cell named ``VIA_VIA45_1_2_58_58``,
the slice's with M5 bars of 0.12 um, and the merged GDS kept one cell for
both, so the top's stacks took the slice's bars. The slice's via cells are
now renamed with the prefix ``hdisp_slice_`` before the merge
(``flow/gds_prefix.py``, commit ``bb7c665``). The same routed DEF of
top_route_6 was streamed again with it and read by ``signoff run
signoff/hdisp_top.toml --only drc,lvs`` in an output folder of its own
(run restream_drc):

================  ============  =============
Rule              record_top_4  restream_drc
================  ============  =============
M5.AUX.3          31,918        0
V1.M2.EN.2        41,563        41,563
M3.S.6            5,276         5,276
M2.S.6            1,121         1,121
V6.S.1-2-3        7,954         7,954
V1.S.3            147           147
others            < 15 each     < 15 each
gds/wires         9             9
================  ============  =============

The stock-class marker shapes fell from 130,984 to 115,040. LVS was
unchanged: 15 shorts, at the router's markers in the middle channel, and 9
M2 wires missing from the GDS. The remaining classes have these causes, as
read from the marker positions and the router's reports:

- V1.M2.EN.2, M2.S.6, M3.S.6 and V1.S.3 lie where the router had patched
  its wires. The finishing stage wrote the routed DEF after extraction,
  which drops the patches. The ECO stage is now split (``ECO_STEP=extract``
  writes the named database before it extracts the SPEF, and
  ``ECO_STEP=repair`` reads that SPEF in a session of its own), so that no
  extraction comes before a write. Not yet read by the sign-off command.
- V6.S.1-2-3 comes from the two V6 cuts of each M2 to M7 rail stack, 34 nm
  apart; the stacks now take one cut a layer (commit ``d4e27e2``).
- gds/wires: DEF segments on M2 shorter than a cut, which the stream drops.
  Not fixed.
- The shorts and the middle channel markers sit at the x of the M7 straps,
  where the rail stacks' M6 pads leave the spine repeaters' nets no track.
  The one-cut stacks are the first change aimed at them.

Run top_route_7 took the flow of commit ``bb7c665`` from the top's
placement (the same RTL and slice views as top_route_6) with a hold round in
shift mode before the detailed route (``ROUTE_STEP=shift_hold``). Its
figures until the machine was lost, during the third pass of the detailed
route:

==============================  ==============================
Stage                           top_route_7
==============================  ==============================
placement, setup                -17.3 ps
tree, setup after repair        -132.3 ps
global route, setup             -122.5 ps
global route, functional hold   11,308 endpoints and 7,165 hold
                                cells in the first round, 1,364
                                and 1,017 in the second; -0.3 ps
shift hold before the route     -65.8 ps to -2.6 ps, 354 cells
detailed route markers          29,988, 6,169 and 4,924 after
                                passes 0, 1 and 2
==============================  ==============================

The run wrote no routed database, and its figures are from its logs; none
was read by the sign-off command.

Setup on the routed top_route_6 failed at 795 endpoints: 286 enables of
split clock gates (245 of them from ``hdr_valid``), 493 register to
register paths of the walkers (worst -109.8 ps routed, -36 ps placed), 7
from ``hdr_side``, 4 into ``meN_rd_ready``, 2 into ``sp_vec`` and 1 into a
core reset leaf. A placed fanout tree for the header gates' enables
(``flow/hdisp_top/enable_tree.tcl``, trial on the tree database of
top_route_6 with placement parasitics) took the worst enable from -144.5 ps
to -86.6 ps (179 endpoints failing), and with the ``hdr_valid`` pin moved by
hand to the middle of the west edge to -6.7 ps (21 failing). Both are in
the flow of commit ``d4e27e2``, with the pins of ``hdr_valid``,
``hdr_last`` and ``hdr_ready`` at the middle of the west edge.

The clock of top_route_6 in the flat analysis arrived at 455.9 to 578.0 ps
at the slices' sinks and at 502.9 to 586.8 ps at the top's registers, so
the skew needs both the slice's own spread narrowed (run sclk_1: 33.9 ps,
but setup -17.5 ps) and the top's registers moved into the slices' window.
Neither is done.

14 Whole Run from an Empty Build Folder (clean_1)
=================================================

The machine's earlier build folder was lost, so run clean_1 built both
levels and revision B again from an empty build folder, at commit
``815505f`` (the flow of ``d4e27e2``, whose changes had not been run, with
the detailed route bounded at pass 24). Its steps were the make targets and
sign-off commands that ``make signoff`` runs, started side by side where
they do not depend on each other, with eight threads for each flow and four
or eight for each sign-off run. They are listed below.

==========================================  =========  ===============================
Step                                        Time       Result
==========================================  =========  ===============================
``make slice-final THREADS=8``              38 min     final stage's estimate: setup
                                                       -1.5 ps, hold +6.8 ps
``make top-synth``                          32 s
``signoff run signoff/hdisp_slice.toml``    25 min     SIGNOFF PASS, 29 checks
(record_slice_9, ``-j 4``)
``make rev-b-final rev-b-tb`` (eco_b_5)     11 min
``signoff run ... -D rev=b`` (record_b_3,   21 min     SIGNOFF PASS, 30 checks
``-j 4``)
``make top-abstract`` to the global route   55 min     see below
detailed route, passes 0 to 5               71 min     61 markers
detailed route, guide tiles pass            51 min     stopped, see below
detailed route again, passes 0 to 5         62 min     61 markers, the same
ECO stage, hold and slew edits              17 min     stopped by the router,
                                                       DRT-1231
finish without the ECO's edits              6 min      GDS
(``TOP_HOLD_ECO=0``)
==========================================  =========  ===============================

The slice's sign-off figures equal those of record_slice_8 (setup +2.4 ps,
hold +1.7 ps, 24,596 timed endpoints, wire length 254,380 um, 87.066 mW), and
revision B's those of record_b_2 (+2.1 ps and +2.1 ps). A first sign-off run
of the slice, started in a checkout beside this one, could not reach the
specification's limits file and judged the lock not applicable; the run was
repeated as record_slice_9 with the limits in reach.

The top's figures by stage, against top_route_6 and top_route_7 (the same
RTL and slice views):

=============================  ===============  ===============  =================
Stage                          top_route_6      top_route_7      clean_1
=============================  ===============  ===============  =================
placement, setup               -17.3 ps         -17.3 ps         -0.4 ps
tree, setup after repair       -141.8 ps        -132.3 ps        -130.6 ps (the
                                                                 core reset leaf
                                                                 of slice 3);
                                                                 gate enables
                                                                 -12.2 ps
global route, setup            -121.5 ps        -122.5 ps        -47.9 ps
global route, hold             -5.0 ps          -0.3 ps          -3.9 ps
shift hold before the route    n/a              -2.6 ps          -17.6 ps
detailed route markers         117 (pass 4)     4,924 (pass 2)   61 (pass 5)
=============================  ===============  ===============  =================

The enables of the header's clock gates, which had failed by 141.8 ps at
the tree stage of top_route_6, came out at -12.2 ps after the tree stage's
repair, with the handshake's pins at the middle of the west edge and the
placed enable tree (96 enable gates, 44 of them copies, two levels below
the root). At the global route the worst paths are the hop's valid into the
recirculation buffer's split gates (-47.9 ps), a parser walker's rotate
register (-45.6 ps) and ``hdr_side[63]`` (-44.9 ps). The global route left
832 overflows, in the middle channel, where spine and hop repeater nets meet
(top_route_6: 616).

The detailed route took passes 0 to 5 from 30,065 markers to 6,396, 4,979,
457, 158 and 61. The router then began its guide tiles pass, which ran on
one thread for 51 minutes (23 GB) without ending, and was stopped. The bound
of the route and of its ECO was set to pass 5 (``TOP_DR_PASSES``, commit
``a474079``), and the route was run again from the same global route.

15 Cause of the Top's Drop
==========================

The sign-off drop analysis of the top (3.05% on VDD in top6_ir) was
repeated on the global route database of clean_1 with the same resistances
and sources (the 56 M7 pin straps of the net, each 0.544 um wide and the
die's height long) and only the eight slices drawing current, 87.066 mW
each (run irprobe_1, an OpenROAD session outside the flow). It gave the
same 3.05% (21.3 mV) at the same place, ``u_slice7`` at (516.108, 59.682).
Its current file shows why:

- the solver has one node a slice supply pin, at the middle of each 108.6
  um M5 pin (y = 59.682 is 55.35 um above slice 7's origin), and each of the
  37 VDD pins of a slice takes 3.4 mA there;
- from there the current runs on the 0.12 um M5 pin to the two M6 straps
  next to that point (1.16 mA down to y = 55.797 and 2.2 mA up to
  y = 61.197), and not to the other 18 straps over the slice;
- those two straps carry it to the M7 straps, 8.7 mA through each V6
  crossing.

In the slice, the current enters its M5 straps along their whole length
through the rails' via stacks, and the slice's own analysis (0.55%) feeds
its M5 pins along that length. The same session with each slice supply pin
cut into pieces of 2.7 um, each a pin of its own so that the solver puts a
node in each (run irprobe_2, 3,034 pieces), gave 0.10% (0.68 mV) on VDD.
The drop that the top's sign-off analysis reports is therefore mostly the
0.12 um M5 pin between the point where the solver puts the slice's whole
current and the two nearest M6 straps, not the top's grid. The row stays
open as a tool item. ``make ir-spread`` (``flow/ir_spread.tcl``) stands in
for it: the sign-off analysis's resistances, sources and instance power,
with the slice pins in pieces, at most 2.0% on each net; ``make
ir-spread-bad`` runs it with the pins whole and must fail (3.05% on VDD on
the same database). The slice's own drop of 0.55% comes on top of the
figure that it reports.

The second detailed route from the same global route, bounded at pass 5,
gave the same 61 markers. The routed and extracted top, before any edit
(the ECO stage's first session, ``6_2_before_eco``), read:

::

    worst slack max -74.1
    worst slack min -12.4
    tns max -16138.5
    slew violations 419

The ECO stage then put in 452 hold cells for 1,663 endpoints, repaired 291
slew misses and routed 1,694 changed nets again. Its detailed route went
from 5,757 markers after pass 0 to 318 after pass 1, and stopped in pass 2::

    [ERROR DRT-1231] Pin entries\[583\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_parser.g_walker\[0\].u_walker.containers\[50\]_reg/D does not have access point

Both pins belong to cells whose nets the stage did not change, beside new
hold cells. A variant that also routed again every net of a cell within
2 um of a new or resized cell chose 27,782 nets, and was stopped for its
memory while the sign-off run needed it; it is not in the flow. The top was
finished without the ECO's edits (``make top-final TOP_HOLD_ECO=0``), so its
final database is the routed one with 61 markers, the hold misses and the
slew misses listed above.

The five worst setup misses of the routed top (the finish stage's report) are
register to register paths inside the parser's walkers. The worst::

    643.1  clock network delay (propagated), launch
    815.5  u_parser.g_walker[0].u_walker.word_pick[32]_reg/QN, fanout 18, slew 288.6
   1540.8  u_parser.g_walker[0].u_walker.next_onehot[14]_reg/D
    532.2  clock network delay (propagated), capture
     44.5  clock reconvergence pessimism
    -74.1  slack (VIOLATED)

The launching register is clocked 110.9 ps after the capturing one, and
drives 18 loads from a scan flop of the smallest drive. At the tree stage the
branches behind the parser's split gates came up to 634.8 ps against the
balancing cap of 573 ps (72 branches over it, all of the north-west corner
and the register file), while the top's registers spread over 572.4 to
655.6 ps at SS (mean 596.5 ps). The fix is at the tree: those branches are
the farthest from the clock root in the west region.

16 Own Checks of clean_1
========================

``make own-checks`` ran on the build folder of clean_1 beside the top's
sign-off run:

==================  ======  ==============================================
Check               Result  Figure
==================  ======  ==============================================
flat-timing         fail    func SS: setup -996.5 ps (674 endpoints),
                            hold -29.9 ps; func FF: hold -37.7 ps (3,219);
                            shift SS and FF: hold -133.1 ps and -136.5 ps;
                            insertion 471.6 to 648.1 ps and skew 176.5 ps
                            at SS, 286.4 to 408.8 ps and 122.4 ps at FF;
                            one driver without parasitics (a dead inverter)
flat-timing-bad     pass    the damaged inputs fail
scan-shift-slice    pass    5 chains, 0 mismatches
scan-shift-top      fail    no simulation model of ICGx5; with the model
                            of commit ``d8870b4``, run alone on the same
                            netlists: pass, 10 chains, 0 mismatches
scan-shift-bad      pass    the damaged chains fail
targets-check       pass    outline 2.50:1, channels 11.664 and 10.248 um
                            with no other cell, utilization 52.0%, SLVT
                            8.7% of 316,162 cells, latency 10 cycles
targets-check-bad   pass    the damaged inputs fail
slice-check(-bad)   pass    and fails on the damaged slice
sim-x(-bad)         pass    and fails with ``hdr_ready`` forced unknown
rev-b-count(-bad)   pass    44 logic cells; the damaged database 344
rev-b-scan          pass    5 chains, 0 mismatches
ir-spread           pass    VDD 1.09%, VSS 1.07% (run after the sign-off
                            run's power check, from commit ``220f16f``)
ir-spread-bad       pass    the whole pins give 3.05% on VDD and fail
==================  ======  ==============================================

The flat setup miss is the core reset leaf of slice 7: the leaf register
lies in the west region, its inverter drives 123.7 fF of wire to the slice
pin, and the slew there is 2,311.9 ps, so the slice's first cell behind the
pin (a hold buffer) takes 796.4 ps. The top's own analysis reads the slice
through its timing view, which states no slew limit at that pin, so the
flow's repair leaves the wire as it is. The view needs the pin's
capacitance and a maximum transition, or the leaves repeaters like the
spine's.

17 Sign-off Run record_top_5
============================

Run record_top_5 is ``signoff run signoff/hdisp_top.toml -j 8`` on the final
top of clean_1 (the whole command, without ``--record``), started when the
top's GDS was written. Its checks against record_top_4:

============  ==============================  ==============================================
Check         record_top_4 (top_route_6)      record_top_5 (clean_1)
============  ==============================  ==============================================
slack         setup -124.2 ps at SS (795      setup -264.3 ps at SS, the core reset leaf
              endpoints); hold -16.2 ps       into slice 7 (600 endpoints); hold -7.8 ps at
              functional, -59.3 ps at SS and  FF functional (37), -26.1 ps at SS and -55.4
              -43.8 ps at FF in shift mode    ps at FF in shift mode (148 and 1,162)
electrical    244 slew pins at SS, worst      419 slew pins at SS, worst 791 ps at the
              462.1 ps                        parser buffers' scan enables; 1 capacitance
                                              pin (the reset leaf's inverter) and 4 shift
                                              hold cells
lvs           15 shorts, 9 M2 wires missing   8 shorts, no wire missing
drc           14 rules in the windows run     4 rules, 31 markers, all at x 136 um, y 119
                                              to 121 um in the middle channel
crossings     a synchronizer's first stage    all items pass; only the stale pending row
              ends scan chain 9               failed, and it is removed
============  ==============================  ==============================================

lock, size, design, structure, bench, equiv, coverage, gatesim, rtl,
mutants, power, placement, grid, parasitics, corners and macros passed;
antenna, frozen and rebuilt are not applicable.

Its drop analysis gave 3.05% on VDD and 2.59% on VSS, as ``ir-spread-bad``
and top6_ir did. routing, clocks, sdc, constrained, exceptions, levels and
goals had not ended when the session closed: the timing port audit in shift
mode at SS ran for about 50 minutes on one thread, and the one in
functional mode at SS was running.
