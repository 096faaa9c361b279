.. ==========================================================================
.. slice_first_placement.rst  First full-size placement of hdisp_slice
.. ==========================================================================

=====================================
Slice First Placement
=====================================

1 Run
=====

The slice was taken from RTL to detailed placement with ``make slice-place``
(8 threads), with NUM_CONTAINERS at 12, the functional SDC of the slice and
ideal clocks. ``make slice-check`` then held the placed database to the
floorplan and scan targets, and ``make slice-congestion`` ran a trial global
route on M2 to M5 for congestion only. Clock tree, hold repair, routing and
the shift mode were not run. Every figure rests on the typical-only model of
the register file and is an estimate.

2 Synthesis
===========

The cell counts of the first synthesis and of this run are listed below. The
first synthesis was made with NUM_CONTAINERS at 16, before the integrator set
it to 12. Counts exclude nothing, so synthesis buffers are included.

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
standard cells (taps excluded)        25,278
taps and end caps                     3,232
buffers                               1,482
scan flops on chains                  4,397 of 4,397
SLVT share                            14.7%
utilization (cells, taps, macros)     54.5%
channel use beside the macros         47% to 51%
WNS / TNS at SS, setup                +0.3 ps / 0
worst hold at FF, before the tree     -12.4 ps
slew, capacitance, fanout violations  0
====================================  ==========================

The worst setup path starts at the read-link ready input::

    me_rd_ready (in)                         512.9  (430 ps budget, 18.5 fF at the port)
    _40219_/Y (AND2x2_ASAP7_75t_R)           583.4
    ...
    _40708_/Y (NAND2x1_ASAP7_75t_R)          762.3
    u_scoreboard.state[1][86]_reg/D          879.0   slack 0.3

``me_rd_ready`` forms ``transfer`` in the read link, which updates the
scoreboard state of the slot on ``me_rd_slot`` in the same cycle, so the pin
drives ten levels of logic and a decode of 128 slots.

5 Trial Global Route
====================

The trial global route found 12 overflows (7 on M3, 5 on M5) at 43.7% use.
The layers are listed below.

=======  ========  =======
Layer    Usage     Overflow
=======  ========  =======
M2       45.4%     0
M3       60.1%     7
M4       28.0%     0
M5       35.9%     5
=======  ========  =======

Timed on the global routes, the slice reads WNS -585 ps and TNS -66 ns. The
worst path is the spine bank select of the allocator::

    u_alloc.vector_recirc_reg/QN             114.8
    _26460_/Y (NOR2x1_ASAP7_75t_SL)          305.7
    place3006/Y (BUFx5_ASAP7_75t_L)          594.7   fanout 56, 81.6 fF
    _31849_/Y (OA21x2_ASAP7_75t_R)          1259.6   664.8 ps, mostly wire
    u_alloc.write_data[56]_reg/D            1430.4   slack -585.2

``spine_write[b]`` selects between ``slot_word`` and ``wb_data`` for all 320
bits of ``write_data[b]`` (hdisp_slice_alloc), so one select spans the width
of the slice. The next worst path runs from the class bits of the input
register (``u_input.vector``, named ``slot_word[256]_reg`` in the netlist)
through the class table read and the crossbar select into ``write_data``.

6 Decisions
===========

Three settings changed during the run. The figures before and after each are
listed below.

=================================  ======================  ======================
Change                             Before                  After
=================================  ======================  ======================
scan_en freed in the flow          4,437 slew violations   0
                                   (48 ns on every SE)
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
``me_rd_ready`` path has no margin at placement. Hold, the shift mode and the
clock tree were not run.
