# ============================================================================
# route_repair.tcl  Timing and slew repair on the routed database
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/views.tcl
source $level_dir/config.tcl
source $flow_dir/extract.tcl
source $flow_dir/hold.tcl

set ::clock_tree_built 1
open_stage $build_dir/6_route.odb
read_block_views
set_dont_use $dont_use_cells
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
# REPAIR_STEP = shift_list reads the shift mode's crossings in a session of
# its own, with the shift constraints; the default repairs
set step    [expr {[info exists ::env(REPAIR_STEP)] ? $::env(REPAIR_STEP) : "repair"}]

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15

proc report_repair_timing {name} {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 1 > $::reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::reports/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -violators > $::reports/${name}_drv.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_tns -min -digits 1
    puts "failing setup endpoints [sta::endpoint_violation_count max]"
    puts "failing hold endpoints [sta::endpoint_violation_count min]"
    puts "slew violations [sta::max_slew_violation_count]"
}

# Pins and places of a net's instance terminals
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Shift mode crossings into the ring registers
# ----------------------------------------------------------------------------
# In shift mode one scan clock drives both clock ports, and the paths from
# clk registers into ring_clk registers (the ring node's read data and
# status into reg_wdata and answer, the acknowledge into its synchronizer)
# become hold paths between two trees. The slice alone passed them by 1.7
# ps at FF (record_slice_10), while flat timing of the whole block failed
# them by 55.7 ps at FF (run clean_2, rdata_hold[16] into reg_wdata[16]):
# the slice's own constraints drive the clk port from the specification's
# BUFx2, which starts the core tree about 29 ps late at FF, where the top's
# H-tree drives it; the derates of the top's two separate trees (clk and
# ring_clk have no common path there) take about 20 ps more; and the ring
# pins came up to 10 ps after the clk pins on the routed top. Those
# endpoints get delay cells to the margin below, read in the shift mode and
# placed in the repair session with the functional mode's setup kept. In
# the functional mode these crossings are bounded by a set_max_delay of one
# core period and have no hold check. Paths from ring registers into ring
# registers share the ring tree and keep their slack at the top.
set shift_ring_margin 65.0
set shift_ring_file   $build_dir/6_2_shift_ring.txt

# Registers clocked from the ring_clk port, through the tree's buffers and
# any clock gate
proc ring_tree_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    set visited   [dict create]
    set queue [list [[$block findBTerm ring_clk] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $registers
}

if {$step eq "shift_list"} {
    extract_routed $build_dir/6_2_shift.spef
    set ring [ring_tree_registers]
    if {[dict size $ring] == 0} {
        error "shift list: no register on the ring_clk tree"
    }
    # Path ends go stale once the timer searches again, so each is read
    # whole first
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $shift_ring_margin] {
        lappend found [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
    }
    set entries {}
    set inside  0
    set handle [open $shift_ring_file w]
    foreach entry $found {
        lassign $entry end start slack
        if {[get_property $end is_port]} continue
        set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
        if {![dict exists $ring [$end_inst getName]]} continue
        if {![get_property $start is_port] &&
            [dict exists $ring [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]]} {
            incr inside
            continue
        }
        puts $handle [list [get_full_name $end] $slack]
        lappend entries $slack
    }
    close $handle
    puts [format "shift list: %d ring registers; %d endpoints into them below %.1f ps from outside the ring tree (worst %.1f ps), %d from inside it left as they are" \
        [dict size $ring] [llength $entries] $shift_ring_margin \
        [expr {[llength $entries] ? [tcl::mathfunc::min {*}$entries] : 0.0}] $inside]
    exit
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_routed $build_dir/6_route.spef
report_repair_timing 6_2_before_repair

foreach net [$block getNets] {
    set signature([$net getName]) [net_signature $net]
}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells may move, so every placed cell is locked while
# the legalizer runs and released after.
global_route -start_incremental

repair_design -slew_margin 25
repair_timing -setup -setup_margin 20 -repair_tns 100

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15
# The shift mode's crossings into the ring registers, listed by the
# shift_list session, get cells to their own margin
if {![file exists $shift_ring_file]} {
    error "repair: no list of the shift mode's ring crossings ($shift_ring_file)"
}
set shift_entries {}
set handle [open $shift_ring_file]
while {[gets $handle line] >= 0} {
    lassign $line name slack
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "repair: the shift list's pin $name is not in the design"
    }
    lappend shift_entries [list $pin $slack]
}
close $handle
place_hold_cells $shift_entries $shift_ring_margin 20.0 shift_ring
set_dont_use $delay_cells

# Outputs that a register drives directly get a buffer of their own, so the
# neighbour's load is never a register's
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]] \
        -buffer_name [regsub -all {[][]} [$bterm getName]_port_buffer _]
    incr port_buffers
}
puts "output port buffers added: $port_buffers"

# In shift mode the ring registers are clocked a little after the core
# registers that set the scan enable's reference, and missed hold on their
# enable by up to 9 ps. Their enable pins get one delay cell on each net.
set ring_enables [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *ring_clk* [$clock getName]]} continue
    set enable [$inst findITerm SE]
    dict lappend ring_enables [[$enable getNet] getName] [get_pins [$inst getName]/SE]
}
set index 0
dict for {net pins} $ring_enables {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net $net -load_pins $pins \
        -buffer_name ring_enable_delay_$index
    incr index
}
puts "ring scan enable nets delayed: [dict size $ring_enables]"

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)] &&
        $master_before($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved get new guides. The router then starts
# from the guides of every net, because on a database that keeps the old
# wires it reported a million markers in its first pass.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists signature($name)] || $signature($name) ne [net_signature $net]} {
        incr changed
    }
}
puts "nets with changed pins: $changed"
global_route -end_incremental

foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

detailed_route -output_drc $reports/6_2_repair_drc.rpt -verbose 1

# The database is written ahead of extraction, which drops the router's
# patches from the DEF written later.
write_stage 6_2_repair

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_routed $build_dir/6_2_repair.spef
report_repair_timing 6_2_repair
report_design_area
