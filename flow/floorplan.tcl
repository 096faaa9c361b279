# ============================================================================
# floorplan.tcl  Outline, macros, pins, rows and taps
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $level_dir/config.tcl

open_stage $build_dir/1_scan.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
# Buffers from synthesis go, since placement buffers by distance
remove_buffers

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The level's outline script sets core_width and core_height from core_area
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
source $level_dir/outline.tcl

set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
source $level_dir/macros.tcl
source $level_dir/pins.tcl

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell leaves rows shorter than about 14 um without taps, and the macro
# channels are made of such rows, so their taps are placed here.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]
set row_taps   {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lappend row_taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set added 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set xlo  [$box xMin]
    set xhi  [$box xMax]
    set ylo  [$box yMin]
    set have {}
    foreach {y x} $row_taps {
        if {$y == $ylo && $x >= $xlo && $x < $xhi} {
            lappend have $x
        }
    }
    if {[llength $have]} continue
    set step [expr {int($tap_distance * $dbu)}]
    for {set x $xlo} {$x + $tap_width <= $xhi} {incr x $step} {
        set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $ylo
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "floorplan: $added taps added in short rows"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Blockages come after the taps, which would otherwise cut rows under them
if {[file exists $level_dir/regions.tcl]} {
    source $level_dir/regions.tcl
}

write_stage 2_floorplan
