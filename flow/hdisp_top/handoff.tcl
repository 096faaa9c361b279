# ============================================================================
# handoff.tcl  Top abstract and timing views for hand-off
# ============================================================================

# One session writes the LEF, and one session a corner writes each Liberty
# view, as for the slice's views.
source [file dirname [file dirname [file normalize [info script]]]]/open.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(CORNER)
file mkdir $handoff_dir
read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/hdisp_top.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(VIEWS_DIR)/hdisp_slice_$corner.lib
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# The view is written from the functional constraints without their port
# drivers, which write_timing_model would count into every arc.
set source [open $::env(SDC_FILE)]
set lines  [split [read $source] \n]
close $source
set view_sdc $handoff_dir/hdisp_top_$corner.view.sdc
set target [open $view_sdc w]
foreach line $lines {
    if {[string match {set_driving_cell *} $line]} continue
    puts $target $line
}
close $target
read_sdc $view_sdc

write_timing_model -library_name hdisp_top_$corner $handoff_dir/hdisp_top_$corner.lib
