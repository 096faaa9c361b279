# ============================================================================
# hdisp_top.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/hdisp_top.limits.toml", "signoff/hdisp_top.rev_$rev.toml"]
name    = "hdisp_top-$rev"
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

# Supply: each net is fed over its M7 pins, where the chip's grid joins it,
# and each slice is loaded with its own run's power

# Macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement, through the slices' own chains, whose scan inputs no functional path reads"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["hdr_side[48]", "hdr_side[49]", "hdr_side[50]", "hdr_side[51]", "hdr_side[52]",
          "hdr_side[53]", "hdr_side[54]", "hdr_side[55]", "hdr_side[56]", "hdr_side[57]",
          "hdr_side[58]", "hdr_side[59]", "hdr_side[60]", "hdr_side[61]", "hdr_side[62]"]
reason = "the parser takes 48 sideband field bits and the mark in bit 63, and the sideband's other bits carry nothing that it reads"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg"]
reason = "the request and acknowledge of the top's ring node, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset.u_sync.stage1_reg", "u_ring_reset.u_sync.stage1_reg"]
reason = "the core and ring resets, each asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["node_ring_rst_n_reg"]
modes  = ["func"]
reason = "the ring reset, synchronized into clk for the core side of the handshake"

[[crossing]]
scheme = "other"
from   = ["reg_wdata[*]_reg"]
to     = ["run_value_reg"]
reason = "run_value samples the held write data on every edge, and run takes it two edges later only behind run_write, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr[*]_reg", "reg_wdata[*]_reg", "u_ring_node.is_write_reg"]
to     = ["run_write_reg", "entries[*]_reg", "u_regs.g_state[*].g_word[*].u_clock_gate.u_icg*.ENA",
          "u_regs.status[*]_reg", "u_ring_node.rdata_hold[*]_reg", "u_ring_node.status_hold[*]_reg"]
reason = "address, data and command are held while the request is pending, and the core acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_hold[*]_reg", "u_ring_node.rdata_hold[*]_reg"]
to     = ["u_ring_node.answer[*]_reg", "reg_wdata[*]_reg"]
reason = "status and read data are held from the acknowledge on, and the ring side takes them only after the synchronized acknowledge"
