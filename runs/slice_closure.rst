.. ==========================================================================
.. slice_closure.rst  Second routed slice and its sign-off
.. ==========================================================================

=============
Slice Closure
=============

1 Run
=====

Run slice_route_6 rebuilt the slice from its power grid to GDS with
``make slice-final THREADS=8`` on the RTL of commit ``c915493`` and the flow
of commit ``5ce9ef4`` and later (the repair and swap stages are those of the
landing commit). Run record_slice_6 is the whole sign-off run on its
database with ``--record``, which left 3 ps of setup open. Run slice_route_7
is the same route with one more step in the swap stage, and run
record_slice_7 the whole sign-off run on it, which ended in SIGNOFF PASS. The first routed slice (slice_route_5, Slice
Route) left IR drop, slack and electrical checks open. Their causes and the
fixes of this run are listed below.

==============================  ==================================================  ===========================================================
Miss in slice_route_5           Cause                                               Fix
==============================  ==================================================  ===========================================================
IR drop 1.10%                   one or two M4 to M5 vias on each register-file bar  M5 straps at a 2.7 um pitch instead of 5.4 um
setup -16.5 ps, read queue      the flow read its extracted parasitics into one     extraction with the platform's via resistances, read back
                                corner only, so it saw +48.4 ps                     for each corner; repair on the routed database
shift hold -111 ps              the ring tree arrived 100 ps before the core tree   ring root delayed to the core tree's mean arrival
12 inputs without port buffers  inputs that met logic directly                      a port buffer on each such input at placement, and on each
                                                                                    output that a register drives at the repair stage
47 pins over 320 ps slew        delay cells driving long wires                      slew repair with a 25 ps margin on the routed database
==============================  ==================================================  ===========================================================

2 Stages
========

The figures of each stage are listed below, at SS for setup and over both
corners for hold. The hold repair works with a 20 ps margin, so a negative
hold figure at placement or global route is measured against that margin.

==========================  =========  =========  ========================================================
Stage                       Setup      Hold       Notes
==========================  =========  =========  ========================================================
placement                   +8.3 ps    +1.2 ps    797 input port buffers, 55% utilization
clock tree                  -2.5 ps    -13.9 ps   ring root delayed by 8 buffers, 277 ps against 264 ps
global route                -5.5 ps    -12.1 ps   no overflow, 38.7% of the routing resources, 61%
detailed route              n/a        n/a        0 markers after 8 passes
routed, extracted           -17.1 ps   -15.2 ps   14 setup endpoints, 82 pins over the slew limit
repair and route again      -35.7 ps   +10.9 ps   337 output port buffers, 15 ring enable delay cells
threshold swaps             -2.4 ps    +6.8 ps    73 path swaps, 3 clock leaves slowed, 33 crossing swaps
swaps with leaf parents     +3.2 ps    +6.8 ps    slice_route_7: a slowed leaf's parent buffer tried too
==========================  =========  =========  ========================================================

The repair stage fixed every setup path to a 20 ps margin on the routed
wires, but it has to destroy every signal wire and route again from the
guides: on a database that kept the old wires, the router reported 1.2
million markers in its first pass and was stopped. The new route moved the
spine input paths by up to 56 ps (``sp_vec[385]`` fans out to 56 select
gates). The swap stage then gives the cells on the missing paths their SLVT
flavour, which shares the layout, and slows the clock leaf of a register
that still misses where that lowers the total negative slack. It also gives
the ring root's eight delay buffers their SLVT flavour, because at FF the
ring registers arrived 19 ps after the core registers on average and 45 ps
after the registers that launch the crossings into the ring node, and gives
those launching registers and the gates after them the RVT flavour.

The database was first written after extraction, which left the router's
patches out of the DEF: the sign-off run on that database failed routing
(7,476 minimum-area markers on M2), DRC and LVS (three M2 wires of the
database missing from the GDS). The repair stage now writes its database
before it extracts, and the swap stage reads the parasitics that the repair
stage wrote.

3 Sign-off
==========

The whole run on slice_route_6 (``signoff run signoff/hdisp_slice.toml -j 5
--record``, run record_slice_6) took about 20 minutes and ended in SIGNOFF
FAIL with 25 checks passed, slack open and electrical failed only on its
pending row, which nothing under it failed any more. The swap stage then also
tried the buffer above each clock leaf that it had slowed, which closed the
last two endpoints (slice_route_7), and the whole run on that database
(``-j 8 --record``, run record_slice_7, 18 minutes) ended in::

    SIGNOFF PASS hdisp_slice-a: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

It wrote ``runs/signoff.csv``. The figures of the three runs are listed
below.

==============================  ==================  ==================  ==================
Figure                          slice_route_5       record_slice_6      record_slice_7
==============================  ==================  ==================  ==================
setup, func SS                  -16.5 ps (7)        -3.0 ps (2)         +2.4 ps
hold, func FF                   +0.6 ps             +6.8 ps             +6.8 ps
hold, shift (worst corner)      -111 ps (205)       +1.7 ps, FF         +1.7 ps, FF
IR drop                         1.10%, 7.73 mV      0.55%, 3.83 mV      0.55%, 3.83 mV
pins over 320 ps slew           47                  0                   0
inputs without port buffer      12                  0                   0
router markers, DRC beyond      0, 0                0, 0                0, 0
stock blocks
LVS                             pass                pass                pass
clock latency (mean), skew      n/a                 237.6 ps, 63.6 ps   237.8 ps, 63.6 ps
utilization, placed cells       57.5%, 27,927       60.9%, 31,930       60.9%, 31,930
power on the workload           87.0 mW             87.1 mW             87.1 mW
verdict                         FAIL                FAIL                PASS
==============================  ==================  ==================  ==================

The miss that record_slice_6 left was setup at SS on two endpoints::

    fail setup/func/SS: -0.003016 ns (at least 0), sp_vec[385] to
    selects[18]_reg/D; 2 of 9712 endpoints miss, by 0.004969 ns in all

4 Open
======

The slice has no open sign-off item. Its margins are thin: 2.4 ps of setup
and 1.7 ps of hold in shift mode at FF, and the flat timing of both levels
will read hold inside a slice a few ps worse than the slice alone. The
repair stage has to route the whole slice again, which moves other paths by
up to 56 ps, so a repair that keeps the old wires and routes only the
changed nets is the next improvement. The top's runs top_place_5 and
top_route_1 used the slice views of slice_route_6; run top_route_2 placed
the top again on the views of slice_route_7 (Top Route).
The insertion and skew targets are judged flat over both levels by
``make flat-timing`` (Own Checks).
