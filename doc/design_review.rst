.. ==========================================================================
.. design_review.rst  Review findings of the Augershell-HDISP plan
.. ==========================================================================

===================================
Augershell-HDISP Design Review
===================================

1 Review of the Plan
====================

The architecture plan of Augershell-HDISP was reviewed before design work,
with only the requirements beside it. Concrete cases were worked through the
plan step by step, and its budgets were recomputed. A finding stands only with a
failing case. High marks a fault that loses or corrupts data or misses a
target, and medium a fault of narrower effect. The plan was then fixed, and
Augershell-HDISP Specification holds the fixed plan.

The findings are listed below with the fix and the test or run that covers
each. Test names are runs of the top-level testbench, and model names are
the Murphi models of Augershell-HDISP Specification, section 3.3.

===  ==============================================  ========  ============================================  ==============================
ID   Failing case                                    Severity  Fix                                           Covered by
===  ==============================================  ========  ============================================  ==============================
R1   With new and recirculated vectors alternating   high      The merge arbiter issues at most one vector   test=workload, test=mixed
     at one a cycle, each slice had to read a slot             every two cycles, new or recirculated, which
     every cycle, so one re-read or one cycle of               leaves half of the read link and of the
     me_rd_ready low could not be made up and the              write ports free.
     slots filled.
R2   With one bank full and write-backs aimed at     high      Spine vectors are at least two cycles apart,  test=bank_collision,
     the other bank in each spine cycle, a                     the allocator prefers the bank that no        model/hdisp_cycle.m
     write-back waited up to 64 cycles, or a spine             write-back wants, promises go to the bank
     vector found no bank with a promise.                      with more unpromised slots, and a colliding
                                                               write-back waits one cycle.
R3   A slot was queued for read in its write cycle,  high      A writing state keeps the slot off the read   test=bank_collision,
     so the read returned the previous row, and a              queue until after its macro write edge.       model/hdisp_cycle.m
     write-back that lost the port was read again
     stale.
R4   Counted with the spine half registers and a     high      No register on the spine after the merge      test=latency, flat timing at
     separate extraction step, the latency came to             register (250 um in one cycle, about 110 ps   SS and FF
     12 cycles against the limit of 11.                        at SS) and the hop to the arbiter timed into
                                                               its cycle give 10 cycles and one spare.
R5   In revision B a flop sampling U[b] > 4 let a    high      The two flops sample the comparison of the    test=reserve,
     second new credit through in the cycle after              next value of U[b].                           test=reserve_toggle,
                                                                                                             model/hdisp_msg.m
     U[b] reached 4, which left a reserve of three
     slots.
R6   A core reset alone restored default tables,     high      Configuration registers have no reset. The    test=core_reset
     and headers then flowed with wrong parse and              core reset clears run, and nothing is
     class tables until the ring rewrote them.                 accepted until run is set again.
R7   A node released in the middle of a frame took   high      Frames are separated by an idle cycle, all    test=ring_reset, test=ring
     a data byte as the hop count, so the first                nodes leave reset on the same ring edge, and
     write after a ring reset hit the wrong                    a node forwards nothing until it has seen an
     register.                                                 idle cycle.
R8   A ring access during a core reset could be      medium    The core side of the handshake is reset by    test=reset_ring_access
     answered busy and still take effect, because              the ring reset and answers busy while the
     the busy flag was a synchronized reset that               core is in reset.
     arrived 9 to 13 core cycles late.
R9   Ten macros side by side left 5.7 um channels    high      Each column stacks macro k of both banks      first slice placement
     that had to hold 192 flops, 64 muxes and 156              beside a 10 um channel that holds only the    (congestion map, channel
     hold buffers each, at 55% before routing, with            read mux and hold buffers. The registers go   utilization)
     all nets entering from the ends.                          to the bands, and the channel taps are
                                                               placed by script.
R10  A 25 fF macro clock pin on a leaf sized for 10  high      The 20 macro clock pins are sinks of the      slice clock tree stage
     fF gave 66 to 110 ps of slew at TT against 60             register tree from the start, each on a leaf
     ps, and a late macro clock doubled the hold               sized for it and balanced with its column.
     buffers.
R11  With the top's tree balanced to the slice       high      The top's registers are balanced to the       flat timing at SS and FF
     clock pins, the top's registers saw about 250             slice pin arrival plus the slice's measured
     ps of insertion and the slices' about 500 ps,             insertion at each corner.
     a flat skew of 250 ps against 100 that failed
     hold on the spine and link inputs.
R12  Port buffers (about 6,400) and registers        medium    NUM_CONTAINERS is set against the block's     cell counts at first synthesis
     (about 7,400) took 81% of the top's estimate              177,000 cells, the spine half registers are
     of 17,000 cells before any parse logic.                   removed, and the estimates are corrected
                                                               from the first synthesis without padding or
                                                               cutting function.
===  ==============================================  ========  ============================================  ==============================

2 Second Reading
================

A second reading of the fixed plan worked the reset, parse, scan and power
cases through it again. The cases below were found and fixed in the
specification. The status is set when the covering test or run has passed.

