.. ==========================================================================
.. integration.rst  Chip integration notes for Augershell-HDISP
.. ==========================================================================

=======================================
Augershell-HDISP Integration Notes
=======================================

1 Design
========

Augershell-HDISP is the header dispatcher of one match-action pipeline. The
chip places four copies, one for each pipeline. Each copy takes headers from
the packet buffer on its west edge, takes recirculated vectors from stage
eight on its east edge, and serves match-action stages 0 to 3 on its north
edge and 4 to 7 on its south edge. It is delivered as one hardened top level,
``hdisp_top``, that contains eight placed copies of the partition
``hdisp_slice``. Ports and registers are specified in Augershell-HDISP
Interface, and sizes, floorplan and clocking in Augershell-HDISP
Specification.

Both revisions of the slice are routed and signed off (runs clean_1 and
clean_2, each from an empty build folder). The top is built on its 605.7 x
241.9 um floorplan and routed to GDS (run clean_2, with its hold and slew
ECO), but its detailed route left 63 markers and it is not signed off. The
hand-off views were built by ``make handoff`` from the slices and the top of
clean_2 (run handoff_2), so the top's views carry its open items (section
10).
A figure that no run has given yet is a plan value.

2 Clocks and Resets
===================

The clock and reset pins are listed below. ``clk`` is on the north edge, in
the channel between slices 1 and 2, where the core clock tree starts. The
others are on the west edge.

==============  ======  =================================================
Pin             Domain  Requirement
==============  ======  =================================================
``clk``         core    943 ps, insertion at most 595 ps (plan 500 ps) and
                        skew at most 100 ps
``ring_clk``    ring    4.0 ns, asynchronous to ``clk``
``rst_n``       core    active low, asynchronous, at least 8 ``clk``
                        cycles low with the clock running
``ring_rst_n``  ring    active low, asynchronous, at least 8 ``ring_clk``
                        cycles low with the clock running
==============  ======  =================================================

The clock periods and uncertainties are in the sign-off limits of both
levels. The reset synchronizers and their distribution are in the RTL.

The match engines balance their clock trees against the block's insertion.
The insertion measured on the routed top of run top_u is listed below.
The ``clk`` figures are from flat timing of both levels over every register
and macro clock pin (``make flat-timing``, with the slice of that top's
views), the ``ring_clk`` figures from the tree stage's estimate of run top_f
over the top's own ring registers, and they will change with the next top.

==============  ======  ==========================  =====================
Pin             Corner  Insertion, min to max (ps)  Mean (ps)
==============  ======  ==========================  =====================
``clk``         SS      473.7 to 573.8              512.3
``clk``         FF      300.6 to 394.2              334.6
``ring_clk``    SS      594.4 to 630.1              605.3, estimate
``ring_clk``    FF      306.5 to 334.8              314.9, estimate
==============  ======  ==========================  =====================

The limits are 595 ps of insertion and 100 ps of skew at SS. This top meets
the insertion and misses the skew by 0.1 ps, 100.1 ps at SS and 93.5 ps at
FF (clean_2: 108.8 and 102.5 ps); with the slice of the shift crossing
repair in its place the same top gives 98.7 and 93.6 ps. The slices' sinks
alone span 98.1 ps at SS, most of it the slice's own tree, whose two latest
register file clock pins come 29 ps after its latest register.

The slice keeps 65 ps of hold margin at FF, in its own analysis, on the
shift mode's crossings from its clk registers into its ring_clk registers
(the repair stage from commit ``3297dc7`` on). The top must deliver the
ring_clk pins in phase with the clk pins: on top_u they came 15.2 ps after
them at FF, and flat timing with that slice found no hold miss inside the
slices; the slice's own analysis drives its clk port from the
specification's BUFx2, about 29 ps slower at FF than the top's H-tree, and
the derates of the top's two separate trees take about 20 ps more, so
about 15 ps is left for the pins. The slices of the delivered hand-off
views (run handoff_2) predate that repair, and with them shift hold inside
the slices misses by up to 55.7 ps in flat timing (section 10).

