.. ==========================================================================
.. slice_congestion.rst  Channel fences and outline of hdisp_slice
.. ==========================================================================

=====================================
Slice Congestion
=====================================

1 Run
=====

The slice was placed with ``make slice-place THREADS=6`` and judged at the
trial global route of ``make slice-congestion THREADS=6`` (M2 to M5, 30% of
every layer held back), after the RTL change that registered the allocator,
class table and read link paths. ``make slice-check`` and ``make
slice-check-bad`` were run on the final database. Clock tree, hold repair and
detailed routing were not run, and no run was judged beyond the trial route.
Every figure rests on the typical-only view of the register file and is an
estimate.

The scoreboard RTL was rewritten while this work went on. Runs slice_place_2
and slice_place_3 used the netlist of the allocator change, and runs
slice_place_4 and slice_place_5 the netlist with the new scoreboard, whose
cells are 15.9 um2 smaller. The flow is repeatable, since slice_place_5 at
6 threads matched its 3-thread trial to the digit.

2 Diagnosis
===========

The trial route of the slice as placed before the fix (slice_gr_2) ended as
follows::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              212304        108065           50.90%             1 /  1 / 539
    M3              290347        188659           64.98%             0 /  2 / 87
    M4              220345         62871           28.53%             1 /  1 / 368
    M5              208485         71135           34.12%             1 /  1 / 82
    Total           931481        430730           46.24%             3 /  5 / 1076
    worst slack max -268.6
    tns max -2366.3

Of the 1,073 markers in the congestion report, 928 lie on gcells with no
capacity, and every one of those is inside the outline of a register file.
A macro blocks M1 to M4 and M5 runs north to south, so no wire of the slice
can cross a stack from east to west. A net that joins two channels at the
height of the stacks must go round a 56 um stack, or the router draws it
across the macro at no capacity.

The placement gave the router many such nets. 607 macro pins had a driver or
load east of the macro's pin edge. 384 of them were mask pins on the one tie
cell that synthesis makes, which stood at (70.1, 59.1) um and drove all 640
mask pins. Another 136 were write data pins driven from the next channel,
because the placer had put a column's write data gates and its
``take_spine`` and ``read_bank`` copies beside the neighbouring column
(``take_spine`` of bank 0, column 1 at x = 35.2 um drove its muxes at x =
50.5 to 51.1 um). The rest were address and enable buffers. Band logic
filled the channels to 43% to 51% as well (``wb_word`` registers, scan enable
buffers), and its nets from channel to channel added to the detours. The
worst trial-routed paths ran through such nets::

    u_read_queue.read_pointer[2]_reg -> head_slot[6]_reg            -268.6 ps
    u_alloc.g_bank[1].g_macro[1].take_spine_reg -> u_bank1_col1     -189.7 ps

3 Fix
=====

3.1 Ties and Column Fences
--------------------------

The floorplan now gives every macro its own tie cell for its 64 mask pins and
removes the shared one. For global placement each channel becomes a fence of
8.0 x 56.0 um (the channel less the macro halos) that holds its column's
logic, found from the macro pins: the gates between a write data or mask pin
and the flops that feed it, the gates between a read data pin and the flops
it feeds, and the column's ``take_spine`` and ``read_bank`` copies. Every
column fences 517 cells (44.1 um2), and no gate is claimed by two columns.
The fences also keep every other cell out of the channels. The global placer
places a group apart only when a power domain names it, so each fence is
made a power domain, and both are removed after global placement. Repair
and, later, hold buffers on a channel's nets can then be placed in that
channel.

``make slice-check`` now fails any cell on a macro's data or mask pins that
stands outside the channel of that macro (``channel_logic``). The damaged
copy moves one write data gate one column west, and on its own that fault
gives::

    FAIL channel_logic: 1 cells on macro data pins outside their channel {_27800_ on u_bank0_col1.u_macro/wdata_in[0]}

3.2 Outline
-----------

With the fences alone, the netlist with the new scoreboard gave 434
overflows (slice_gr_4). They lay in the spine band below column 1 and over
the column 1 stack, on east-west nets of the spine band (``_10014_`` runs
from an OR3x1 at (18.5, 14.7) um to an AO32x1 at (61.2, 14.7) um). The
flow centred the stack, where the plan puts it 26 um above the south edge
(Augershell-HDISP Specification, section 6.2), and snapped it down to whole
steps of 2.16 um. That left the spine band 20.5 um high and the match-engine
band 22.5 um, although the spine band holds the input register, crossbar,
class table and allocator.

