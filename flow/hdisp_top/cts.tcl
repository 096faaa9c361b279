# ============================================================================
# cts.tcl  Top clock trees balanced to the slices, and timing repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $level_dir/config.tcl
source $flow_dir/views.tcl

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
# The trunk's own buffers are SLVT. In top_n they were LVT, and the tree's
# setup repair, which ran after the branches were balanced, swapped 14 of
# them (the root, the centre and spine nodes) to SLVT: every branch below
# them came up to 85 ps earlier, the top's registers spread from 563 to 596
# ps to 506 to 588 ps, and the slices' clk pins came 14 to 55 ps ahead of
# their ring_clk pins. The trunk is now balanced on the cells it keeps, and
# every clock buffer is dont_touch before any repair (hold_clock_tree).
set root_buffer    BUFx12f_ASAP7_75t_SL
set cluster_size   20
set cluster_span   40
set ring_buffer    BUFx4_ASAP7_75t_L
set ring_tolerance 10.0
set trunk_buffer   BUFx12f_ASAP7_75t_SL
set trunk_tap      BUFx8_ASAP7_75t_L
# At 70 um a step, the twelve trunk stages from the port to the parser's taps
# took 360 ps at SS (top_route_2), so the steps are longer
set trunk_step     110.0
set tap_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tap_offset     2.0
set tap_delay      25.0
set tap_tolerance  10.0
# The slices' latest sinks must stay under the insertion limit, measured
# flat, which reads a few ps later than the view
set insertion_limit 595.0
set insertion_guard 12.0
set bin_size       45.0
set delay_buffer   BUFx4_ASAP7_75t_L
set delay_step     18.0
set balance_rounds 10
# Gates of 30 registers and more are split. On the full-height regions the
# ring register file's 48 gates of 30 to 33 registers, each with a tree of
# its own over up to 60 um, came 50 to 100 ps after the other branches (623.4
# ps mean), and the balancing put every top register behind them at 630 ps.
set big_gate       30
set gate_cluster   16
set cluster_gate   ICGx5_ASAP7_75t_R
set balance_tolerance 10.0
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

# Setup misses by kind of endpoint: clock gate enables and registers
proc setup_misses {label} {
    set gates     {}
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [sta::time_sta_ui [$path slack]]
        if {[string match */ENA [get_full_name [$path pin]]]} {
            lappend gates $slack
        } else {
            lappend registers $slack
        }
    }
    foreach kind {gates registers} {
        set values [set $kind]
        set worst  [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}]
        set total  [expr {[llength $values] ? [tcl::mathop::+ {*}$values] : 0.0}]
        puts [format "setup misses %s: %-9s %4d endpoints, worst %7.1f ps, total %9.1f ps" \
            $label [dict get {gates "gate ENA" registers registers} $kind] [llength $values] $worst $total]
    }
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
# Core clock trunk
# ----------------------------------------------------------------------------
# The tree builder's own tree wandered across the die and balanced the 91
# clock gates by up to 12 delay buffers in a row, which put the top's
# registers at 536 to 751 ps. The core clock gets a trunk of repeaters
# instead: from the port down the channel to the middle channel, along it
# west and east, and up and down each column of sinks. Each bin of sinks
# hangs on a tap of its own, one for registers and one for clock gates.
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

