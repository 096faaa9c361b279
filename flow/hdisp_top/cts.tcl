# ============================================================================
# cts.tcl  Top clock trees balanced to the slices, and timing repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $level_dir/config.tcl

open_stage $build_dir/4_place.odb
foreach corner {ss ff} {
    read_liberty -corner $corner $::env(VIEWS_DIR)/hdisp_slice_$corner.lib
}
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set tree_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer    BUFx12f_ASAP7_75t_L
set cluster_size   20
set cluster_span   40
set ring_buffer    BUFx4_ASAP7_75t_L
set ring_tolerance 10.0
set trunk_buffer   BUFx12f_ASAP7_75t_L
set trunk_tap      BUFx8_ASAP7_75t_L
set trunk_step     70.0
set tap_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tap_offset     2.0
set tap_delay      25.0
set tap_rounds     8
set tap_tolerance  10.0
set reports        $build_dir/reports

proc pin_arrival {pin corner} {
    return [get_property $pin [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's own registers
proc register_clock_pins {clock} {
    set pins {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

proc mean_arrival {clock corner} {
    return [mean [lmap pin [register_clock_pins $clock] {pin_arrival $pin $corner}]]
}

# Mean insertion inside the slice, between the clock tree path arcs of its view
proc view_insertion {port corner} {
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
    return [expr {($early + $late) / 2.0}]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Nets of a tree from its port down to the clock gates and registers
proc tree_nets {port} {
    set nets {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "A"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $nets
}

# Arrival at SS where a net starts: its driver's output, or the port
proc net_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] ss]
}

proc net_origin {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [location $driver]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Slice core clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder's own allowance for a block's insertion put the top's
# registers 300 ps behind the slices in a trial, so the slices' clk pins are
# taken off the tree and given taps of their own once it is built.
set slice_taps {}
set slice_ring_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set iterm [$inst findITerm clk]
    lappend slice_taps [list $inst $iterm]
    $iterm disconnect
    set iterm [$inst findITerm ring_clk]
    lappend slice_ring_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The slices' ring_clk pins stay off the trees too, and get a trunk of their
# own once the trees are built. The tree builder's latency balancing stays
# on, because without it the branches behind the clock gates arrived up to
# 200 ps apart from the rest.
repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_span -balance_levels \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice core clock taps
# ----------------------------------------------------------------------------
# Each slice's clk pin gets a buffer of its own in front of the pin, fed from
# one net on the tree's path from the root to the leaf nearest the pin. All
# slices are tuned together in rounds, one estimate a round: a slice whose
# registers would arrive late against the mean of the top's registers moves
# its feed one level up, one that is early moves one level down, and the
# last step within a level is the buffer's size.
set core_mean      [mean_arrival clk ss]
set core_insertion [view_insertion clk ss]
set core_target    [expr {$core_mean - $core_insertion}]
set tree           [tree_nets clk]
puts [format "slice clk taps: top registers at %.1f ps, slice insertion %.1f ps, target %.1f ps" \
    $core_mean $core_insertion $core_target]

# The path of nets from the root to a net
proc net_path {net} {
    set path [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set path [linsert $path 0 $net]
    }
    return $path
}

set taps {}
set tap_index 0
foreach entry $slice_taps {
    lassign $entry inst iterm
    lassign [location $iterm] pin_x pin_y
    set box  [$inst getBBox]
    set side [expr {abs($pin_y - [$box yMin] / double($dbu)) < abs($pin_y - [$box yMax] / double($dbu)) ? -1 : 1}]
    set tap_y [expr {$pin_y + $side * $tap_offset}]

    set nearest ""
    foreach net $tree {
        if {[$net getFirstOutput] eq "NULL"} continue
        if {[net_arrival $net] + $tap_delay < $core_target - $tap_tolerance} continue
        lassign [net_origin $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set path  [net_path $nearest]
    set level [expr {[llength $path] - 1}]
    while {$level > 0 && [net_arrival [lindex $path $level]] + $tap_delay > $core_target} {
        incr level -1
    }

    set name   clkbuf_slice_$tap_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_buffers end]] $name]
    set net    [odb::dbNet_create $block clknet_slice_$tap_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [lindex $path $level]
    $iterm connect $net
    $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr tap_index
    lappend taps [dict create inst $inst buffer $buffer path $path level $level size [expr {[llength $tap_buffers] - 1}] best {}]
}

for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_parasitics -placement
    set settled 1
    set updated {}
    foreach tap $taps {
        set arrival [pin_arrival [get_pins [[dict get $tap inst] getName]/clk] ss]
        set error   [expr {$arrival - $core_target}]
        set best    [dict get $tap best]
        if {$best eq "" || abs($error) < abs([lindex $best 0])} {
            dict set tap best [list $error [dict get $tap level] [dict get $tap size]]
        }
        set level [dict get $tap level]
        set size  [dict get $tap size]
        if {abs($error) > $tap_tolerance} {
            set settled 0
            if {$error > 0 && $size < [llength $tap_buffers] - 1} {
                incr size
            } elseif {$error > 0 && $level > 0} {
                incr level -1
            } elseif {$error < 0 && $size > 0} {
                incr size -1
            } elseif {$error < 0 && $level < [llength [dict get $tap path]] - 1} {
                incr level
            }
        }
        dict set tap level $level
        dict set tap size  $size
        lappend updated $tap
    }
    set taps $updated
    if {$settled} break
    foreach tap $taps {
        set buffer [dict get $tap buffer]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [lindex [dict get $tap path] [dict get $tap level]]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $tap_buffers [dict get $tap size]]]
    }
}

# Each tap ends on the best setting seen
foreach tap $taps {
    lassign [dict get $tap best] error level size
    set buffer [dict get $tap buffer]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex [dict get $tap path] $level]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $tap_buffers $size]]
    puts [format "%-9s clk fed from %-30s level %d of %d by %-20s off by %6.1f ps" \
        [[dict get $tap inst] getName] [[lindex [dict get $tap path] $level] getName] \
        $level [expr {[llength [dict get $tap path]] - 1}] [lindex $tap_buffers $size] $error]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice ring clock trunk
