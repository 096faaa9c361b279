# ============================================================================
# macros.tcl  Register file columns of the slice
# ============================================================================

# Column k stacks macro k of bank 0 on macro k of bank 1 in the middle of the
# slice, with its pin channel on the west side. Origins sit on the M4 track
# grid, so the pins line up with their tracks, and on whole rows.
set snap_x [expr {0.432}]
set snap_y [expr {2.16}]

set stack_height [expr {2 * $macro_height}]
set stack_bottom [expr {$core_margin + ($core_height - $stack_height) / 2}]
set stack_bottom [expr {round($stack_bottom / $snap_y) * $snap_y}]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $macro_pattern $name -> bank column]} {
        error "macro [$inst getName] does not match $macro_pattern"
    }
    set x [expr {$core_margin + $band_margin_x + $column * $column_pitch + $channel_width}]
    set x [expr {round($x / $snap_x) * $snap_x}]
    set y [expr {$stack_bottom + (1 - $bank) * $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != 2 * $column_count} {
    error "placed $placed register files, expected [expr {2 * $column_count}]"
}
