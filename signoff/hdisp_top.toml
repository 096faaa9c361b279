# ============================================================================
# hdisp_top.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/hdisp_top.limits.toml", "signoff/hdisp_top.rev_$rev.toml"]
name    = "hdisp_top-$rev"
design  = "designs/hdisp_top.json"
patience = 4

[vars]
rev = "a"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hdisp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdisp_top.shift.sdc"]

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
