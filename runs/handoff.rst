.. ==========================================================================
.. handoff.rst  Hand-off views of both slice revisions
.. ==========================================================================

==============
Hand-off Views
==============

1 Run
=====

Run handoff_1 built the hand-off views of both slice revisions with ``make
handoff-slice`` (four threads, one session at a time) on copies of two routed
databases. Revision A is the slice flow's final database of commit
``273ab97`` (sha256 ``cdcbd979...9d66ea``). Revision B is the final database
of the ECO flow on branch ``eco`` at commit ``eef555a`` (sha256
``ab423c94...833fb8``), whose own log gives -55.3 ps of worst setup after the
ECO, so it is a working revision B and not a signed-off one. Each revision
took about five minutes. The top has no routed database yet, so its part of
``make handoff`` was only seen in a dry run (``make -n``).

2 Results
=========

The results of handoff_1 are listed below.

=====================  ==============================================  ==============================================
Item                   Revision A                                      Revision B
=====================  ==============================================  ==============================================
SPEF, SS TT FF         the three equal, and equal to the flow's        the three equal, and equal to the ECO's own
                       ``6_final.spef`` past the header                SPEF but for 782 cell names of swapped Vt
LEF                    identical to the top's slice abstract           identical to revision A's
Liberty, SS TT FF      identical to the top's slice views              its own, see below
Clock to output        ``me_rd_valid`` 338.5, 252.2 and 203.2 ps at    ``me_rd_valid`` 345.9, 256.2 and 206.7 ps at
                       SS, TT and FF                                   SS, TT and FF
SDC check              8 of 8 items pass, func 3,444 and shift         8 of 8 items pass, func 3,444 and shift
                       3,437 statements read back unchanged            3,437 statements read back unchanged
Pin order              1,146 pins (north 659, south 454, west 17,      equal to revision A's
                       east 14, two supply rows)
=====================  ==============================================  ==============================================

The falling clock-to-output from SS to FF shows that each corner's view was
written without another corner's delays. Revision B's views differ from
revision A's at the ports, by up to 19.6 ps of setup at SS
(``me_wb_data[13]``), 0.9 ps of hold and 2.3 ps of clock-to-output, while
the top's views and timing were built on revision A's.

The hand-off SDC was timed against the project's SDC on revision A's final
database, with the SS or FF views and the hand-off SPEF, in one session per
corner and file. The results are listed below.

==========  ==============  ==============  ==============  ==============
SDC         Setup SS (ps)   Hold SS (ps)    Setup FF (ps)   Hold FF (ps)
==========  ==============  ==============  ==============  ==============
project     +2.43           +21.93          +109.24         +6.85
hand-off    +1.95           +21.54          +109.19         +6.85
==========  ==============  ==============  ==============  ==============

The hand-off file names one reference register for each clock, chosen
nearest the mean arrival at all three corners together, while the sign-off
helpers choose one for the corner in hand. At SS that register is 0.5 ps off
the mean, so the hand-off file is that much more pessimistic.

Every damaged input failed as it must. ``handoff-sdc-check-bad`` failed the
flow's own functional SDC (sourced file, absolute path, global variable,
sign-off helper and reading alone), ``handoff_environment.sdc`` (environment,
global variable and reading alone), ``handoff_lost_port.sdc`` (one statement
lost on reading back) and ``handoff_no_clock.sdc`` (no clock).
``handoff-pins-check-bad`` failed on one north pin moved by 0.144 um.

3 Not Run
=========

The top's LEF, Liberty, SPEF, SDC and pin order, its stream with revision B
slices (``hdisp_top_rev_b.gds``) and the manifest rule were not run, because
no routed top existed. The SDC and timing view sessions of the top were
tried on a copy of the placed top with placeholder parasitics, and its LEF
and pin order on the same copy (6,346 pins), to check the top's arguments
only. The manifest script was run by hand on the slice folders, and
``sha256sum -c`` passed on its checksums.

4 Run handoff_2
===============

Run handoff_2 is ``make handoff THREADS=2`` in the build folder of run
clean_2 (Top Closure, section 26), 03:46 to 04:07, after ``make
handoff-slice THREADS=3`` (01:38 to 01:45): the views of both slice
revisions and, for the first time, of a routed top (clean_2's), with the
manifest. Revision A's routed database has the same sha256
(``cdcbd979...9d66ea``) as in handoff_1 and clean_1, so the slice rebuilds
bit for bit.

- The top's pin order: 6,346 pins (north 2,637, east 450, south 2,636, west
  621, two supply rows).
- The top's stand-alone SDC: every item passes, functional 19,041
  statements and shift 19,034 read back unchanged.
- The top's LEF, Liberty at SS, TT and FF (one session a corner), SPEF,
  netlist and both streams (``hdisp_top.gds`` with revision A slices,
  ``hdisp_top_rev_b.gds`` with revision B slices) are in the manifest with
  their checksums.
- ``handoff-sdc-check-bad`` and ``handoff-pins-check-bad`` failed their
  damaged inputs, as they must (the lost port, the missing clock and the
  moved pin among them).

The top's views carry the top's open items (Top Closure, section 26).