# ----------------------------------------------------------------------------
# The tree builder spread the eight slices' ring_clk pins over branches of
# 430 um on average, which arrived at 890 ps. A trunk of repeaters runs along
# the middle channel instead, from a root beside the port, with a node west
# of each column of slices. Each node drives one buffer for each slice of its
# column, and the nearer columns are delayed to the farthest.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_location [list [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu + 2.0}] \
                        [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / $dbu}]]

proc add_buffer {name master input x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set columns [dict create]
foreach iterm $slice_ring_pins {
    dict lappend columns [[[$iterm getInst] getBBox] xMin] $iterm
}

# The trunk runs halfway between the rows
set north_y0 1e9
set south_y1 0
foreach iterm $slice_ring_pins {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] getOrient] eq "R0"} {
        set north_y0 [expr {min($north_y0, [$box yMin])}]
    } else {
        set south_y1 [expr {max($south_y1, [$box yMax])}]
    }
}
set trunk_y [expr {($north_y0 + $south_y1) / 2.0 / $dbu}]

set trunk [add_buffer ring_clk_slices_root $root_buffer [[$block findBTerm ring_clk] getNet] {*}$ring_location]
set trunk_x [lindex $ring_location 0]
set column_taps {}
set node 0
foreach column_x [lsort -integer [dict keys $columns]] {
    set node_x [expr {$column_x / double($dbu) - $slice_channel / 2.0}]
    set step 0
    while {$node_x - $trunk_x > $trunk_step} {
        set trunk_x [expr {$trunk_x + $trunk_step}]
        set trunk [add_buffer ring_trunk_${node}_$step $trunk_buffer $trunk $trunk_x $trunk_y]
        incr step
    }
    set trunk   [add_buffer ring_node_$node $trunk_buffer $trunk $node_x $trunk_y]
    set trunk_x $node_x
    set taps {}
    foreach iterm [dict get $columns $column_x] {
        set inst [$iterm getInst]
        set tap  [add_buffer ring_tap_[$inst getName] $trunk_tap $trunk $node_x $trunk_y]
        $iterm connect $tap
        lappend taps [$block findInst ring_tap_[$inst getName]]
    }
    lappend column_taps [list $trunk $taps]
    incr node
}
estimate_parasitics -placement

