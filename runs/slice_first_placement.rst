.. ==========================================================================
.. slice_first_placement.rst  First full-size placement of hdisp_slice
.. ==========================================================================

=====================================
Slice First Placement
=====================================

1 Run
=====

The slice was taken from RTL to detailed placement with ``make slice-place``
(8 threads), with NUM_CONTAINERS at 12, the functional SDC of the slice (its
ring-to-core bound at 4,000 ps) and ideal clocks. ``make slice-check`` then held the placed database to the
floorplan and scan targets, and ``make slice-congestion`` ran a trial global
route on M2 to M5 for congestion only. Clock tree, hold repair, routing and
the shift mode were not run. Every figure rests on the typical-only model of
the register file and is an estimate.

2 Synthesis
===========

The cell counts of the first synthesis and of this run are listed below. The
first synthesis was made with NUM_CONTAINERS at 16, before it was set to
12. Counts exclude nothing, so synthesis buffers are included.

============================  ===============  ===============
Figure                        NC 16 (first)    NC 12 (this run)
============================  ===============  ===============
cells, macros included        28,466           25,783
flops (DFFHQNx1, LVT)         4,404            4,397
register files                10               10
clock gates (RTL)             32               32
LVT cells                     6,165 (21.7%)    5,115 (19.8%)
RVT cells                     14,473 (50.9%)   15,418 (59.8%)
SLVT cells                    7,818 (27.5%)    5,240 (20.3%)
============================  ===============  ===============

3 Floorplan
===========

The outline follows from the scan-swapped netlist without its 1,976 synthesis
buffers: 3,528 um2 of cells and 2,341 um2 of macros at 52% give a core of
111.888 x 100.980 um (die 114.048 x 103.140 um), 51.9% used at the
floorplan. The ten macros stand in five columns of 18.36 um (10 um channel
and 8.36 um macro), bank 0 above bank 1, all R0 with their pins facing the
channel on the west.

4 Placement
===========

The placed figures are listed below. Slack is the placement estimate at SS
with 5% derates, 10% on the register file and 28 ps of uncertainty.

====================================  ==========================
Figure                                Value
====================================  ==========================
standard cells (taps excluded)        25,295
taps and end caps                     3,232
buffers                               1,499
scan flops on chains                  4,397 of 4,397
SLVT share                            14.7%
utilization (cells, taps, macros)     54.5%
channel use beside the macros         47.6% to 51.2%
WNS / TNS at SS, setup                +21.5 ps / 0
worst hold at FF, before the tree     -12.5 ps
slew, capacitance, fanout violations  0
====================================  ==========================

The worst setup path starts at the read-link ready input, and the next
four end in the scoreboard state and the read queue pointers::

    me_rd_ready (in)                         514.0   430 ps budget, 18.1 fF at the port
    _36012_/Y (MAJx2_ASAP7_75t_R)            582.0
    ...
    _36018_/Y (OR3x1_ASAP7_75t_R)            800.4
    u_read_queue.read_pointer[6]_reg/D       870.2   slack 21.5

``me_rd_ready`` forms ``transfer`` in the read link, which in the same cycle
takes the next slot from the read queue (``space``, ``head_taken``) and
updates the scoreboard state of the slot on ``me_rd_slot``, so the pin drives
eight to ten levels of logic. The worst hold path (-12.5 ps at FF) runs from
``u_alloc.write_data`` into the register file's write data, which the hold
repair after the tree covers.

5 Trial Global Route
====================

The trial global route found 53 overflows at 43.7% use. The layers are
listed below.

=======  ========  =======
Layer    Usage     Overflow
=======  ========  =======
M2       45.0%     28
M3       60.2%     11
M4       28.4%     3
M5       35.7%     11
=======  ========  =======

Timed on the global routes, the slice reads WNS -301 ps and TNS -24.7 ns.
The worst path is the spine bank select of the allocator::

    u_alloc.vector_recirc_reg/QN             118.2
    _26460_/Y (NOR2x1_ASAP7_75t_SL)          251.6
    place3004/Y (BUFx10_ASAP7_75t_L)         641.7   fanout 73, 78.1 fF
    _31768_/Y (OA21x2_ASAP7_75t_R)           966.1   324.4 ps, mostly wire
    _31769_/Y (AOI22x1_ASAP7_75t_SL)        1049.9   27.5 fF, 302 ps slew
    u_alloc.write_data[60]_reg/D            1142.8   slack -300.6

``spine_write[b]`` selects between ``slot_word`` and ``wb_data`` for all 320
bits of ``write_data[b]`` (hdisp_slice_alloc), so one select spans the width
of the slice. The next worst path runs from the class bits of the input
register (``u_input.vector``, named ``slot_word[256]_reg`` in the netlist)
through the class table read and the crossbar select into ``write_data``
(-276 ps). A third group runs from ``u_read_link.inflight_slot[6]``, the
bank select of the read mux in the five channels, into the ``me_rd_data``
registers. Successive runs of the same flow on small RTL and SDC changes read
between -90 and -585 ps here, so the figure moves with a few detoured nets.

6 Decisions
===========

Four settings changed during the run. The figures before and after each are
listed below.

=================================  ======================  ======================
Change                             Before                  After
=================================  ======================  ======================
scan_en freed in the flow          4,437 slew violations   0
                                   (48 ns on every SE)
repair_design after timing repair  7 slew violations       0
                                   (up to 5 ps over 320)
signal wire RC M2 and M3,          placed +3.9 ps,         placed +19.5 ps,
not M2 to M5 (same netlist)        routed trial -152 ps    routed trial -90 ps
register read ports kept apart     7 flops without names   every flop named
(synth -nordff)
=================================  ======================  ======================

The functional SDC holds ``scan_en`` at 0, and the resizer leaves a constant
net alone, so the enable tree stayed unbuffered. The flow now removes that
case analysis after reading the SDC. A trial with ``repair_design
-max_wire_length 40`` read +14.6 ps placed but -334 ps and 351 overflows on
the trial route, so it was not kept.

The core grid has no M4 straps. M4 runs east to west like the M2 rails, and
every M4 strap that pdngen drew over or between rails left rails without vias
(PDN-0179), so the rails reach the M5 straps directly and M4 holds only the
macros' own supply bars.

7 Open Items
============

The routed-trial slack must be recovered before the clock tree, by repair
after global routing or by the RTL. The allocator's write-data select and the
class table read ahead of the crossbar are the two candidates, and the
``me_rd_ready`` path keeps only 21.5 ps at placement. Hold, the shift mode and the
clock tree were not run.
