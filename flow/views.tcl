# ============================================================================
# views.tcl  Timing views of hardened blocks below a level
# ============================================================================

# The slice's views are read after the database, and the constraints again
# so that they reach the slice pins.
proc read_block_views {} {
    if {![info exists ::env(VIEWS_DIR)]} return
    foreach corner {ss ff} {
        read_liberty -corner $corner $::env(VIEWS_DIR)/hdisp_slice_$corner.lib
    }
    read_constraints
}
