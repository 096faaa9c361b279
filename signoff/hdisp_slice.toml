# ============================================================================
# hdisp_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = ["signoff/hdisp_slice.limits.toml", "signoff/hdisp_slice.rev_$rev.toml"]
name    = "hdisp_slice-$rev"
design  = "designs/hdisp_slice.json"

[vars]
rev = "a"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hdisp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdisp_slice.shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