proc column_mean {taps} {
    set arrivals {}
    foreach tap $taps {
        foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
            if {[[$iterm getInst] getName] ne [$tap getName]} {
                lappend arrivals [pin_arrival [get_pins [[$iterm getInst] getName]/ring_clk] ss]
            }
        }
    }
    return [mean $arrivals]
}

set latest 0
foreach entry $column_taps {
    set latest [expr {max($latest, [column_mean [lindex $entry 1]])}]
}
set column_index 0
foreach entry $column_taps {
    lassign $entry net taps
    set count 0
    while {[column_mean $taps] < $latest - $ring_tolerance && $count < 20} {
        set loads [lmap tap $taps {get_pins [$tap getName]/A}]
        lassign [location [[lindex $taps 0] findITerm A]] x y
        insert_buffer -buffer_cell $ring_buffer -net [[[lindex $taps 0] findITerm A] getNet] \
            -load_pins $loads -location [list $x $y] -buffer_name ring_column_${column_index}_delay_$count
        estimate_parasitics -placement
        incr count
    }
    puts [format "ring column %d: %d delay buffers, slices at %.1f ps" $column_index $count [column_mean $taps]]
    incr column_index
}

# ----------------------------------------------------------------------------
# Ring clock trees balanced to the core tree
# ----------------------------------------------------------------------------
# In shift mode one scan clock drives both clock ports. The top's ring
# registers are delayed, ahead of their tree's root, to the mean of the top's
# core registers. Inside each slice the two trees are balanced, so the slices'
# ring branch is delayed until their ring_clk pins arrive with their clk pins.
proc slice_mean {port} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::slice_master} {
            lappend arrivals [pin_arrival [get_pins [$inst getName]/$port] ss]
        }
    }
    return [mean $arrivals]
}

proc delay_branch {net_name load target_proc target prefix} {
    set count 0
    while {[{*}$target_proc] < $target - $::ring_tolerance && $count < 40} {
        set loads {}
        if {$load ne ""} {
            set net_name [[[sta::sta_to_db_pin [get_pins $load]] getNet] getName]
            set loads [list -load_pins [get_pins $load]]
        }
        insert_buffer -buffer_cell $::ring_buffer -net $net_name {*}$loads \
            -location $::ring_location -buffer_name ${prefix}_$count
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# The top's ring tree hangs on the port net beside the slices' branch
set top_root ""
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
    if {[[$iterm getInst] getName] ne "ring_clk_slices_root"} {
        set top_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
if {$top_root eq ""} {
    error "no root of the top's ring tree on the ring_clk port net"
}
set top_delays [delay_branch ring_clk $top_root {mean_arrival ring_clk ss} [mean_arrival clk ss] ring_clk_delay]
set slice_delays [delay_branch net_ring_clk_slices_root "" {slice_mean ring_clk} [slice_mean clk] ring_clk_slices_delay]
puts [format "ring clock: %d delay buffers before the top's tree, %d before the slices'" $top_delays $slice_delays]
puts [format "ring clock: top registers %.1f ps against clk %.1f ps, slice pins %.1f ps against clk pins %.1f ps at SS" \
    [mean_arrival ring_clk ss] [mean_arrival clk ss] [slice_mean ring_clk] [slice_mean clk]]

# ----------------------------------------------------------------------------
# Legalization and electrical repair
# ----------------------------------------------------------------------------
# The tree leaves up to 285 ps between the east skid buffer's registers,
# whose branch ends in four repeaters, and the spine registers behind their
# clock gates, so timing repair would pad thousands of paths for a fault of
# the tree. Only slew and load are repaired here, and the skew stays open.
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_tree_setup.rpt
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner {ss ff} {
    foreach clock {clk ring_clk} {
        set arrivals [lsort -real [lmap pin [register_clock_pins $clock] {pin_arrival $pin $corner}]]
        puts [format "clock %-8s %s: %5d top sinks, insertion %6.1f to %6.1f ps, mean %6.1f" \
            $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        set name [$inst getName]
        puts [format "  %-9s %s: clk pin %6.1f ps, ring_clk pin %6.1f ps" $name $corner \
            [pin_arrival [get_pins $name/clk] $corner] [pin_arrival [get_pins $name/ring_clk] $corner]]
    }
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1 > $reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
write_stage 5_cts
