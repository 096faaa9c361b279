# ============================================================================
# macros.tcl  Register file columns of the slice
# ============================================================================

# Column k stacks macro k of bank 0 on macro k of bank 1 across the middle of
# the slice, with its pin channel on the west side. Origins sit on the M4 track
# grid, so the pins line up with their tracks, and on whole rows.
set snap_x [expr {0.432}]
set snap_y [expr {2.16}]

set stack_height [expr {2 * $macro_height}]
set stack_bottom [expr {$core_margin + ($core_height - $stack_height) / 2 + $stack_lift}]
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

# ----------------------------------------------------------------------------
# Write mask ties
# ----------------------------------------------------------------------------
# Synthesis ties all 640 mask pins to one cell, whose net would span every
# column and cross the stacks. Each macro gets its own tie beside its pins.
lassign $tie_high tie_master tie_pin
set tie_cell [[ord::get_db] findMaster $tie_master]
set old_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    regexp $macro_pattern [string map {\\ {}} [$inst getName]] -> bank column
    set tie [odb::dbInst_create $block $tie_cell "wmask_tie_${bank}_${column}"]
    set net [odb::dbNet_create $block "wmask_high_${bank}_${column}"]
    [$tie findITerm $tie_pin] connect $net
    foreach term [$inst getITerms] {
        if {![string match wmask_in* [[$term getMTerm] getName]]} continue
        set old [$term getNet]
        if {$old ne "NULL"} {
            dict set old_ties [$old getName] $old
            $term disconnect
        }
        $term connect $net
    }
}

# The shared tie goes once nothing else hangs on it
dict for {name net} $old_ties {
    set loads {}
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            lappend loads $term
        }
    }
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