===  ========================================  ========  ======================================  ======================  ========
ID   Failing case                              Severity  Fix                                     Covered by              Status
===  ========================================  ========  ======================================  ======================  ========
S1   A match engine that runs on through a     high      The match engines and the               test=core_reset         passed
     core reset of the block returns a                   recirculation source share the core
     write-back for an old slot after the                reset, so no write-back is owed after
     reset, which overwrites or frees the                it.
     slot of a new vector.
S2   A core reset between the two beats of a   high      hdr_side[63] marks the first beat, and  test=core_reset         passed
     packet leaves the second beat to arrive             after a core reset the parser discards
     alone, and the parser takes it as a                 beats until one carries the mark.
     whole header.
S3   A one-beat header whose parse reads       high      Words beyond the received beats read    test=protocol           passed
     words 16 to 31 sees the second beat of              as zero, and a parse past the end sets
     the previous packet still held in the               meta bit 8.
     beat register.
S4   Shift mode defines one scan clock on clk  medium    Scan chains are built per clock         chain check script of   passed
     and ring_clk, so a scan hop between a               domain, so no hop crosses between clk   the flow
     clk flop and a ring_clk flop is timed               and ring_clk.
     without the skew between the two ports.
S5   The top's IR-drop check had no load for   high      Each slice is loaded with the workload  top sign-off ir check   open
     the slices, so the drop across the top's            power of its cells plus 20 mW for its
     grid to the slices, which carry most of             ten SRAMs, at its M5 supply pins.
     the current, was not computed.
===  ========================================  ========  ======================================  ======================  ========

3 Review of the Top Revision
============================

The first top did not route or time: the merge arbiter and spine register in
the middle channel left most of the router's markers there, the spine was
unrepeated and the outline was 2.17:1. The plan's top was revised (merge
arbiter and spine root in the west region, a registered recirculation hop,
the outline budgeted term by term, the grid ended at M7, the clock budget
bound at the latest sink), and the revision was reviewed in the same way,
with only the requirements and the changed specification. The findings are
listed below.

===  ========================================  ========  ======================================  ======================  ========
ID   Failing case                              Severity  Fix                                     Covered by              Status
===  ========================================  ========  ======================================  ======================  ========
R13  With 330 ps to the slice pins and the     high      The top's target at the slice pins is   flat timing, insertion  open
     signed-off slice's mean of 237.8 ps and             595 ps less the slice's latest sink     and skew at SS and FF
     spread of 63.6 ps, the latest slice sink            and the pin spread; the top's
     arrives at 600 to 631 ps, above 595 ps,             registers fall between the latest
     and the first top measured 632 ps.                  slice sink less 100 ps and 595 ps.
R14  Four slices, three channels and end       low       The width is budgeted term by term:     targets check of        passed
     regions of 105 and 25 um came to 582 um             451.4 um of rows, two end channels of   outline, channels and
     (2.41:1), or to 606.5 um with 12 um                 11.66 um and 128.3 um of end regions,   die area
     channels at both ends.                              605.66 x 241.92 um (2.50:1).
T1   With ``run`` clear the documents did not  medium    Clearing ``run`` stops acceptance       test=run_drain          passed
     say whether vectors already accepted                only, and accepted vectors are still
     are issued, so the drain that the                   issued; the integration notes give
     integration notes ask for before a                  the drain order.
     table rewrite could not be predicted.
T2   ``recirc_ready`` was said to fall only    medium    The interface states that it falls      test=recirc_rate        passed
     when slice credits stop the arbiter, but            whenever the skid buffer fills.
     a burst of one vector a cycle fills the
     skid buffer with every credit present.
T3   A new and a recirculated vector meeting   medium    Each edge of the hop is fixed in the    test=hop_meet           passed
     at the arbiter gave a header latency of             specification, and the alternation
     10 or 12 cycles, since "no earlier than             rule decides a meeting.
     t + 3" left the order open.
T4   The top floorplan section still put the   medium    Section 6.4 rewritten with the regions  floorplan check          passed
     merge arbiter at the die center.                    and the repeaters.
T5   The message model and its list of what    low       The hop is listed among what the        make model              passed
     it leaves out did not mention the hop.              models leave out, with its tests.
T6   No run covered the hop's own claims:      low       Tests of the recirculated rate alone,   test=recirc_rate,       passed
     rate alone, back-pressure, ``run``                  the west buffer full, the core reset    test=recirc_stall,
     cleared and a core reset with vectors               with vectors on the hop and the first   test=recirc_reset,
     on the hop.                                         access after it.                        test=recirc_release,
                                                                                                 test=run_drain
T7   Pin and wire counts were still given at   low       Restated at NC = 12 (450 spine wires,   none, document only     closed
     NC = 16.                                            454 south-edge pins, 916 wires on M6).
T8   The hop and its credit wire had no        low       A budget of the hop at 500 and 620 um   top setup at SS         open
     timing budget, and the BUFx8 sentence               in section 5.3; BUFx8 misses the spine
     understated the miss.                               budget by about 40 ps.
===  ========================================  ========  ======================================  ======================  ========
