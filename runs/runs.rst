.. ==========================================================================
.. runs.rst  Table of implementation runs
.. ==========================================================================

=====================
Augershell-HDISP Runs
=====================

1 Runs
======

Every run that decided something is listed below, failed ones too. Slack is
at SS (5% derates, 10% on the register file, 28 ps of uncertainty) with ideal
clocks, from the placement estimate or from a trial global route. Hold is at
FF before any clock tree, and after extraction for the routed runs, where
slice_route_5 gives the sign-off command's figures (functional mode; shift
hold is in its record). Overflow is from a global route. slice_route_1 took the scripts to GDS on the netlist
of slice_place_1, which is older than this release's RTL; the signoff
command was not run on it. Every figure rests on the typical-only view of
the register file and is an estimate.

===============  =====  =========  ========  ========  =========  ========  ======  =============  =========================
Run              Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area, util     Record
===============  =====  =========  ========  ========  =========  ========  ======  =============  =========================
synth_nc16       both   synthesis  n/a       n/a       n/a        n/a       n/a     see below      spec section 1.1
slice_place_1    slice  placement  +21.5     0         -12.5      n/a       n/a     54.5%          slice_first_placement.rst
slice_gr_1       slice  trial GR   -300.6    -24,661   n/a        53        n/a     54.5%          slice_first_placement.rst
slice_route_1    slice  GDS        +39.9     0         -11.4      0         2       54.5%          slice_route_trial.rst
slice_place_2    slice  placement  +3.2      0         n/a        n/a       n/a     54.5%          slice_congestion.rst
slice_gr_2       slice  trial GR   -268.6    -2,366    n/a        1,076     n/a     54.5%          slice_congestion.rst
slice_place_3    slice  placement  -25.4     -237.3    n/a        n/a       n/a     54.6%          slice_congestion.rst
slice_gr_3       slice  trial GR   -29.7     -278.6    n/a        0         n/a     54.6%          slice_congestion.rst
slice_gr_4       slice  trial GR   -157.8    -796.7    n/a        434       n/a     n/a            slice_congestion.rst
slice_place_5    slice  placement  +2.1      0         -9.7       n/a       n/a     54.8%          slice_congestion.rst
slice_gr_5       slice  trial GR   -27.1     -148.3    n/a        0         n/a     54.8%          slice_congestion.rst
slice_route_5    slice  sign-off   -16.5     -47.7     +0.6       0         0       57.5%          slice_route.rst
slice_place_6    slice  placement  +8.3      0         +1.2       n/a       n/a     55.0%          slice_closure.rst
slice_gr_6       slice  GR         -5.5      -7.2      n/a        0         n/a     61%            slice_closure.rst
slice_route_6    slice  sign-off   -3.0      -5.0      +1.7       0         0       60.9%          slice_closure.rst
slice_route_7    slice  sign-off   +2.4      0         +1.7       0         0       60.9%          slice_closure.rst
top_place_1      top    placement  -961.4    -777,068  n/a        n/a       n/a     562.5 x 224.6  top_placement.rst
top_place_2      top    placement  -313.7    -36,678   n/a        n/a       n/a     565.1 x 224.6  top_placement.rst
top_place_3      top    placement  -7.1      -39.2     n/a        n/a       n/a     565.1 x 224.6  top_placement.rst
top_place_4      top    placement  -44.5     -1,593.9  n/a        n/a       n/a     521.9 x 239.8  top_placement.rst
top_place_5      top    placement  -10.5     -71.2     n/a        n/a       n/a     521.9 x 239.8  top_route.rst
top_route_1      top    GR         -414.0    -175,364  -373.6     5,203     n/a     521.9 x 239.8  top_route.rst
top_place_6      top    placement  -10.5     -71.2     n/a        n/a       n/a     521.9 x 239.8  top_route.rst
top_route_2      top    GR         -209.5    -27,408   -155.4     120       n/a     521.9 x 239.8  top_route.rst
top_route_2      top    GDS        -186.1    -42,580   -144.2     120       16,704  521.9 x 239.8  top_route.rst
record_top_1     top    sign-off   -329.3    -61,930   -120.5     120       16,704  521.9 x 239.8  top_route.rst
record_top_2     top    sign-off   -329.3    -61,930   -120.5     120       16,704  521.9 x 239.8  top_route.rst
ir_bumps_1       top    IR only    n/a       n/a       n/a        n/a       n/a     521.9 x 239.8  top_route.rst
top_place_7      top    placement  -8.1      -9.1      n/a        n/a       n/a     521.9 x 239.8  top_route.rst
top_route_3      top    GR         -266.6    -78,621   -129.5     2,177     46,953  521.9 x 239.8  top_route.rst
top_route_4      top    GR         -193.0    -23,316   -144.3     102       n/a     521.9 x 239.8  top_route.rst
handoff_1        slice  hand-off   n/a       n/a       n/a        n/a       n/a     n/a            handoff.rst
eco_b_1          slice  ECO        -33.6     n/a       +7.1       n/a       0       61%            eco_rev_b.rst
eco_b_2          slice  ECO        n/a       n/a       n/a        n/a       n/a     n/a            eco_rev_b.rst
eco_b_3          slice  ECO        -1.5      n/a       +6.8       n/a       0       61%            eco_rev_b.rst
eco_b_4          slice  ECO        -1.5      -3.4      +6.8       n/a       0       61%            eco_rev_b.rst
record_b_1       slice  sign-off   +2.1      0         +2.1       n/a       0       61.0%          eco_rev_b.rst
record_slice_8   slice  sign-off   +2.4      0         +1.7       0         0       60.9%          top_closure.rst
record_b_2       slice  sign-off   +2.1      0         +2.1       n/a       0       61.0%          top_closure.rst
top_place_8      top    placement  -0.7      -0.7      n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
top_route_5      top    CTS        -242.3    -15,488   -53.6      n/a       n/a     603.5 x 239.8  top_closure.rst
top_route_5      top    GR         -249.9    -20,570   -68.3      0         n/a     603.5 x 239.8  top_closure.rst
top_route_5      top    DR         n/a       n/a       n/a        0         32,329  603.5 x 239.8  top_closure.rst
topcts_2         top    CTS        -31.8     -1,518    -52.8      n/a       n/a     603.5 x 239.8  top_closure.rst
topcts_2         top    trial GR   -37.4     -3,008    -61.9      322       n/a     603.5 x 239.8  top_closure.rst
pdn_ab_1         top    DR pass 0  n/a       n/a       n/a        0         42,945  603.5 x 239.8  top_closure.rst
top_place_9      top    placement  -17.3     -39.3     n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
top_route_6      top    CTS        -141.8    -19,966   -91.5      n/a       n/a     603.5 x 239.8  top_closure.rst
top_route_6      top    GR         -121.5    -26,129   -5.0       616       n/a     603.5 x 239.8  top_closure.rst
top_route_6      top    DR         n/a       n/a       n/a        616       117     603.5 x 239.8  top_closure.rst
record_top_4     top    sign-off   -124.2    -39,130   -59.3      n/a       117     603.5 x 239.8  top_closure.rst
sclk_1           slice  GDS        -17.5     -104.6    +11.1      n/a       n/a     n/a            top_closure.rst
restream_drc     top    DRC, LVS   n/a       n/a       n/a        n/a       115k    603.5 x 239.8  top_closure.rst
top_route_7      top    GR         -122.5    n/a       -0.3       n/a       n/a     603.5 x 239.8  top_closure.rst
top_route_7      top    DR pass 2  n/a       n/a       n/a        n/a       4,924   603.5 x 239.8  top_closure.rst
record_slice_9   slice  sign-off   +2.4      0         +1.7       0         0       60.9%          top_closure.rst
record_b_3       slice  sign-off   +2.1      0         +2.1       n/a       0       61.0%          top_closure.rst
clean_1          top    placement  -0.4      -1.0      n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
clean_1          top    CTS        -130.6    -1,108    -98.6      n/a       n/a     603.5 x 239.8  top_closure.rst
clean_1          top    GR         -47.9     -5,007    -3.9       832       n/a     603.5 x 239.8  top_closure.rst
clean_1          top    DR pass 5  n/a       n/a       n/a        832       61      603.5 x 239.8  top_closure.rst
clean_1          top    GDS        -74.1     -16,139   -12.4      n/a       61      603.5 x 239.8  top_closure.rst
record_top_5     top    sign-off   -264.3    -17,430   -55.4      n/a       61      603.5 x 239.8  top_closure.rst
top_n            top    placement  -0.4      -1.0      n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
top_n            top    CTS        -31.8     -2,206    -76.8      n/a       n/a     603.5 x 239.8  top_closure.rst
top_n            top    GR         -68.0     -6,936    +3.9       17        n/a     603.5 x 239.8  top_closure.rst
top_n            top    DR pass 5  n/a       n/a       n/a        17        43      603.5 x 239.8  top_closure.rst
top_n            top    ECO DR 3   n/a       n/a       n/a        n/a       45      603.5 x 239.8  top_closure.rst
top_f            top    GDS        -84.7     -16,278   -5.0       n/a       43      603.5 x 239.8  top_closure.rst
top_p            top    CTS        -28.0     -1,141    -66.8      n/a       n/a     603.5 x 239.8  top_closure.rst
top_p            top    GR         -47.7     -5,198    +0.6       34        n/a     603.5 x 239.8  top_closure.rst
top_p            top    DR pass 5  -80.0     -18,027   -9.3       34        63      603.5 x 239.8  top_closure.rst
record_top_7     top    sign-off   -80.0     -17,930   -68.2      n/a       63      603.5 x 239.8  top_closure.rst
top_r            top    CTS        -27.8     -1,275    -68.0      n/a       n/a     603.5 x 239.8  top_closure.rst
top_r            top    GR         -49.0     -5,542    +5.5       220       n/a     603.5 x 239.8  top_closure.rst
top_r            top    DR pass 5  -91.3     -20,086   -13.4      220       90      603.5 x 239.8  top_closure.rst
record_top_8     top    sign-off   -91.3     n/a       -59.8      n/a       90      603.5 x 239.8  top_closure.rst
top_s            top    ECO DR 5   n/a       n/a       n/a        n/a       53      603.5 x 239.8  top_closure.rst
top_t            top    GDS        -88.7     -16,339   -7.4       n/a       70      603.5 x 239.8  top_closure.rst
record_top_9     top    sign-off   -88.7     n/a       -39.2      n/a       70      603.5 x 239.8  top_closure.rst
record_slice_10  slice  sign-off   +2.4      0         +1.7       0         0       60.9%          top_closure.rst
record_b_4       slice  sign-off   +2.1      0         +2.1       n/a       0       61.0%          top_closure.rst
clean_2          top    placement  -0.4      -1.0      n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
clean_2          top    CTS        -27.8     -1,275    -68.0      n/a       n/a     603.5 x 239.8  top_closure.rst
clean_2          top    GR         -49.0     -5,542    +5.5       220       n/a     603.5 x 239.8  top_closure.rst
clean_2          top    DR pass 2  -88.7     -20,368   -14.2      220       5,019   603.5 x 239.8  top_closure.rst
clean_2          top    GDS        -89.4     -15,183   -10.7      n/a       63      603.5 x 239.8  top_closure.rst
sclk_drv_1       slice  GR         +0.2      0         +20.1      n/a       n/a     52.0%          top_closure.rst
sclk_drv_1       slice  GDS        -33.3     -627      +3.8       n/a       n/a     52.0%          top_closure.rst
shift_ring_1     slice  GDS        -2.7      -3.3      +5.4       n/a       0       61%            top_closure.rst
record_slice_11  slice  sign-off   +0.4      0         +5.0       0         0       61%            top_closure.rst
record_b_5       slice  sign-off   +0.8      0         +4.8       n/a       0       61%            top_closure.rst
top_u            top    GR         -44.6     -5,724    +1.9       69        n/a     603.5 x 239.8  top_closure.rst
top_u            top    DR pass 2  -78.4     -17,520   -1.5       69        4,977   603.5 x 239.8  top_closure.rst
top_u            top    GDS        -82.5     -14,843   -4.8       n/a       39      603.5 x 239.8  top_closure.rst
record_top_11    top    sign-off   -92.7     -15,340   -27.9      n/a       39      603.5 x 239.8  top_closure.rst
eco_spine_1      top    GDS        -85.4     -14,443   -2.2       n/a       63      603.5 x 239.8  top_closure.rst
irprobe_1        top    IR only    n/a       n/a       n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
irprobe_2        top    IR only    n/a       n/a       n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
clean_3          slice  GDS        -2.7      -3.3      +5.4       n/a       0       61%            top_closure.rst
record_slice_12  slice  sign-off   +0.5      0         +5.0       0         0       61%            top_closure.rst
record_b_6       slice  sign-off   +0.8      0         +4.8       n/a       0       61%            top_closure.rst
clean_3          top    placement  -0.7      -1.2      n/a        n/a       n/a     603.5 x 239.8  top_closure.rst
clean_3          top    CTS        -49.9     -2,971    -50.4      n/a       n/a     603.5 x 239.8  top_closure.rst
clean_3          top    GR         -49.0     -3,766    -3.5       24        n/a     603.5 x 239.8  top_closure.rst
clean_3          top    DR pass 2  -89.4     n/a       -4.1       24        4,824   603.5 x 239.8  top_closure.rst
clean_3          top    GDS        -87.1     -8,949    -7.2       n/a       71      603.5 x 239.8  top_closure.rst
record_top_12    top    sign-off   -87.1     n/a       -25.2      n/a       71      603.5 x 239.8  top_closure.rst
top_v            top    GDS        -60.0     -5,599    -1.9       n/a       59      603.5 x 239.8  top_closure.rst
record_top_13    top    sign-off   -60.0     n/a       -25.2      n/a       59      603.5 x 239.8  top_closure.rst
top_b_2          top    sign-off   -60.0     n/a       -25.2      n/a       59      603.5 x 239.8  top_closure.rst
top_w            top    GDS        -58.7     -5,528    +3.8       n/a       39      603.5 x 239.8  top_closure.rst
record_top_14    top    sign-off   -58.7     n/a       -11.1      n/a       39      603.5 x 239.8  top_closure.rst
record_top_b_2   top    sign-off   -58.7     n/a       -11.1      n/a       39      603.5 x 239.8  top_closure.rst
===============  =====  =========  ========  ========  =========  ========  ======  =============  =========================

