# ============================================================================
# hdisp_slice.rev_a.toml  Files of revision A, the frozen slice
# ============================================================================

[files]
synth = "build/hdisp_slice/1_synth.v"
odb   = "build/hdisp_slice/6_final.odb"
gds   = "build/hdisp_slice/6_final.gds"
