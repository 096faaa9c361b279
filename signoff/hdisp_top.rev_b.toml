# ============================================================================
# hdisp_top.rev_b.toml  The top's database with revision B slices
# ============================================================================
# Revision B changes nothing outside the slice, so the top's database and
# netlist are those of revision A; the RTL and bench are revision B's patched
# copies, the stream holds revision B's slice layout (make handoff-top-rev-b),
# and the slice's views are revision B's hand-off views, written one session
# a corner.

design = "designs/hdisp_top.rev_b.json"

[files]
synth = "build/hdisp_top/1_synth.v"
odb   = "build/hdisp_top/6_final.odb"
gds   = "build/handoff/hdisp_top/hdisp_top_rev_b.gds"

[[macro]]
name = "hdisp_slice"
lef  = "build/handoff/hdisp_slice/rev_b/hdisp_slice.lef"
gds  = "build/rev_b/6_final.gds"
lib  = { slow = "build/handoff/hdisp_slice/rev_b/hdisp_slice_ss.lib", typical = "build/handoff/hdisp_slice/rev_b/hdisp_slice_tt.lib", fast = "build/handoff/hdisp_slice/rev_b/hdisp_slice_ff.lib" }
report = "build/signoff/hdisp_slice-b/report.json"
