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

# Supply bumps of the plan, 100 um apart for each net, each on the M9 strap
# of its net nearest to the bump's place
[power]
sources.VDD = [["M9", 55.08, 50.0], ["M9", 141.48, 50.0], ["M9", 249.48, 50.0], ["M9", 357.48, 50.0], ["M9", 443.88, 50.0],
               ["M9", 55.08, 150.0], ["M9", 141.48, 150.0], ["M9", 249.48, 150.0], ["M9", 357.48, 150.0], ["M9", 443.88, 150.0]]
sources.VSS = [["M9", 100.2, 50.0], ["M9", 208.2, 50.0], ["M9", 294.6, 50.0], ["M9", 402.6, 50.0], ["M9", 510.6, 50.0],
               ["M9", 100.2, 150.0], ["M9", 208.2, 150.0], ["M9", 294.6, 150.0], ["M9", 402.6, 150.0], ["M9", 510.6, 150.0]]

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
