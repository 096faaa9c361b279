# ============================================================================
# macros.tcl  Slice rows of the top
# ============================================================================

# Slices 0 to 3 form the north row in R0, west to east, and slices 4 to 7 the
# south row mirrored about the x axis, so every match-engine edge faces a die
# edge and every spine edge faces the middle channel.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
        error "slice [$inst getName] has no index in its name"
    }
    set x [expr {$slices_x + ($index % $slices_per_row) * $pitch_x}]
    if {$index < $slices_per_row} {
        set y      $north_y
        set orient R0
    } else {
        set y      $south_y
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 2 * $slices_per_row} {
    error "placed $placed slices, expected [expr {2 * $slices_per_row}]"
}
