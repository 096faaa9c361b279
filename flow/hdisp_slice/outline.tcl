# ============================================================================
# outline.tcl  Slice outline from the column plan and the area
# ============================================================================

# The width holds five macro columns with their pin channels and a margin at
# each side. The height carries the rest of the area at the utilization.
set macro_cell  [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$macro_cell getWidth])  / $dbu}]
set macro_height [expr {double([$macro_cell getHeight]) / $dbu}]
set column_pitch [expr {$channel_width + $macro_width}]

set grid_x      [expr {4 * $site_width}]
set grid_y      $row_height
set core_width  [expr {$column_count * $column_pitch + 2 * $band_margin_x}]
set core_width  [expr {ceil($core_width / $grid_x) * $grid_x}]
set core_height [expr {ceil($core_area / $core_width / $grid_y) * $grid_y}]

puts [format "outline: core %.3f x %.3f um, columns of %.2f um" $core_width $core_height $column_pitch]
