# ============================================================================
# cts.tcl  Clock trees, macro clock leaves and timing repair
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $level_dir/config.tcl

open_stage $build_dir/4_place.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set tree_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer     BUFx12f_ASAP7_75t_L
set cluster_size    20
set cluster_span    40
set leaf_buffers    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                     BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set leaf_offset     1.5
set macro_slew_max  40.0
set hold_margin     20
set ring_buffer     BUFx4_ASAP7_75t_L
set ring_tolerance  10.0
set reports         $build_dir/reports

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock arrival and slew of one pin in ps. Pin properties take the worst of
# both corners, so the late figure is the slow corner's and the early figure
# the fast corner's, each with its derate.
proc pin_arrival {pin corner} {
    return [get_property $pin [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]]
}

proc pin_slew {pin corner} {
    return [get_property $pin [dict get {ss slew_max_rise ff slew_min_rise} $corner]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Register file clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts block clock pins on a macro tree of their own, which
# leaves the register files far from their columns' registers. Their clock
# pins are taken off the net here and given leaves of their own after the
# register tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend macro_clock_pins [list $inst $iterm]
        $iterm disconnect
    }
}
puts "register file clock pins taken off the tree: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# No non-default rule on the root nets, because timing repair after the tree
# can stop with ODB-0445 on them. No dummy loads either, because the tree
# builder finds no master for its dummy inverter here (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_span -balance_levels \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register file clock leaves
# ----------------------------------------------------------------------------
set register_clocks {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    if {[[$db_inst getMaster] isBlock]} continue
    lappend register_clocks [list $clock_pin [lindex [$db_inst getLocation] 0]]
    set is_register_clock([sta::sta_to_db_pin $clock_pin]) 1
}

# Leaves that clock registers directly, with the net that feeds them
set leaves {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $tree_buffers [[$inst getMaster] getName]] < 0} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set drives_registers 0
    foreach sink [$output getITerms] {
        if {[info exists is_register_clock($sink)]} {
            set drives_registers 1
            break
        }
    }
    if {!$drives_registers} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[lsearch -exact $tree_buffers [[[$driver getInst] getMaster] getName]] < 0} continue
    lappend leaves [list $inst $input]
}
puts "register leaves fed by the tree: [llength $leaves]"

# Each register file clock pin gets a buffer of its own, fed from the net
# above the nearest register leaf or from the net above that one. Feed and
# size are then chosen so that the pin's arrival at SS is closest to the
# mean of its column's registers within the slew limit.
set macro_index 0
set macro_leaves {}
foreach entry $macro_clock_pins {
    lassign $entry inst iterm
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_input
        lassign [[$leaf_inst findITerm Y] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    lassign $best leaf_inst parent
    set feeds [list $parent]
    set upper [[[$parent getFirstOutput] getInst] findITerm A]
    if {[$upper getNet] ne "NULL"} {
        lappend feeds [$upper getNet]
    }

    set buffer_name clkbuf_macro_$macro_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $leaf_buffers 0]] $buffer_name]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$pin_x - [dbu $leaf_offset]}] $pin_y
    $buffer setPlacementStatus PLACED
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    incr macro_index

    # Column registers lie between the macro's east edge and the channel on its west
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [dbu $channel_width]}]
    set east [$box xMax]
    set column {}
    foreach register $register_clocks {
        lassign $register clock_pin x
        if {$x >= $west && $x <= $east} {
            lappend column $clock_pin
        }
    }
    lappend macro_leaves [list $buffer_name $pin_name $column $feeds]
}
global_connect

estimate_parasitics -placement
foreach macro_leaf $macro_leaves {
    lassign $macro_leaf buffer_name pin_name column feeds
    set pin [get_pins $pin_name]
    set target {}
    foreach clock_pin $column {
        lappend target [pin_arrival $clock_pin ss]
    }
    set target [mean $target]

    set buffer [$block findInst $buffer_name]
    set best ""
    set best_error 0
    foreach feed $feeds {
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        foreach cell $leaf_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            if {[pin_slew $pin ss] > $macro_slew_max} continue
            set error [expr {abs([pin_arrival $pin ss] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best [list $feed $cell]
                set best_error $error
            }
        }
    }
    if {$best eq ""} {
        set best [list [lindex $feeds 0] [lindex $leaf_buffers end]]
    }
    lassign $best feed cell
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "%-28s %-20s %s, column %4d registers, mean %6.1f ps, off by %5.1f ps" \
        $pin_name $cell [expr {$feed eq [lindex $feeds 0] ? "leaf feed" : "upper feed"}] \
        [llength $column] $target $best_error]
}

# ----------------------------------------------------------------------------
# Ring clock tree balanced to the core tree
# ----------------------------------------------------------------------------
# In shift mode one scan clock drives both clock ports, so the ring node's
# crossings become hold paths of one clock. The ring tree holds a tenth of
# the sinks and arrives far earlier, so its root is delayed, one buffer at a
# time beside the port, until its mean arrival reaches the core tree's.
proc mean_arrival {clock} {
    set arrivals {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        lappend arrivals [pin_arrival $clock_pin ss]
    }
    return [mean $arrivals]
}

set ring_pin [lindex [[$block findBTerm ring_clk] getBPins] 0]
set ring_box [$ring_pin getBBox]
set ring_x   [expr {([$ring_box xMin] + [$ring_box xMax]) / 2.0 / [$block getDbUnitsPerMicron] + 2.0}]
set ring_y   [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set ring_delays 0
estimate_parasitics -placement
while {[mean_arrival ring_clk] < [mean_arrival clk] - $ring_tolerance && $ring_delays < 24} {
    set root [[$block findBTerm ring_clk] getNet]
    insert_buffer -buffer_cell $ring_buffer -net [$root getName] \
        -location [list $ring_x $ring_y] -buffer_name ring_clk_delay_$ring_delays
    estimate_parasitics -placement
    incr ring_delays
}
puts [format "ring clock root delayed by %d buffers: mean arrival %.1f ps against %.1f ps at SS" \
    $ring_delays [mean_arrival ring_clk] [mean_arrival clk]]

# ----------------------------------------------------------------------------
# Legalization and timing repair
# ----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing -setup -repair_tns 100

# The register file asks for 50 ps of hold at every input, which took about
# five buffers a pin. The platform bars the delay cells with the other weak
# cells, so they are freed for hold repair alone.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
set hold_buffers [llength [get_cells hold*]]
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set macro_pins {}
foreach entry $macro_clock_pins {
    lassign $entry inst iterm
    lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
}

foreach corner {ss ff} {
    foreach clock {clk ring_clk} {
        set arrivals {}
        foreach clock_pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            lappend arrivals [pin_arrival $clock_pin $corner]
        }
        set arrivals [lsort -real $arrivals]
        puts [format "clock %-8s %s: %4d sinks, insertion %6.1f to %6.1f ps, mean %6.1f, spread %6.1f" \
            $clock $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [mean $arrivals] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    set arrivals {}
    set slews {}
    foreach pin $macro_pins {
        lappend arrivals [pin_arrival $pin $corner]
        lappend slews [pin_slew $pin $corner]
    }
    set arrivals [lsort -real $arrivals]
    set slews [lsort -real $slews]
    puts [format "register file clock pins %s: insertion %6.1f to %6.1f ps, slew %5.1f to %5.1f ps" \
        $corner [lindex $arrivals 0] [lindex $arrivals end] [lindex $slews 0] [lindex $slews end]]
}
puts "hold buffers: $hold_buffers"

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