# A straight run of repeaters, ending in a node at its far end. Along the
# middle channel its repeaters stand where the channels between the slice
# columns cross it: in top_n, repeaters at even steps stood among the spine
# repeaters over the slices (clk_spine_2_1 at x 260.0 um, clk_spine_2_2 at
# 178.1 um), and every router marker, DRC marker and LVS short of
# record_top_6 lay beside them. A leg longer than one and a half steps is
# split evenly.
proc run_points {x0 y0 x1 y1} {
    set points {}
    if {$y0 == $y1 && $y0 == $::trunk_y} {
        set stops [lmap stop $::trunk_stops {
            expr {($stop - $x0) * ($stop - $x1) < 0 && abs($stop - $x0) > 1.0 && abs($stop - $x1) > 1.0 ? $stop : [continue]}
        }]
        set stops [lsort -real [expr {$x1 > $x0 ? "-increasing" : "-decreasing"}] $stops]
        set from $x0
        foreach stop [concat $stops [list $x1]] {
            set steps [expr {max(1, int(ceil(abs($stop - $from) / (1.5 * $::trunk_step))))}]
            for {set step 1} {$step <= $steps} {incr step} {
                lappend points [list [expr {$from + ($stop - $from) * double($step) / $steps}] $y0]
            }
            set from $stop
        }
        return [lrange $points 0 end-1]
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {int(ceil($length / $::trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    return $points
}

proc add_run {name input x0 y0 x1 y1} {
    set net  $input
    set step 1
    foreach point [run_points $x0 $y0 $x1 $y1] {
        set net [add_buffer ${name}_$step $::trunk_buffer $net {*}$point]
        incr step
    }
    return [add_buffer $name $::trunk_buffer $net $x1 $y1]
}

# A big clock gate is split into copies that drive at most gate_cluster
# registers each, straight from their output, and each copy is placed at
# the middle of its registers. With one copy for each 45 um bin, the tree
# below every copy took about 130 ps, so its clock pin came that much ahead
# of the registers, and the enables from hdr_valid missed by up to 233 ps.
# The enable's driver is cloned once for each bin, beside the bin's copies,
# so that the enable is not chained from one bin to the next.
proc split_evenly {sinks limit} {
    set count [llength $sinks]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis 2
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set axis 1
    }
    set sorted [lsort -real -index $axis $sinks]
    set first  [expr {$parts / 2}]
    set cut    [expr {int(round($count * double($first) / $parts))}]
    return [concat [split_evenly [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_evenly [lrange $sorted $cut end] $limit]]
}

proc middle {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# A copy of a single-output logic cell on the same inputs, driving a new net
proc clone_driver {driver name x y} {
    set block [ord::get_db_block]
    set inst  [$driver getInst]
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set net [odb::dbNet_create $block net_$name]
    [$clone findITerm [[$driver getMTerm] getName]] connect $net
    $clone setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $clone setPlacementStatus PLACED
    return $net
}

proc clonable {driver} {
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            return 0
        }
    }
    set outputs [lsearch -all [lmap iterm [[$driver getInst] getITerms] {$iterm isOutputSignal}] 1]
    return [expr {[llength $outputs] == 1}]
}

set split_gates   0
set gate_copies   0
set enable_clones 0
set gate_parent   [dict create]
set cluster_nets  {}
set cluster_master [[ord::get_db] findMaster $cluster_gate]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= $big_gate} continue
    set name   [$inst getName]
    set enable [[$inst findITerm ENA] getNet]
    set driver [$enable getFirstOutput]
    set groups [dict create]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [location $iterm] x y
        dict lappend groups [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] [list $iterm $x $y]
    }
    set copy 0
    set bin  0
    foreach key [lsort [dict keys $groups]] {
        set bin_enable $enable
        if {$bin > 0 && [clonable $driver]} {
            set bin_enable [clone_driver $driver ${name}_enable_bin$bin {*}[middle [dict get $groups $key]]]
            incr enable_clones
        }
        foreach sinks [split_evenly [dict get $groups $key] $gate_cluster] {
            lassign [middle $sinks] x y
            if {$copy == 0} {
                set gate $inst
                set net  $output
                $gate swapMaster $cluster_master
            } else {
                set gate [odb::dbInst_create $block $cluster_master ${name}_bin$copy]
                foreach pin {CLK SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                [$gate findITerm ENA] connect $bin_enable
                set net [odb::dbNet_create $block "[$output getName]_bin$copy"]
                $net setSigType CLOCK
                [$gate findITerm GCLK] connect $net
                foreach sink $sinks {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $net
                }
                incr gate_copies
            }
            $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $gate setPlacementStatus PLACED
            dict set gate_parent [$gate getName] $name
            lappend cluster_nets [$net getName]
            incr copy
        }
        incr bin
    }
    incr split_gates
}
global_connect
detailed_placement
puts "clock gates: $split_gates big gates split into $gate_copies more copies of at most $gate_cluster registers, $enable_clones enable drivers cloned"

repair_clock_inverters
set clock_net [[$block findBTerm clk] getNet]
set bins [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lassign [location $iterm] x y
    set inst [$iterm getInst]
    set kind register
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set kind gate
        if {[dict exists $gate_parent [$inst getName]]} {
            set kind [dict get $gate_parent [$inst getName]]
        }
    }
    set key  [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
    dict lappend bins $key [list $iterm $kind $x $y]
    $iterm disconnect
}

set columns [dict create]
dict for {key sinks} $bins {
    dict lappend columns [lindex $key 0] $key
}

# The trunk runs halfway between the rows
set north_y0 1e9
set south_y1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set north_y0 [expr {min($north_y0, [$box yMin])}]
    } else {
        set south_y1 [expr {max($south_y1, [$box yMax])}]
    }
}
set trunk_y [expr {($north_y0 + $south_y1) / 2.0 / $dbu}]

