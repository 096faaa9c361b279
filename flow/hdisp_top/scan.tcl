# ============================================================================
# scan.tcl  Scan flop swap of the top, linked with the slice abstract
# ============================================================================

# The common swap links the netlist with the kit's views only, so the slice
# abstract is read just before its link_design.
set slice_lef $::env(VIEWS_DIR)/hdisp_slice.lef
trace add execution link_design enter [list apply {{lef args} { read_lef $lef }} $slice_lef]

source [file dirname [file dirname [file normalize [info script]]]]/scan_swap.tcl
