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

# Insertion inside the slice from the clock tree path arcs of its view: the
# earliest sink (early), the latest (late), or the mean of the two
proc view_insertion {port corner {which mean}} {
    set file [open $::env(VIEWS_DIR)/hdisp_slice_$corner.lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$port\")" $text]
    set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    if {$start < 0 ||
        ![regexp -start $start "min$pattern" $text -> early] ||
        ![regexp -start $start "max$pattern" $text -> late]} {
        error "no clock tree path arcs for $port in the $corner view"
    }
    return [dict get [dict create early $early late $late mean [expr {($early + $late) / 2.0}]] $which]
}