In shift mode the test clock controller drives both clock ports at 100 MHz
with one clock. No scan chain crosses between the domains, but the capture cycle
times the crossings inside the ring nodes as paths of that one clock, so the
block balances each level's ring tree to its core tree and the two ports
must be driven in phase in shift mode.

Each reset is synchronized once at the top. The release latencies at the pins
are given in Augershell-HDISP Interface, section 9.2. The first ring frame
after a ring reset may start in the cycle after the sixth ``ring_clk`` edge
that samples ``ring_rst_n`` high.

The match engines and the recirculation source of the pipeline must share
``rst_n`` with the block. An engine drops the slots it holds when ``rst_n``
is asserted and sends no write-back for them afterwards.

3 Ring
======

The ring enters at ``ring_in`` and leaves at ``ring_out``, both on the west
edge. A frame sent with hop count k is executed by node k. The nodes are
listed below.

====  ===============  ============  ===========================
Node  Instance         Stage served  Position
====  ===============  ============  ===========================
0     ``hdisp_top``    none          west region
1     ``u_slice0``     0             north row, first from west
2     ``u_slice1``     1             north row, second
3     ``u_slice2``     2             north row, third
4     ``u_slice3``     3             north row, east end
5     ``u_slice4``     4             south row, first from west
6     ``u_slice5``     5             south row, second
7     ``u_slice6``     6             south row, third
8     ``u_slice7``     7             south row, east end
====  ===============  ============  ===========================

Node 0 holds ``run``, the top status and the parse table, and each slice node
its class table, status and ``reserve_en``.

A frame leaves ``ring_out`` with its hop count reduced by 9. Where the chip
chains several dispatchers on one ring, a node of a later dispatcher is
addressed by adding 9 for each dispatcher ahead of it.

4 Programming Order
===================

Configuration registers have no reset and hold unknown values after power-up.
They must be written before ``run`` is set. The order is:

1. Release ``ring_rst_n`` and ``rst_n`` and wait out their release latencies.
2. Write the 16 parse-table states of node 0.
3. Write the 16 class tables of nodes 1 to 8.
4. On revision B, write ``reserve_en`` of nodes 1 to 8 as required.
5. Read back, and clear the status registers of all nodes.
6. Set ``run`` in node 0.

Check the status byte of each frame. Keep ``clk`` running while frames are
on the ring. A frame answered busy had no effect and is sent again. After a
core reset alone the configuration is kept, and only step 6 is repeated.
Tables are best rewritten with ``run`` clear and the pipeline drained,
because a header whose walk meets a parse-table write may use any mix of the
old and new fields of the states it reads, and vectors on either side of a
class-table write use the old and the new selects. Clearing ``run`` stops
acceptance at ``hdr_ready`` and ``recirc_ready`` only, and vectors already
accepted are still issued. Since a packet that must recirculate waits at the
last stage while ``run`` is clear, the packet buffer is stopped first, and
``run`` is cleared only when the last stage holds no packet that is to
recirculate and every slice's credits have returned.

5 Port Budgets
==============

The port budgets at the top are listed below. Budgets count from the mean
clock arrival at the port registers, with a minimum of 0 on every input and
output.

=============================  =====  ==========  =================  =====
Ports                          Mode   In and out  Driver             Load
=============================  =====  ==========  =================  =====
``hdr_*``                      func   470 ps      BUFx2_ASAP7_75t_R  10 fF
``recirc_*``                   func   500 ps      BUFx2_ASAP7_75t_R  10 fF
``me0_*`` to ``me7_*``         func   380 ps      BUFx2_ASAP7_75t_R  5 fF
``ring_in_*``, ``ring_out_*``  func   1.6 ns      BUFx2_ASAP7_75t_R  10 fF
``scan_*``                     shift  4.0 ns      BUFx2_ASAP7_75t_R  10 fF
other ports                    both   40% of      BUFx2_ASAP7_75t_R  10 fF
                                      period
=============================  =====  ==========  =================  =====

The ring ports are timed against ``ring_clk`` and the others against ``clk``.
Every switching port has a buffer at the top level, the scan ports included.

