.. ==========================================================================
.. slice_route.rst  Clock tree and routing of the release slice
.. ==========================================================================

=====================
Slice Route
=====================

1 Run
=====

The slice of run slice_place_5 (commit 5c5b13b) was taken through the clock
tree, global and detailed routing, fill, extraction and GDS with
``make slice-final THREADS=4`` (run slice_route_5). The figures below are
from the flow's own reports after RCX extraction. The whole sign-off run on
this database is recorded in section 4, and its figures stand where the two
differ. Every figure rests on the
typical-only view of the register file and is an estimate.

2 Clock Tree and Routing
========================

The 20 register-file clock pins hang on leaves of the register tree, as in
the route trial (Slice Route Trial, section 2). The figures of each stage are
listed below.

==========================================  ======================
Figure                                      Value
==========================================  ======================
clk insertion at SS after the tree (ps)     241.3 to 298.1
register-file clock pins at SS, tree (ps)   269.4 to 298.7
clock slew at register-file pins, SS (ps)   36.6 to 38.2
hold buffers after the tree                 2,088
global route overflow                       0 (36.2% of resources)
global route, setup / hold after repair     -0.2 / +8.7 ps
detailed route markers                      15,135, 3,335, 2,722 ... 1, 0
detailed route time (4 threads)             20 min
wire length, vias                           242,229 um, 339,858
==========================================  ======================

3 Routed Timing
===============

After extraction the figures are as listed below. Insertion is the network
latency from the clock port over every register and register-file clock pin.

==============================  ==================  ==================
Figure                          SS                  FF
==============================  ==================  ==================
clk insertion (ps)              122.4 to 170.2      72.2 to 95.7
clk skew (ps)                   47.8                23.5
setup WNS / TNS (ps)            +48.4 / 0           n/a
hold WNS / TNS (ps)             n/a                 -18.6 / -6,174.8
==============================  ==================  ==================

The hold misses are on register-file inputs at FF, where the register files'
clock pins are the latest sinks and the Liberty view asks for 50 ps of
hold::

    head_valid_reg -> u_bank1_col2.u_macro      -18.6 ps
    u_alloc.wb_word[145]_reg -> u_bank0_col2    -18.5 ps

The hold repair before routing worked on estimated wires and left +8.7 ps;
extraction took the margin away. The next run needs the register-file leaves
balanced earlier than their columns' registers, or a larger hold margin, and
a post-route hold repair by ECO on the routed database.

4 Sign-off
==========

The whole sign-off run (``signoff run signoff/hdisp_slice.toml -j 8``) on
this database took 11 minutes and ended in SIGNOFF FAIL. Lock, design,
bench, coverage, mutants, size, gatesim on both netlists, equiv, rtl,
structure, placement, macros, grid, routing (0 router markers), antenna,
power, drc (0 markers beyond the 10,786 of stock blocks), lvs, corners,
parasitics, clocks, sdc, constrained and exceptions passed; every other
failure was a pending row left from before the routed database existed,
which the run asks to remove. The checks that miss are listed below with the
tool's lines.

==============  ==========================================================
Check           Result
==============  ==========================================================
crossings       1607 crossings with no [[crossing]] entry
ir              drop/VDD 1.1047 % (at most 1), 7.73 mV at u_bank0_col3.u_macro
slack           setup/func/SS -0.016525 ns, u_read_queue.ahead_kept[0]_reg/QN
                to head_slot[5]_reg/D; 7 of 9712 endpoints miss
slack           hold/shift/SS -0.11119 ns, u_ring_node.request_reg/QN to
                u_ring_node.u_request_sync.stage1_reg/D; 205 endpoints miss
electrical      slew/func/SS: 47 pins over; worst _26986_/B 0.3508 ns (at
                most 0.32)
electrical      port_buffers: 12 ports meet logic with no buffer or pad
                between: me_rd_ready, ring_in_data[0] and others
record          runs/signoff.csv has no row for hdisp_slice-a
==============  ==========================================================

The sign-off figures differ from the flow's own in two places. Setup at SS
reads -16.5 ps against the flow's +48.4 ps, and hold at FF in the functional
mode reads +0.6 ps against the flow's -18.6 ps, because the command extracts
afresh and times each corner in a session of its own. Other figures: power
87.0 mW on the workload (78.3 mW of it in the register files, which include
the specification's 2 mW each), utilization 57.5%, clock slew 54 ps at TT,
lines 99.3% and branches 99.3% covered, mutants 28 of 30 and 16 of 20.

The crossings were then listed in the slice's configuration: the two-flop
synchronizers of the ring node's request and acknowledge, its reset
synchronizer, and the address, data, command, status and read data held
while a request is pending (qualified). The crossings check alone on the same
database then passed, with every entry's structure found (run cross_slice_5,
``--only crossings``). A second whole run on the same database with ``--record``
(record_slice_5, 11.6 minutes) then passed 24 checks, crossings included, and
left ir, slack and electrical open with the figures above. It wrote
``runs/signoff.csv``. The causes of the other misses and the next fixes are
these. The drop needs M4 straps on the
rails' pitch or more M5 over the register files. The read-queue head paths
need repair after routing or a one-hot read pointer. In shift mode the
functional crossings between clk and ring_clk flops become paths of one scan
clock and need the same written exceptions as in the functional mode. The
slice's inputs need port buffers like the top's, and the slew repair a
margin.
