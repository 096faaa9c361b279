# ============================================================================
# abstract.tcl  Slice abstract and timing view for the top
# ============================================================================

# One session writes the LEF, and one session a corner writes each Liberty
# view, because with several corners loaded every view gets the slow corner's
# clock-to-output.
source [file dirname [file dirname [file normalize [info script]]]]/open.tcl

set views_dir $::env(VIEWS_DIR)
set slice_input_slew 200.0
set corner    $::env(CORNER)
file mkdir $views_dir
read_db $::env(SLICE_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer the slice uses is blocked whole, so the top crosses it on M6
# and above only.
if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/hdisp_slice.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}

# A routed slice brings its extracted wires and its clock tree, whose
# insertion the view then carries as clock tree path arcs for the top's tree.
# A placed slice is timed on estimated wires with ideal clocks.
set slice_spef [expr {[info exists ::env(SLICE_SPEF)] ? $::env(SLICE_SPEF) : ""}]
if {$slice_spef ne ""} {
    read_spef $slice_spef
    set ::clock_tree_built 1
} else {
    set_wire_estimates
}

# The view is written without port drivers, which write_timing_model would
# count into every arc.
set timing_view 1
read_sdc $::env(SLICE_SDC)

write_timing_model -library_name hdisp_slice_$corner $views_dir/hdisp_slice_$corner.lib

# The slice's input slew budget: its own analysis drove each input from a
# BUFx2, and the budget leaves the pin's wire inside the slice room under the
# specification's 320 ps
source $flow_dir/view_limits.tcl
limit_input_slew $views_dir/hdisp_slice_$corner.lib $slice_input_slew {clk ring_clk}