``runs/signoff.csv`` is written by ``signoff run signoff/hdisp_slice.toml
--record`` (run record_slice_7, the whole run on the database of
slice_route_7, SIGNOFF PASS) and holds the figures that the sign-off check
``record`` compares against. Run record_top_1, the whole run on the
database of top_route_2 with ``--record``, was stopped after 75 minutes in
its port audit and wrote no row. Run record_top_2 repeated it to its end and
wrote the top's row (Top Route). Run ir_bumps_1 is ``--only ir`` on the
same database with the bump array of the specification's section 8. Run
top_route_3 (placed as top_place_7) moved the merge arbiter to a box at the
die center and was stopped after the first pass of its detailed route, whose
markers stand in its DRC column; none of its changes is in the flow. Run
top_route_4 rebuilt the clock tree of top_place_6 with the big clock gates
moved first and was stopped after its first global route, whose estimate
its row gives; its change is not in the flow either.
Runs eco_b_1 to eco_b_4 made revision B by ECO on the routed slice of the
same flow, and their rows give the flow's extracted figures after the
ECO's swap stage (eco_b_1 had none, and eco_b_2 stopped in the
legalizer). Run record_b_1 is the whole sign-off run of revision B on the
database of eco_b_4 with ``--record``, SIGNOFF PASS, which wrote
revision B's rows of ``runs/signoff.csv``.
top_place_6 is the placement of run top_route_2. Its GDS row gives the
router's markers in the DRC column, and its slack is the finish stage's
estimate on the extracted top with the slice's timing view. The hold of
record_top_1 is its worst over both modes and three corners (functional
mode at SS). The hold figures of slice_route_6 and 7 are the
worst over both modes, at FF in shift mode.