The side margins beside the stacks were therefore narrowed from 10 to 5 um,
which keeps utilization at 52% and makes the slice taller, and the stack was
lifted 4.32 um north of the middle. The spine band is now 31.3 um high and
the match-engine band 21.2 um. The outlines are listed below.

=================  =====================  =====================
Outline            Run 4                  Run 5
=================  =====================  =====================
core (um)          111.888 x 99.090       101.952 x 108.540
die (um)           114.048 x 101.250      104.112 x 110.700
spine band (um)    20.5                   31.3
match band (um)    22.5                   21.2
=================  =====================  =====================

The choices were tried with the fences on the netlist with the new
scoreboard (3 threads for all but the first), with the results below.

==============  ==========  ========  ==================
Side margin     Lift        Overflow  Trial WNS / TNS
==============  ==========  ========  ==================
10 um           0           434       -157.8 / -796.7
10 um           2.16 um     86        -355.8 / -2,309.1
10 um           4.32 um     41        -640.5 / -48,929.4
5 um            0           0         -44.2 / -564.3
5 um            2.16 um     0         -59.8 / -259.9
5 um            4.32 um     0         -27.1 / -148.3
==============  ==========  ========  ==================

3.3 Left as They Were
---------------------

The channels stay 10 um wide. Over the height of the stacks, M3 was 65% to
92% used in the channels at the trial route of slice_gr_3, and the first
clock tree trial of the slice (Slice Route Trial, section 2) added over 2,300
hold buffers, nearly all on macro inputs, which the channels (now 12% to 13%
used) must hold. The layer adjustment stays at 0.3 on M2 to M5, since no
overflow is left to trade against it. Two trials on the allocator netlist
were not kept: a fence for the class table beside the class pins gave +1.0 ps
placed but moved the read queue, which then read -65.1 ps at the trial
route, and a timing-driven net weight of 5 changed nothing.

4 Results
=========

The figures of the four runs (slice_place_N and slice_gr_N) are listed
below. Utilization is that of ``make slice-check`` (cells, taps and macros
over the core). Slack is at SS with ideal clocks, placed from the placement
estimate and routed from the trial global route.

===========================  ===============  ===============  ===============  ===============
Figure                       Run 2            Run 3            Run 4            Run 5
===========================  ===============  ===============  ===============  ===============
netlist                      allocator        allocator        scoreboard       scoreboard
fences and ties              no               yes              yes              yes
side margin, lift            10 um, 0         10 um, 0         10 um, 0         5 um, 4.32 um
utilization, placed          54.5%            54.6%            not measured     54.8%
overflow M2                  539              0                223              0
overflow M3                  87               0                0                0
overflow M4                  368              0                211              0
overflow M5                  82               0                0                0
overflow total               1,076            0                434              0
placed WNS / TNS (ps)        +3.2 / 0         -25.4 / -237.3   -26.9 / -171.6   +2.1 / 0
placed failing endpoints     0                not counted      9                0
routed WNS / TNS (ps)        -268.6 / -2,366  -29.7 / -278.6   -157.8 / -796.7  -27.1 / -148.3
routed failing endpoints     69               22               34               19
===========================  ===============  ===============  ===============  ===============

The final placement is shown below. The channels hold only their columns'
logic, pressed against the macro pins.

.. figure:: slice_placement.png

   Placed slice (run 5), cell and macro outlines with the M5 straps

5 Open Items
============

All 19 failing endpoints of slice_gr_5 are on the class lookup, from the
class bits of the spine (``sp_vec[384]`` to ``sp_vec[387]``, 550 ps of input
delay) to the ``selects`` registers. The worst goes through the class bit
buffer ``place3207`` (fanout 56, 43.2 fF), whose net to one OA211x2 takes
175.2 ps. The read queue's head mux moved between -27 and -640 ps across the
outline trials, so its placement stays sensitive to small changes. Timing
repair after global routing was not run. Hold (-9.7 ps at FF before the
tree), the clock tree, detailed routing and the shift mode were not run. The
slice's outline changed, so the top's rows must be placed again with the new
die.