The slice's Liberty views state a maximum transition of 200 ps on each data
input, the clock inputs aside. The slice was signed off with each input
driven by a BUFx2, and the limit leaves the wire from the pin to its first
cell inside the slice room under the specification's 320 ps. The level that
places a slice must meet it; the top's flow repairs its nets to it, and the
sign-off run of the top checks it.
The budgets are applied by the top's constraints of both modes and checked by
its sign-off runs.

6 Pins and Outline
==================

The die is 605.664 x 241.920 um (2.50:1). The pins are placed by edge as
listed below.

=====  ==================================================  =====
Edge   Pins                                                Layer
=====  ==================================================  =====
west   ``hdr_*``, ``ring_*``, ``scan_*``, resets           M4
east   ``recirc_*``                                        M4
north  ``clk``, ``me0_*`` to ``me3_*`` over slices 0 to 3  M5
south  ``me4_*`` to ``me7_*``, over slices 4 to 7          M5
=====  ==================================================  =====

The pins of ``meS_`` stand over slice S in the slice's order, with a stage
pitch of 115.776 um. ``clk`` stands on the north edge in the channel between
slices 1 and 2. The pin order of each level is delivered with its LEF
(section 9).

7 Power
=======

The block has one supply net pair, ``VDD`` and ``VSS``. The top's grid ends
at M7, since the chip's grid runs over the block on M8 and M9. The top's
supply pins are its M7 straps, 0.544 um wide for each net every 10.8 um
across the whole die, and the chip's grid must join every one of them from
M8. M6 straps of 0.576 um every 5.4 um run over the slices and drop onto
the slices' M5 supply pins at every crossing. Signals route on M2 to M7.

The IR-drop limit of 3% per rail is shared as 1.0% inside the slices and
2.0% at the top, above which the chip's grid and bumps take the rest. The
top's analysis feeds each net at its M7 pins and loads each slice with the
87.07 mW of its own sign-off run.
On the top of run top_route_6 the static drop was 3.05% on VDD (21.3 mV
over ``u_slice7``) and 2.60% on VSS, fed at the 56 M7 pin shapes of each
net (4.06% and 3.66% with the narrower M6 straps of run top_route_5). That
analysis feeds each slice's current into one point on each of its supply
pins, so the current reaches the top's grid through the two M6 straps next
to that point; with the current spread along the pins (``make ir-spread``)
the top's drop on the routed top of clean_1 is 1.09% on VDD and 1.07% on
VSS, and with the slices' own 0.55% within the 2.0% share. That figure is
an estimate, and the sign-off analysis's figure stays open. The current of each net was not summed from that analysis. The
sign-off run of the first floorplan (record_top_2) drew
0.70 W, about 1.0 A a net at 0.70 V, of which the eight slices take 696.6 mW
at 87.07 mW each, against the plan's 250 mW. The chip's grid should be
sized for that current over the M7 pins until the top's own figure
replaces it.

8 Revisions
===========

Two revisions ship, with the same pins, macros, clock tree and top. Revision
A stores ``reserve_en`` (register 0x0000, bit 0 of each slice) and reads it
back with no effect. Revision B reserves four slots of each bank for
recirculated vectors while ``reserve_en`` is set, so new headers cannot
starve a packet on a later pass. The top's new-vector rate falls only when a
bank runs low on free slots. With ``reserve_en`` clear, revision B behaves as
revision A, and both reset to the same state.

Revision B is made by an ECO on the routed revision A slice: 40 cells added
(two of them flops on existing ``clk`` leaves and a ``clk`` scan chain), 4
removed, 67 given the SLVT flavour in place, and 129 nets rerouted. Its pins,
pin order, LEF, macros and clock tree equal revision A's, and its timing
views differ at the ports by up to 19.6 ps of setup at SS
(``me_wb_data[13]``). Both revisions are signed off as slices (runs
record_slice_8 and record_b_2). The top has been timed only with revision
A's slice views.

9 Hand-off Views
================

``make handoff`` builds the views of the top and of both slice revisions from
their routed databases in ``build/handoff``, in the folders
``hdisp_slice/rev_a``, ``hdisp_slice/rev_b`` and ``hdisp_top``. The file
``build/handoff/MANIFEST`` lists every file with its size and checksum. Each
folder holds the views below, where NAME is the level's design name.