# Where the channels between the slice columns cross the middle channel
set slice_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master || [$inst getOrient] ne "R0"} continue
    lappend slice_edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
}
set slice_edges [lsort -real -index 0 $slice_edges]
set trunk_stops {}
for {set index 1} {$index < [llength $slice_edges]} {incr index} {
    lappend trunk_stops [expr {([lindex $slice_edges $index-1 1] + [lindex $slice_edges $index 0]) / 2.0}]
}
puts "clock trunk: repeaters of the middle channel at x [join [lmap stop $trunk_stops {format %.1f $stop}] {, }] um"

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {[$port_box yMin] / double($dbu) - 2.0}]
set root     [add_buffer clk_trunk_root $root_buffer $clock_net $port_x $port_y]
set center   [add_run clk_trunk_center $root $port_x $port_y $port_x $trunk_y]

proc column_x {column} {
    set sum 0.0
    set count 0
    dict for {key sinks} $::bins {
        if {[lindex $key 0] != $column} continue
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 2]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc bin_centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 2]}]
        set y [expr {$y + [lindex $sink 3]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# A node of the trunk drives at most node_taps taps. In clean_1 the rib node
# of the north-west bin of the west region (the ring register file) drove 66
# loads at 99 ps of slew and came 79 ps after the node below it, and that
# bin's gate branches came at 620 to 649 ps against the cap of 573 ps, the
# latest of the tree. A node with more taps gets copies of its buffer, on
# the same input and at the same place, each taking the next node_taps taps.
set node_taps 16
array set feeder_count {}
array set feeder_net {}
array set feeder_copies {}
proc node_feeder {node} {
    set key [$node getName]
    if {![info exists ::feeder_count($key)]} {
        set ::feeder_count($key)  0
        set ::feeder_net($key)    $node
        set ::feeder_copies($key) 0
    }
    if {$::feeder_count($key) >= $::node_taps} {
        set driver [[$node getFirstOutput] getInst]
        set input  [[$driver findITerm A] getNet]
        lassign [$driver getLocation] x y
        incr ::feeder_copies($key)
        set ::feeder_net($key) [add_buffer [$driver getName]_copy$::feeder_copies($key) \
            [[$driver getMaster] getName] $input [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        set ::feeder_count($key) 0
        incr ::node_copies
    }
    incr ::feeder_count($key)
    return $::feeder_net($key)
}
set node_copies 0

set tap_nets     {}
set cluster_taps {}
foreach direction {west east} {
    set order [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set order [lreverse $order]
    }
    set spine   $center
    set spine_x $port_x
    foreach column $order {
        set x [column_x $column]
        if {($direction eq "west") != ($x < $port_x)} continue
        set spine   [add_run clk_spine_$column $spine $spine_x $trunk_y $x $trunk_y]
        set spine_x $x

        # Ribs up and down the column, nearest bin first
        set keys [dict get $columns $column]
        set above {}
        set below {}
        foreach key $keys {
            lassign [bin_centroid [dict get $bins $key]] bin_x bin_y
            if {$bin_y >= $trunk_y} {
                lappend above [list $key $bin_y]
            } else {
                lappend below [list $key $bin_y]
            }
        }
        foreach {side list order_flag} [list up $above -increasing down $below -decreasing] {
            set rib   $spine
            set rib_y $trunk_y
            foreach entry [lsort -real -index 1 $order_flag $list] {
                lassign $entry key bin_y
                set name [join $key _]
                if {abs($bin_y - $rib_y) > $trunk_step / 4.0} {
                    set rib [add_run clk_rib_$name $rib $x $rib_y $x $bin_y]
                    set rib_y $bin_y
                }
                set kinds [lsort -unique [lmap sink [dict get $bins $key] {lindex $sink 1}]]
                foreach kind $kinds {
                    set sinks [lsearch -all -inline -exact -index 1 [dict get $bins $key] $kind]
                    lassign [bin_centroid $sinks] tap_x tap_y
                    set tap_name [expr {$kind in {register gate} ? "${kind}_$name" : "gate_${name}_[llength $tap_nets]"}]
                    set tap [add_buffer clk_tap_$tap_name $trunk_tap [node_feeder $rib] $tap_x $tap_y]
                    foreach sink $sinks {
                        [lindex $sink 0] connect $tap
                    }
                    lappend tap_nets [$tap getName]
                    if {$kind ni {register gate}} {
                        lappend cluster_taps [$tap getName]
                    }
                }
            }
        }
    }
}
puts [format "clock trunk: %d bins, %d taps, %d copies of trunk nodes for their taps" [dict size $bins] [llength $tap_nets] $node_copies]

# ----------------------------------------------------------------------------
# Trees below the taps and the clock gates
# ----------------------------------------------------------------------------
# The slices' ring_clk pins stay off the ring tree, and get a trunk of their
# own once the trees are built. The copies of the big gates drive their
# registers straight, so their nets get no tree.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [$output getName] ni $cluster_nets} {
        lappend gated_nets [$output getName]
    }
}
# The names go in as one string: as a Tcl list, the escaped brackets of the
# gated nets' names come back in braces, which the tree builder cannot find.
set tree_nets_list [join [concat $tap_nets $gated_nets [[[$block findBTerm ring_clk] getNet] getName]] " "]
clock_tree_synthesis -clk_nets $tree_nets_list -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_span \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------
# The tree builder's clustering left some leaves much wider than its span:
# in top_p one leaf of the top's ring tree, clkbuf_3_0_0_ring_clk, drove 13
# registers over 33 by 63 um of the west region, and its routed wire gave
# 82.2 ps of clock slew at TT against 60 (record_top_7, clocks). A leaf whose
# sinks span more than leaf_span is split in two by a copy of its driver,
# each half by the longer side of its box, and the copy stands at the middle
# of its half, until every leaf fits (a span is the width plus the height).
set leaf_span 60.0
proc leaf_box {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc wide_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            lappend sinks [list $iterm {*}[location $iterm]]
        }
        if {[llength $sinks] < 2} continue
        lassign [leaf_box $sinks] x0 y0 x1 y1
        if {($x1 - $x0) + ($y1 - $y0) > $::leaf_span} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}
set leaf_splits 0
for {set round 0} {$round < 6} {incr round} {
    set leaves [wide_leaves]
    if {[llength $leaves] == 0} break
    foreach entry $leaves {
        lassign $entry net sinks
        lassign [leaf_box $sinks] x0 y0 x1 y1
        set index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
        set sorted [lsort -real -index $index $sinks]
        set half   [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set driver [[$net getFirstOutput] getInst]
        lassign [middle $half] x y
        set copy [add_buffer [$driver getName]_leaf$leaf_splits [[$driver getMaster] getName] \
            [[$driver findITerm A] getNet] $x $y]
        foreach sink $half {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy
        }
        incr leaf_splits
    }
}
estimate_parasitics -placement
puts "wide leaves: $leaf_splits split, [llength [wide_leaves]] still wider than $leaf_span um"

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The branches behind the clock gates and the register branches of each tap
# are brought to the latest branch's mean, with delay buffers in front of the
# gate or of the tap's register loads. Each round inserts the count that the
# measured step delay calls for.
proc sinks_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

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

proc branch_mean {pins} {
    return [mean [lmap pin $pins {pin_arrival $pin ss}]]
}

# A branch is a clock gate's clock pin, or the register loads of a tap
set branches {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $gate_parent [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
        lappend branches [list [$inst getName] [list [get_pins [$inst getName]/CLK]] $sinks]
    }
}
# The copies of a big gate in one bin share a tap, and are delayed together
# in front of it
foreach tap_name $tap_nets {
    if {[string match *_gate_* $tap_name] && $tap_name ni $cluster_taps} continue
    set net [$block findNet $tap_name]
    set tap [[$net getFirstOutput] getInst]
    lappend branches [list $tap_name [list [get_pins [$tap getName]/A]] [sinks_below $net]]
}

proc write_branches {file} {
    set report [open $file w]
    puts $report [format "%-60s %6s %8s %8s %8s" branch sinks min mean max]
    foreach branch $::branches {
        set arrivals [lsort -real [lmap pin [lindex $branch 2] {pin_arrival $pin ss}]]
        puts $report [format "%-60s %6d %8.1f %8.1f %8.1f" [lindex $branch 0] [llength $arrivals] \
            [lindex $arrivals 0] [mean $arrivals] [lindex $arrivals end]]
    }
    close $report
}
write_branches $reports/5_cts_branches_before.rpt

# Every branch is delayed to the latest one, in front of its feed pin: the
# clock pin of its gate, or the input of its tap. Moving late branches up the
# tree instead loaded the upper nets until every branch came later.
# The target is capped where the top's registers keep the insertion limit,
# and a branch that comes later is left as it is and listed.
set target [tcl::mathfunc::max {*}[lmap branch $branches {branch_mean [lindex $branch 2]}]]
set target_cap [expr {$insertion_limit - $insertion_guard - 10.0}]
if {$target > $target_cap} {
    foreach branch $branches {
        if {[branch_mean [lindex $branch 2]] > $target_cap} {
            puts [format "branch balancing: %s at %.1f ps is over the cap of %.1f ps" \
                [lindex $branch 0] [branch_mean [lindex $branch 2]] $target_cap]
        }
    }
    set target $target_cap
}

set delay_index 0
for {set round 0} {$round < $balance_rounds} {incr round} {
    set delayed 0
    foreach branch $branches {
        set error [expr {[branch_mean [lindex $branch 2]] - $target}]
        if {$error > -$balance_tolerance} continue
        set feed [sta::sta_to_db_pin [lindex $branch 1]]
        lassign [location $feed] x y
        set count [expr {max(1, int(-0.7 * $error / $delay_step))}]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $delay_buffer -load_pins [lindex $branch 1] \
                -location [list $x $y] -buffer_name clk_delay_$delay_index
            incr delay_index
        }
        incr delayed
    }
    estimate_parasitics -placement

    set means [lmap branch $branches {branch_mean [lindex $branch 2]}]
    puts [format "branch balancing round %d: %d delayed, target %.1f ps, branches %.1f to %.1f ps" \
        $round $delayed $target [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    if {$delayed == 0} break
}
write_branches $reports/5_cts_branches.rpt
set means [lmap branch $branches {branch_mean [lindex $branch 2]}]
puts [format "branch balancing: %d delay buffers, branches %.1f to %.1f ps" \
    $delay_index [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# ----------------------------------------------------------------------------
# Slice core clock H-tree
# ----------------------------------------------------------------------------
# The slices' clk pins get a tree of their own, an H along the middle
# channel from a root beside the clk port: every pin has the same stages and
# the same lengths of wire, and no leg is longer than slice_leg. In top_p
# each slice's tap hung on the core trunk net that arrived nearest the
# target, which was clk_spine_2's at x 96 um for the four western slices: a
# net of 14 loads reaching back 188 um east to the taps at x 284 um, whose
# routed wire gave 377.7 ps of slew at clkbuf_slice_5/A at TT (record_top_7)
# and brought the slices' clk pins 40 to 107 ps later than the tree stage's
# estimate. The column node drives its two slices' pins, which face the
# middle channel at the column's middle, straight. The whole tree is then
# delayed at its root to the target.
set core_mean      [mean_arrival clk ss]
set core_insertion [view_insertion clk ss]
set core_latest    [view_insertion clk ss late]
set core_target    [expr {min($core_mean - $core_insertion, $insertion_limit - $insertion_guard - $core_latest)}]
puts [format "slice clk tree: top registers at %.1f ps, slice insertion %.1f ps mean and %.1f ps latest, target %.1f ps" \
    $core_mean $core_insertion $core_latest $core_target]

set slice_leg 80.0
proc slice_run {name input x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / $::slice_leg - 1e-6)))}]
    set net $input
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net [add_buffer ${name}_$step $::trunk_buffer $net \
            [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    return [add_buffer $name $::trunk_buffer $net $x1 $y1]
}

set slice_columns [dict create]
foreach entry $slice_taps {
    lassign $entry inst iterm
    lassign [location $iterm] pin_x pin_y
    dict lappend slice_columns [format %.3f $pin_x] $iterm
}
proc slice_htree {name input from_x xs {columns slice_columns}} {
    set center [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set node $input
    if {abs($center - $from_x) > 1.0} {
        set node [slice_run $name $input $from_x $::trunk_y $center $::trunk_y]
    }
    if {[llength $xs] == 1} {
        foreach iterm [dict get [set ::$columns] [lindex $xs 0]] {
            $iterm connect $node
        }
        return
    }
    set half [expr {[llength $xs] / 2}]
    slice_htree ${name}_w $node $center [lrange $xs 0 $half-1] $columns
    slice_htree ${name}_e $node $center [lrange $xs $half end] $columns
}
set slice_root [add_buffer clk_slices_root $root_buffer $clock_net $port_x $port_y]
set slice_center [slice_run clk_slices_center $slice_root $port_x $port_y $port_x $trunk_y]
slice_htree clk_slices_h $slice_center $port_x [lsort -real [dict keys $slice_columns]]

proc slice_clk_arrivals {} {
    return [lmap entry $::slice_taps {pin_arrival [get_pins [[lindex $entry 0] getName]/clk] ss}]
}
estimate_parasitics -placement
set arrivals [slice_clk_arrivals]
puts [format "slice clk tree: pins at %.1f to %.1f ps before its delay" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# Delay buffers behind the root until the pins reach the target; the last
# one takes the size that lands nearest it
set slice_delays 0
proc slice_delay_cells {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match clk_slices_delay_* [$inst getName]] ? $inst : [continue]}
    }]
}
set delay_cells {}
while {[mean [slice_clk_arrivals]] < $core_target - $tap_tolerance && $slice_delays < 40} {
    insert_buffer -buffer_cell $delay_buffer -net net_clk_slices_root -location [list $port_x $port_y] \
        -buffer_name clk_slices_delay_$slice_delays
    estimate_parasitics -placement
    set cells [slice_delay_cells]
    set buffer [lindex [lmap inst $cells {expr {$inst in $delay_cells ? [continue] : $inst}}] 0]
    set delay_cells $cells
    incr slice_delays
}
if {$slice_delays > 0} {
    set best ""
    foreach size [list $delay_buffer BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L] {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([mean [slice_clk_arrivals]] - $core_target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $size $error]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
}
set arrivals [slice_clk_arrivals]
foreach entry $slice_taps {
    set name [[lindex $entry 0] getName]
    puts [format "%-9s clk at %6.1f ps against %6.1f ps" $name [pin_arrival [get_pins $name/clk] ss] $core_target]
}
puts [format "slice clk tree: %d delay buffers, pins at %.1f to %.1f ps against %.1f ps" \
    $slice_delays [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $core_target]

# ----------------------------------------------------------------------------
# Slice ring clock H-tree
# ----------------------------------------------------------------------------
# The tree builder spread the eight slices' ring_clk pins over branches of
# 430 um on average, which arrived at 890 ps. They get an H-tree of their
# own like the clk pins', from a root beside the ring_clk port along the
# middle channel, with a node in each channel between slice columns, where
# the columns' ring_clk pins face it, driving its two slices' pins. In top_p
# this was a chain of nodes with the nearer columns delayed by up to six
# buffers, so that the slices' two clock pins came through trees of
# different make, and the routed wires moved them apart: the slices' clk
# pins came up to 95 ps after their ring_clk pins at SS (make flat-timing on
# top_p), and at FF the ring pins were 14 to 39 ps early.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_location [list [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / $dbu + 2.0}] \
                        [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / $dbu}]]

