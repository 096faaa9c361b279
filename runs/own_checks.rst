.. ==========================================================================
.. own_checks.rst  Results of the project's own checks
.. ==========================================================================

==========
Own Checks
==========

1 Checks
========

The project's own scripts cover what the sign-off command does not measure.
Each has a run on a damaged input that must fail, and each was seen to fail
there. They are listed below with the make target that runs them and the
damaged input.

==================  ==========================  =====================================================
Check               Target                      Damaged input, seen to fail
==================  ==========================  =====================================================
flat timing         ``flat-timing``             a missing slice SPEF, a slice copy that does not
                                                link, and the clock cut by 300 ps
                                                (``flat-timing-bad``)
scan shift          ``scan-shift-slice``,       one chain's scan input tied low and another's scan
                    ``scan-shift-top``          enable tied low in a copy of the slice netlist
                                                (``scan-shift-bad``)
four-state          ``sim-x``                   ``hdr_ready`` forced unknown after reset
                                                (``sim-x-bad``)
targets             ``targets-check``           a slice moved by 3 um, a die 40% taller, a slice
                                                with a quarter of its cells removed and half of the
                                                rest in SLVT, a missing database, and a latency log
                                                of 12 cycles (``targets-check-bad``)
floorplan and scan  ``slice-check``             a mirrored macro and a gate moved out of its
                                                channel (``slice-check-bad``)
==================  ==========================  =====================================================

2 Results
=========

The results on the databases of this release are listed below. The slice's
figures are from its final netlist (slice_route_7). The top has no final
netlist, because its detailed route was not finished (Top Route), so the top
is checked on its database after the clock tree (top_route_1).

======================  ===============================================  =========
Check                   Result                                           Verdict
======================  ===============================================  =========
scan-shift-slice        5 chains of 1,094, 1,094, 1,094, 1,094 and 74   PASS
                        flops, 0 mismatches in 2,252 shift cycles
scan-shift-top          10 chains, 0 to 3 of 8,752 flops through all    PASS
                        slices, 4 of 592, 5 to 8 of 2,312 or 2,311, 9
                        of 103, 0 mismatches in 17,568 cycles, on the
                        top after its clock tree with the final slice
sim-x                   no control output unknown after reset           PASS
utilization             52.0% at floorplan, 60.0% final                  PASS
channels                11.664 um between slices, 10.248 um between rows PASS
outline                 die 524.0 x 241.9 um, 2.17:1                     FAIL
SLVT share              28,077 of 300,949 cells, 9.3%                    PASS
latency                 10 cycles                                        PASS
cells                   300,949 (45,509 + 8 x 31,930), 70% over plan     reported
flat-timing             not run: needs the top's final netlist and SPEF  not run
======================  ===============================================  =========

Every damaged-input run failed as it must: ``scan-shift-bad`` (chains 1 and
3), ``sim-x-bad`` (296 unknown samples of ``hdr_ready``),
``targets-check-bad`` and ``slice-check-bad``. ``flat-timing`` and
``flat-timing-bad`` were run during their development on the placed top with
the routed slice and its SPEF, where each session ended in FLAT FAIL with
the line that the top was not extracted, and the three damaged inputs failed
on their own items. The top's tree, as built, puts its registers at 536 to
751 ps at SS by the clock tree stage's estimate, above the 595 ps insertion
limit and spread over more than the 100 ps skew limit, so the flat run would
fail both targets.
