# ============================================================================
# flat_tight_clock.sdc  Functional constraints with clk 300 ps shorter
# ============================================================================

# The functional file is read as text with its clk period cut from 943 to
# 643 ps, so everything else stays exactly as committed.
set source_file constraints/hdisp_top.func.sdc
set stream [open $source_file]
set constraints [read $stream]
close $stream

if {[regsub {(create_clock -name clk +-period +)943 } $constraints {\1643 } constraints] != 1} {
    error "no 943 ps clk in $source_file"
}
eval $constraints