set ring_columns [dict create]
foreach iterm $slice_ring_pins {
    set node_x [expr {[[[$iterm getInst] getBBox] xMin] / double($dbu) - $slice_channel / 2.0}]
    dict lappend ring_columns [format %.3f $node_x] $iterm
}
set ring_xs       [lsort -real [dict keys $ring_columns]]
set ring_center_x [expr {([lindex $ring_xs 0] + [lindex $ring_xs end]) / 2.0}]
set ring_root     [add_buffer ring_clk_slices_root $root_buffer [[$block findBTerm ring_clk] getNet] {*}$ring_location]
set ring_center   [slice_run ring_slices_center $ring_root {*}$ring_location $ring_center_x $trunk_y]
slice_htree ring_slices_h $ring_center $ring_center_x $ring_xs ring_columns
estimate_parasitics -placement
set arrivals [lmap iterm $slice_ring_pins {pin_arrival [get_pins [[$iterm getInst] getName]/ring_clk] ss}]
puts [format "slice ring clock tree: pins at %.1f to %.1f ps before its delay" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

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
# The slices' ring tree is delayed at its root to their clk pins, and the
# last buffer takes the size that lands nearest them
set ring_target [slice_mean clk]
puts [format "ring clock: slice pins %.1f ps against clk pins %.1f ps before the slices' delay" \
    [slice_mean ring_clk] $ring_target]
proc ring_delay_cells {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match ring_clk_slices_delay_* [$inst getName]] ? $inst : [continue]}
    }]
}
set slice_delays 0
set delay_cells  {}
set buffer       ""
while {[slice_mean ring_clk] < $ring_target - $ring_tolerance && $slice_delays < 40} {
    insert_buffer -buffer_cell $ring_buffer -net net_ring_clk_slices_root -location $ring_location \
        -buffer_name ring_clk_slices_delay_$slice_delays
    estimate_parasitics -placement
    set cells  [ring_delay_cells]
    set buffer [lindex [lmap inst $cells {expr {$inst in $delay_cells ? [continue] : $inst}}] 0]
    set delay_cells $cells
    incr slice_delays
}
if {$buffer ne ""} {
    set best ""
    foreach size [list $ring_buffer BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L] {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set error [expr {abs([slice_mean ring_clk] - $ring_target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $size $error]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    estimate_parasitics -placement
}
puts [format "ring clock: %d delay buffers before the top's tree, %d before the slices'" $top_delays $slice_delays]
puts [format "ring clock: top registers %.1f ps against clk %.1f ps, slice pins %.1f ps against clk pins %.1f ps at SS" \
    [mean_arrival ring_clk ss] [mean_arrival clk ss] [slice_mean ring_clk] [slice_mean clk]]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Input budgets count from the late arrival of the register nearest the
# mean, and OpenSTA gives a path from a reference pin no reconvergence
# credit. A register that captures from an input port ahead of the mean
# loses the difference on top of the derates, so each such register with a
# setup miss is delayed to the mean in front of its clock pin.
set port_margin    10.0
set port_tolerance 5.0
estimate_parasitics -placement
set port_target [mean_arrival clk ss]
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $port_margin \
    -format summary -digits 1 > $reports/5_cts_port_paths.rpt
set file [open $reports/5_cts_port_paths.rpt]
set lines [split [read $file] "\n"]
close $file
set early_registers {}
foreach line $lines {
    if {![regexp {^\S+ \(input\)\s+(\S+)/D } $line -> register]} continue
    set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/CLK]
    if {$clock_pin eq ""} continue
    set error [expr {[pin_arrival $clock_pin ss] - $port_target}]
    if {$error < -$port_tolerance} {
        lappend early_registers [list $clock_pin $error]
    }
}

set port_delays 0
foreach entry $early_registers {
    lassign $entry clock_pin error
    lassign [location [sta::sta_to_db_pin $clock_pin]] x y
    set count [expr {max(1, int(-0.7 * $error / $delay_step))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $clock_pin -location [list $x $y] \
            -buffer_name clk_port_delay_$port_delays
        incr port_delays
    }
}
estimate_parasitics -placement
puts [format "port registers: %d delayed to %.1f ps by %d buffers" [llength $early_registers] $port_target $port_delays]

# ----------------------------------------------------------------------------
# Legalization, electrical and timing repair
# ----------------------------------------------------------------------------
# Every buffer and inverter of both clock trees, from the ports through the
# clock gates, is dont_touch from here on, in this stage and the later ones,
# so that no repair resizes or swaps a cell of a balanced tree
proc hold_clock_tree {} {
    set held 0
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk ring_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
                $inst setDoNotTouch 1
                incr held
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $held
}
# global_connect leaves a dont_touch cell's supply pins alone: in run top_p
# the ring trunk's 44 cells, added after the last global_connect above, were
# held first and reached the finish stage with 88 supply pins on no net
# (record_top_7, grid), so the trees' cells are connected before they are held
global_connect
puts "clock trees: [hold_clock_tree] buffers and inverters dont_touch"

detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_tree_setup.rpt
repair_design
detailed_placement

# The repair is bounded, because on the tree of one bin copy for each gate
# it held the worst enable at -46 ps from its fourth minute on and spent 25
# more on the rest. Pin swaps are left out: one of them tried to move a pin
# off a hop repeater's net, which is dont_touch, and stopped the run
# (ODB-0372).
set setup_margin      10
set repair_iterations 300
estimate_parasitics -placement
setup_misses "before repair"
set repair_start [clock seconds]
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin -max_iterations $repair_iterations -skip_pin_swap
detailed_placement
puts [format "timing repair: %d s, %d cells added" \
    [expr {[clock seconds] - $repair_start}] [expr {[llength [$block getInsts]] - $cells_before}]]

# The header enables get a placed tree of their own after the repair, which
# had chained them through up to fourteen buffers (-141.8 ps in top_route_6).
# Run before the repair, the tree was buffered back to -94.6 ps.
source $level_dir/enable_tree.tcl
detailed_placement
repair_design
detailed_placement
estimate_parasitics -placement
setup_misses "after enable tree"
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
setup_misses "after repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
write_stage 5_cts