==============  ==============================  ==========================================
View            File                            Source
==============  ==============================  ==========================================
Database        NAME.odb                        routed database
GDS             NAME.gds                        final stream with the kit's cells
LEF             NAME.lef                        write_abstract_lef, used layers blocked
Liberty         NAME_ss.lib, _tt, _ff           write_timing_model, one session a corner
SPEF            NAME_ss.spef, _tt, _ff          extracted in that corner's session
Netlist         NAME.v                          final database, physical cells left out
SDC             NAME.func.sdc, NAME.shift.sdc   written on the routed database
Pin order       NAME.pins.csv                   placed pins, ``flow/pin_order.tcl``
==============  ==============================  ==========================================

Revision B keeps revision A's pins, macros and clock tree, so the top's views
serve both revisions. ``hdisp_top.gds`` holds revision A slices, and
``hdisp_top_rev_b.gds`` is the same top streamed with revision B slices. The
top's Liberty views are written with revision A's slice views.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. Each is extracted with the platform's via
resistances in the session of its corner, and that corner's Liberty view is
timed on it. The Liberty views are written from the functional constraints
without their port drivers, so no view carries the slow clock-to-output of
another corner or a driver's delay. SRAM timing in all views rests on the
typical-only model of ``fakeregfile_64x64``, so it is an estimate.

The project's constraints take each port budget from the mean clock arrival
at the registers, which the sign-off helpers measure on the routed tree. The
hand-off SDC is that constraint set read on the routed database at SS, TT and
FF and written out again by the timer, so every budget names the register
clock pin that it counts from, and the file sources nothing. Times are in ps
and loads in fF. A file is copied into the hand-off only when
``flow/check_sdc.tcl`` finds in it no sourced file, environment or global
variable, absolute path or sign-off helper, reads it alone on the hand-off
netlist, and gets the same constraints back. ``make handoff-sdc-check-bad``
shows the check failing on the flow's own SDC, on constraints that read the
environment and on constraints that name a port the netlist lacks. ``make
handoff-pins-check-bad`` shows the comparison of the two revisions' pin
orders failing on a copy with one pin moved.

The pin order lists each pin with its direction, use, edge, layer and centre
in um. Pins on the north and south edges run west to east, and pins on the
east and west edges south to north. Supply pins take one row a net, with the
number of their strap shapes.

10 Known Weaknesses and Open Items
==================================

The items below are open in the delivered views. Each is listed in the
project's pending list with its figure.

- The top's detailed route (run clean_2) left 63 markers after its pass 5,
  in the middle channel among the spine repeaters and the supply straps, so
  the top's GDS is not clean: its sign-off run (record_top_10) reads 10
  LVS shorts there, among spine repeater nets, the supply and one clock
  trunk net.
- Setup at the top misses by 89.4 ps at SS in the parser walkers' register
  paths. Hold misses by 12.0 ps (functional, FF, header inputs) and 35.9 ps
  (shift, FF, the top's ring registers into the parse table), and 13 pins
  exceed the slew limit at SS (record_top_10). Flat timing of both levels
  misses by 89.4 ps (setup), 52.5 ps (functional hold at FF, header inputs
  against the mean of all sinks) and 55.7 ps (shift hold inside the slices,
  the slice's clk port driver in its own constraints).
- The flat skew is 108.8 ps at SS and 102.5 ps at FF, against 100 ps; the
  insertion (581.2 ps at SS) meets its limit.
- The top's timing views were written with revision A's slice views only.
- The register file's timing is typical only, so every path through it is
  an estimate.
- The delivered views are those of run clean_2. Since then the slice's
  flow gives the shift mode's crossings into its ring registers 65 ps of
  hold margin (signed off as record_slice_11 and record_b_5), which removes
  the flat shift misses inside the slices, and run top_u, not delivered,
  took clean_2's top again from its global route: setup -92.7 ps at SS
  behind a spine net that its ECO's route detoured, hold -4.8 ps
  (functional) and -27.9 ps (shift) at FF, 39 router markers, flat skew
  100.1 ps (98.7 ps with the new slice). The views are built again with
  the next top.
