.. ==========================================================================
.. top_route.rst  Top clock tree and routing on the routed slice
.. ==========================================================================

=========
Top Route
=========

1 Run
=====

Run top_place_5 placed the top on the views of the routed slice
(slice_route_6) with ``make top-final THREADS=8 TOP_THREADS=8``, and run
top_route_1 continued it through the clock tree and routing. The scan
chains 0 to 4 now pass through the eight slices and chains 5 to 9 end near
their scan outputs (placement log: chain 5 ends at 6.6, 19.0 um, chain 8 at
6.9, 167.1 um); with their ends in the east, the functional mode's output
budget on ``scan_out[8]`` was missed by 202 ps in a trial.

2 Clock Tree
============

``clk`` enters on the north edge between slices 1 and 2. Moved from the west
edge, it took the top registers' mean arrival from 591 to 520 ps in a trial
without latency balancing. The slices' clk pins are taken off the tree and
fed by taps tuned in rounds to the mean of the top's registers minus the
slice's own insertion (192.3 ps, from the clock tree path arcs of its view).
The tree builder's own allowance for a block's insertion had put the slices
300 ps ahead of the top's registers in an earlier trial. The slices' ring_clk
pins are fed by a repeated trunk along the middle channel; the tree builder
had given them branches of 430 um on average that arrived at 890 ps. The
figures of the run are listed below, at SS after the tree, from the placement
estimate.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
top registers, clk                          536.1 to 751.1 ps, mean 589.2
top registers, ring_clk                     597.3 to 622.2 ps, mean 604.0
slice clk pins against target (400.0 ps)    -5.1 to +6.3 ps off
slice ring_clk pins, mean                   403.5 ps against clk pins 396.5
latency balancing delay buffers             57
setup, hold                                 -273.0 ps, -182.7 ps
setup skew reported by the tree             413.5 ps
==========================================  ===============================

The worst path, from ``u_recirc_skid.full[0]_reg`` to ``sp_vec[1]_reg``, shows
the cause::

    clock to the east skid register: 12 delay buffers, the register tree,
    then max_length, wire, wire, wire repeaters        756.3 ps
    clock to the spine register behind its gate         471.6 ps
    slack                                              -275.1 ps

The tree builder balances the branches behind the 91 clock gates against
the ungated register tree by 12 delay buffers at its root, and the long
branch to the east region gets four repeaters after the tree is built, which
nothing balances. Timing repair on this tree would pad thousands of paths, so
the clock tree and routing stages of the top repair slew and load only. The
next run needs the register tree's long branches buffered while it is built
(``-distance_between_buffers``) and the gated branches fed by taps as the
slices are.

3 Routing
=========

Global routing with 30 extra iterations was still removing overflow after
25 minutes and was stopped. With 5 iterations and congestion allowed it left
5,203 overflows, 4,708 of them on M6, which the spine shares with the M6
straps over the slices. The estimate after global routing read -414.0 ps
setup and -373.6 ps hold. After the repair of slew and load, the
incremental global route of 21,670 nets ran on one thread for more than 30
minutes, and the detailed route, fill, GDS and the top's sign-off run were
not reached in this release. The congestion on M6 is the next fault to
find: the spine's 578 wires and the M6 straps over the slices share that
layer, and the plan's 37 um of M6 for the spine at full pitch assumed no
straps there.
