.. ==========================================================================
.. slice_route_trial.rst  First clock tree and routing of hdisp_slice
.. ==========================================================================

=========================
Slice Route Trial
=========================

1 Run
=====

The clock tree, routing and finishing scripts (``make slice-cts``,
``slice-global-route``, ``slice-route``, ``slice-final``, 4 threads) were run
once on a copy of the slice placed before the RTL changes of the allocator,
class table and read link (run slice_place_1). The run proves the scripts to
GDS. Its netlist is older than the RTL of this release, so none of its
figures is a sign-off figure, and the signoff command was not run on it.
Every figure rests on the typical-only view of the register file and is an
estimate.

2 Clock Tree
============

The 20 clock pins of the ten register files are taken off ``clk`` before the
tree is built and each is then given its own leaf buffer at the depth of the
registers, sized and fed so that its arrival at SS is nearest the mean of
its column's registers. The tree was built with the clock wire estimated on
M5. The figures after the tree (placement estimate) and after routing (RCX)
are listed below.

==========================================  ===================  ===================
Figure                                      After the tree       Routed
==========================================  ===================  ===================
clk insertion at SS, 4,333 sinks (ps)       247.9 to 289.1       147.7 to 170.2
clk insertion at FF (ps)                    110.2 to 138.5       72.2 to 82.0
register-file clock pins at SS (ps)         275.9 to 289.1       164.7 to 170.2
clock slew at register-file pins, SS (ps)   37.5                 34.0
ring_clk insertion at SS (ps)               154.7 to 182.0       69.7 to 72.4
setup WNS / TNS at SS (ps)                  +1.0 / 0             +39.9 / 0
hold WNS / TNS at FF (ps)                   +8.8 / 0             -11.4 / -72.7
hold buffers                                2,333                2,637
==========================================  ===================  ===================

The macro clock pins came out 2 to 10 ps behind their column's mean. The
hold buffers are delay cells, freed for hold repair only. With plain buffers
the repair needed 5,422, nearly all for the 50 ps hold requirement of the
register file's inputs.

3 Routing
=========

Global routing ended with no overflow (M2 40%, M3 51%, M4 19%, M5 26%) after
a first attempt that held back 30% of each layer and left 263 overflows
beside columns 0 and 1. The detailed router took the markers from 13,405 to
2 in six iterations and kept 2 until its last iteration::

    M4 spacing and end-of-line spacing, net _07879_ against u_bank0_col0.u_macro
    at (21.25, 66.34) um

The net runs 31 um along the west edge of the column 0 stack. Wire length is
241,620 um with nothing on M1 or above M5.

4 Open Items
============

* Hold at FF misses by 11.4 ps after extraction, only on ``waddr_in`` of the
  five bank-0 register files, driven from the allocator's row register
  through one shared buffer, with the macro clock about 20 ps later than the
  launch. A larger hold margin or macro leaves balanced slightly earlier is
  the next step.
* The two router markers need a routing keep-out on M4 along the register
  files' pin edge.
* Insertion reads 289 ps after the tree and 170 ps routed, so the clock wire
  estimate is pessimistic and the top must balance to the routed figures.
