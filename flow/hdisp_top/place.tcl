# ============================================================================
# place.tcl  Port buffers, regions and placement of the top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $level_dir/config.tcl

open_stage $build_dir/3_pdn.odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Slice timing views, then the constraints again so that they see them
foreach corner {ss ff} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/hdisp_slice_$corner.lib
}
read_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $buffer_master


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Edges of the slice rows, from the placed slices
set rows_xlo 1e9
set rows_xhi 0
set rows_ylo 1e9
set rows_yhi 0
set north_ylo 1e9
set south_yhi 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    set rows_xlo [expr {min($rows_xlo, [$box xMin])}]
    set rows_xhi [expr {max($rows_xhi, [$box xMax])}]
    set rows_ylo [expr {min($rows_ylo, [$box yMin])}]
    set rows_yhi [expr {max($rows_yhi, [$box yMax])}]
    if {[$inst getOrient] eq "R0"} {
        set north_ylo [expr {min($north_ylo, [$box yMin])}]
    } else {
        set south_yhi [expr {max($south_yhi, [$box yMax])}]
    }
}
set core [$block getCoreArea]
set gap  [expr {round($slice_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

# The regions stop a guard short of the end channels: in top_route_5 the
# legalizer and the repairs after global placement moved 68 logic cells of
# the merge box up to 0.3 um over the region's edge into the west channel
set guard     [expr {round(2.16 * $dbu)}]
set west_xhi  [expr {$rows_xlo - $gap - $guard}]
set merge_xlo [expr {$west_xhi - round([dict get $merge_box width] * $dbu)}]

# Every region is one rectangle. Global placement takes a region as its
# bounding box and spreads each region's cells against its own cells only:
# in top_route_5 the west region was the merge box's surround, so its bounding
# box took the box in, and parser cells and merge cells were placed over each
# other there, at 0.74 of the area in 30 x 60 um of the box (4_1_global),
# where the detailed route left 12,043 of its markers.
set boxes [dict create \
    west   [list [list [$core xMin] [$core yMin] $merge_xlo [$core yMax]]] \
    merge  [list [list $merge_xlo [$core yMin] $west_xhi [$core yMax]]] \
    east   [list [list [expr {$rows_xhi + $gap + $guard}] [$core yMin] [$core xMax] [$core yMax]]] \
    north  [list [list $rows_xlo [expr {$rows_yhi + $halo}] $rows_xhi [$core yMax]]] \
    south  [list [list $rows_xlo [$core yMin] $rows_xhi [expr {$rows_ylo - $halo}]]]]

# Top logic by the registers it feeds, and port buffers by their port's edge
proc port_side {name} {
    if {[regexp {^me(\d)_} $name -> index]} {
        return [expr {$index < $::slices_per_row ? "north" : "south"}]
    }
    if {[string match recirc_* $name]} {
        return east
    }
    return west
}

array set port_buffer {}
foreach term [$block getBTerms] {
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $buffer_master} {
            set port_buffer([$inst getName]) [list [port_side [$term getName]] $inst]
        }
    }
}

source $level_dir/regions.tcl
set members [dict create north {} south {}]
dict for {side insts} [sort_top_cells $block] {
    dict set members $side {}
    foreach inst $insts {
        if {![info exists port_buffer([$inst getName])]} {
            dict lappend members $side $inst
        }
    }
}
foreach {name entry} [array get port_buffer] {
    dict lappend members {*}$entry
}

dict for {side side_boxes} $boxes {
    set region [odb::dbRegion_create $block $side]
    set area 0.0
    foreach box $side_boxes {
        odb::dbBox_create $region {*}$box
        set area [expr {$area + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / $dbu / $dbu}]
    }
    set group [odb::dbGroup_create $region $side]
    foreach inst [dict get $members $side] {
        $group addInst $inst
    }
    puts [format "regions: %-5s %5d cells, %.0f um2 of cells in %.0f um2" $side \
        [llength [dict get $members $side]] [cell_area [dict get $members $side]] $area]
}

# ----------------------------------------------------------------------------
# Spine and recirculation hop repeaters
# ----------------------------------------------------------------------------
source $level_dir/repeat.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density -pad_left 1 -pad_right 1
write_stage 4_1_global

# The legalizer keeps every cell outside a group out of that group's region,
# and repair buffers join no group, so the regions end with global placement.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
foreach inst $repeaters {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $level_dir/scan_stitch.tcl

# buffer_ports skips inputs under case analysis and ports that meet a slice
# pin, and the scan outputs are tied until the chains are stitched, so every
# port still without its buffer gets one here, beside its pin
set port_master [[ord::get_db] findMaster $buffer_master]
set added {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {clk ring_clk}} continue
    if {[llength [$net getBTerms]] != 1} {
        error "port [$term getName] shares its net with other ports"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [[lindex $iterms 0] getInst] ne "NULL" &&
        [[[lindex $iterms 0] getInst] getMaster] eq $port_master} continue

    set index  [llength $added]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$index]
    set inner  [odb::dbNet_create $block port_net_$index]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_master getWidth])}] \
        [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_master getHeight])}]
    $buffer setPlacementStatus PLACED
    lappend added [$term getName]
}
global_connect
puts "port buffers: [llength $added] added after buffer_ports ([join $added { }])"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set counts [dict create logic 0 buffers 0 taps 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq $tap_cell} {
        dict incr counts taps
    } elseif {[regexp {^((input|output)\d+|port_buffer_\d+)$} [$inst getName]]} {
        dict incr counts buffers
    } else {
        dict incr counts logic
    }
}
puts [format "cells: %d as placed (%d logic, %d port buffers, %d taps)" \
    [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts taps]}] \
    [dict get $counts logic] [dict get $counts buffers] [dict get $counts taps]]

# Setup is worst at SS, so the worst slack over both corners is SS's
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/4_place_drv.rpt

write_stage 4_place
