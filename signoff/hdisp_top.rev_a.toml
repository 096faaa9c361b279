# ============================================================================
# hdisp_top.rev_a.toml  Files and slice views of revision A
# ============================================================================

design = "designs/hdisp_top.json"

[files]
synth = "build/hdisp_top/1_synth.v"
odb   = "build/hdisp_top/6_final.odb"
gds   = "build/hdisp_top/6_final.gds"

[[macro]]
name = "hdisp_slice"
lef  = "build/hdisp_top/views/hdisp_slice.lef"
gds  = "build/hdisp_slice/6_final.gds"
lib  = { slow = "build/hdisp_top/views/hdisp_slice_ss.lib", typical = "build/hdisp_top/views/hdisp_slice_tt.lib", fast = "build/hdisp_top/views/hdisp_slice_ff.lib" }
report = "build/signoff/hdisp_slice-a/report.json"
