.. ==========================================================================
.. runs.rst  Table of implementation runs
.. ==========================================================================

=====================
Augershell-HDISP Runs
=====================

1 Runs
======

Every run that decided something is listed below, failed ones too. Slack is
at SS (5% derates, 10% on the register file, 28 ps of uncertainty) with ideal
clocks, from the placement estimate or from a trial global route. Hold is at
FF before any clock tree. Overflow is from a trial global route. No run has
reached detailed routing, so no DRC count exists. Every figure rests on the
typical-only view of the register file and is an estimate.

=============  =====  =========  ========  ========  =========  ========  ===  =============  =========================
Run            Level  Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area, util     Record
=============  =====  =========  ========  ========  =========  ========  ===  =============  =========================
synth_nc16     both   synthesis  n/a       n/a       n/a        n/a       n/a  see below      spec section 1.1
slice_place_1  slice  placement  +21.5     0         -12.5      n/a       n/a  54.5%          slice_first_placement.rst
slice_gr_1     slice  trial GR   -300.6    -24,661   n/a        53        n/a  54.5%          slice_first_placement.rst
slice_place_2  slice  placement  +3.2      0         n/a        n/a       n/a  n/a            slice_congestion.rst
slice_gr_2     slice  trial GR   -268.6    -2,366    n/a        1,076     n/a  n/a            slice_congestion.rst
top_place_1    top    placement  -961.4    -777,068  n/a        n/a       n/a  562.5 x 224.6  top_placement.rst
top_place_2    top    placement  -313.7    -36,678   n/a        n/a       n/a  565.1 x 224.6  top_placement.rst
top_place_3    top    placement  -7.1      -39.2     n/a        n/a       n/a  565.1 x 224.6  top_placement.rst
=============  =====  =========  ========  ========  =========  ========  ===  =============  =========================

The first synthesis (Yosys and ABC on the RVT slow-corner libraries, quick
script, before scan and buffering) counted 22,782 cells a slice and 28,153
for the top's own logic at NUM_CONTAINERS 16, and 21,157 and 25,433 at 12.
NUM_CONTAINERS was set to 12 from these counts.
