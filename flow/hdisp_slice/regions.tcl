# ============================================================================
# regions.tcl  Placement regions of the slice
# ============================================================================

# ----------------------------------------------------------------------------
# Room for the allocator change
# ----------------------------------------------------------------------------
# A partial blockage below the middle column keeps the placer at a low
# density beside the allocator, so the revision B gates and flops fit there.
lassign $eco_room room_width room_height
set room_x [expr {$core_margin + ($core_width - $room_width) / 2}]
set room_y [expr {$stack_bottom - $macro_halo - $room_height}]
create_blockage -region [list $room_x $room_y [expr {$room_x + $room_width}] [expr {$room_y + $room_height}]] \
    -max_density $eco_density