The first synthesis (Yosys and ABC on the RVT slow-corner libraries, quick
script, before scan and buffering) counted 22,782 cells a slice and 28,153
for the top's own logic at NUM_CONTAINERS 16, and 21,157 and 25,433 at 12.
NUM_CONTAINERS was set to 12 from these counts.

Run restream_drc streamed the routed DEF of top_route_6 again with the
slice's via cells renamed and ran ``--only drc,lvs`` on it; its DRC column
gives the deck's 115,040 marker shapes of stock classes. Run top_route_7 was lost
with the machine during the third pass of its detailed route; its rows are
from its logs.
Run clean_1 rebuilt both levels and revision B from an empty build folder;
record_slice_9 and record_b_3 are its sign-off runs of the two slice
revisions (the whole command, without ``--record``).
record_top_5 is the sign-off run of its top; its hold is the worst over
both modes (shift mode at FF), and its DRC column gives the router's
markers. Runs irprobe_1 and irprobe_2 are OpenROAD sessions outside the
flow on the global route database of clean_1, with only the slices
drawing current: 3.05% on VDD with whole supply pins and 0.10% with the
pins in pieces.
Run top_n built the top again on the slice of clean_1 with commits
``64cd46d`` and ``82467ff``; its ECO stage stopped in the router's guide
tiles pass after pass 3 (45 markers) and wrote no database, so its row
gives that pass's markers only. Run top_f is top_n's routed database
finished without the ECO's edits; its row is the finish stage's estimate
on the extracted top, and its DRC column the detailed route's markers.
Run top_p built the top again from top_n's placement with commit
``003c0c2`` (the clock trunk held as balanced, its middle-channel
repeaters at the column crossings); its DR row gives the extracted slack
and hold of the ECO stage's first step on the routed database.
record_top_7 is the sign-off run of top_p (the whole command with
``--record``); its hold is the worst over both modes (shift mode at FF),
and its DRC column gives the router check's markers.
Run top_r built the top again from top_p's placement with commits
``ad463a9`` and ``9c71483`` (H-trees for the slices' clk and ring_clk
pins, wide clock leaves split, the ECO's route retried in new sessions);
its ECO stopped on DRT-1231 in each of three sessions and the top was
finished without the ECO's edits, so its DR row is the finish stage's
estimate on the extracted top, with the detailed route's markers.
record_top_8 is the sign-off run of top_r (the whole command with
``--record``); its hold is the worst over both modes (shift mode at FF),
and its DRC column gives the router check's markers.
Run top_s took top_r's routed top through the ECO of commit ``767a212``
with the whole top routed again; its route was stopped in the router's
guide tiles pass, and its row gives the markers after pass 5. Run top_t
routed top_s's edited database again with the ring_clk H-tree on guides
of its own (``make top-tree-route``) and was finished; its GDS row is the
finish stage's estimate on the extracted top, with the detailed route's
markers after pass 5.
record_top_9 is the sign-off run of top_t (the whole command with
``--record``); its hold is the worst over both modes (shift mode at FF),
and its DRC column gives the router check's markers.
Run clean_2 rebuilt both levels and revision B from an empty build folder
with the flow of commit ``6c790ad`` (the first detailed route bounded at
pass 2 with the ring tree's own guides, and the ECO's ring root balance);
record_slice_10 and record_b_4 are its sign-off runs of the two slice
revisions (the whole command with ``--record``). Its DR pass 2 row gives
the ECO's extracted figures on that route, and its GDS row the finish
stage's estimate on the extracted top, with the markers of the ECO's whole
route after pass 5.
Run sclk_drv_1 is a trial of the slice with its clock ports driven by a
BUFx12f in its constraints, in a checkout beside this one; its rows give
the global route stage's estimate after repair and the finish stage's
estimate on the extracted slice; it was not signed off. Run
shift_ring_1 took clean_2's slice from its detailed route through the
repair stage with the shift crossing repair (commit ``3297dc7``) to GDS,
in a checkout beside this one; record_slice_11 and record_b_5 are the
sign-off runs of it and of its revision B (the whole command with
``--record``), whose hold is the worst over both modes. Run top_u took
clean_2's top again from its global route with the flow of commit
``e08849f``; its GR row gives the global route stage's functional
figures and the overflow after its shift hold round, its DR pass 2 row the ECO's extracted figures on the first
route, and its GDS row the finish stage's estimate, with the markers of
the ECO's whole route after pass 5. Run eco_spine_1 took top_u's first
route through the ECO of commit ``747af1d`` in a copy of its build folder;
its row is the finish stage's estimate. record_top_11 is the sign-off run of
top_u (the whole command with ``--record``); its hold is the worst over
both modes and its DRC column gives the router check's markers. record_top_10, the sign-off run of clean_2's top, had not
ended either and has no row; its ended checks are in Top Closure, section
26.
Run clean_3 rebuilt both levels and revision B from an empty build folder
on the RTL of commit ``cf94617`` (the parser's own copy of its output
register's state); the top's ECO ran with the two fixes of commits
``00c18e0`` and ``eea5e80``. Its slice row gives the finish stage's
estimate, record_slice_12 and record_b_6 are the sign-off runs of the
two slice revisions (the whole command with ``--record``), and its top rows
are as for clean_2, with the ECO's extracted figures on the first route in
the DR pass 2 row (Top Closure, section 29). record_top_12 is the sign-off
run of clean_3's top (the whole command with ``--record``), which had not
ended when the session's runs stopped; its row gives its timing reports,
hold the worst over both modes, and the router's markers.
Run top_v took clean_3's top from its first detailed route (the same
database) through the ECO with its clock trims (commit ``be04d10``), the
threshold swap stage (commit ``2ed9d83``, whose message and comments
call the run clean_4; commit ``92d01e3`` renames it in the comments only) and the finish stage again; its GDS row gives the finish stage's
estimate and the markers of the ECO's whole route after pass 5 (Top
Closure, section 30). record_top_13 is its sign-off run with revision A
slices (the whole command with ``--record``, which wrote the hdisp_top-a
rows of ``runs/signoff.csv``), and top_b_2 the run with revision B slices
(the whole command with ``-D rev=b``; its first try, top_b_1, started
beside record_top_13 and was stopped by the machine's memory limit after
five minutes); their hold is the worst over both modes.
Run top_w took top_v's routed ECO result through the mend stage (commit
``d96b85c``), the swap stage with its clock slew step and the finish stage;
its GDS row gives the finish stage's estimate and the markers of the mend
stage's route after pass 3 (Top Closure, section 31). record_top_14 and
record_top_b_2 are its sign-off runs with revision A and revision B slices
(the whole command with ``--record``, which wrote the hdisp_top-a and
hdisp_top-b rows of ``runs/signoff.csv``); their hold is the worst over
both modes and their DRC column gives the router check's markers.
