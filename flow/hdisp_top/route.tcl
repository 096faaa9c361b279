# ============================================================================
# route.tcl  Top global and detailed routing, with electrical repair only
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $level_dir/config.tcl
source $flow_dir/hold.tcl
source $level_dir/tree_guides.tcl

set ::clock_tree_built 1
set step    $::env(ROUTE_STEP)
set reports $build_dir/reports

# Signals on M2 to M7, clocks on M4 to M7, 15% of each layer held back as in
# the slice
proc set_route_layers {} {
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    set_global_routing_layer_adjustment M2-$::top_layer 0.15
    set_global_routing_layer_adjustment M6 0.0
}

# The global router halves a layer's capacity over another layer's
# obstructions when that layer's via is wide for its pitch, as M6's is. Over
# the slices, whose abstract blocks M5 whole, M6 kept 3 tracks of 8 in a gcell
# and the spine overflowed there (4,708 overflows on M6), though no via lands
# on the slices' M5. M6 therefore keeps all its tracks in the router's count.
# A region adjustment that would restore them only over the slices wrapped
# the router's capacities (GRT-0113) and is not used.

# The router runs until no marker is left, unless DR_PASSES bounds it
proc route_passes {} {
    if {[info exists ::env(DR_PASSES)] && $::env(DR_PASSES) ne ""} {
        return [list -droute_end_iter $::env(DR_PASSES)]
    }
    return {}
}

proc report_route_timing {name} {
    report_checks -path_delay max -group_path_count 5 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 1 > $::reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $::reports/${name}_hold.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Timing is repaired at the tree stage on placement estimates; here slew,
# load and hold are.
if {$step eq "global"} {
    open_stage $build_dir/5_cts.odb
    read_block_views
    set_dont_use $dont_use_cells
    set_route_layers

    global_route -congestion_iterations 10 -allow_congestion -verbose \
        -congestion_report_file $reports/6_1_congestion.rpt
    estimate_parasitics -global_routing
    report_route_timing 6_1_before_repair

    # A setup repair on the global routes' parasitics is tried only with
    # GR_SETUP_REPAIR = 1. In run top_p its first try crashed in the
    # resizer's buffer removal (signal 11 in stitchTrees, under UnbufferMove,
    # 12 minutes in); the second, without buffer removal, ran 36 minutes on
    # 691 endpoints without reaching its first progress line and was stopped.
    # Pin swaps are left out as at the tree stage, and a first detailed
    # placement sets up the legalizer's grid for the cells that it adds.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {[info exists ::env(GR_SETUP_REPAIR)] && $::env(GR_SETUP_REPAIR) eq "1"} {
        detailed_placement
        set repair_start [clock seconds]
        set cells_before [llength [$block getInsts]]
        repair_timing -setup -setup_margin 20 -max_iterations 300 -skip_pin_swap -skip_buffer_removal
        puts [format "global route setup repair: %d s, %d cells added" \
            [expr {[clock seconds] - $repair_start}] [expr {[llength [$block getInsts]] - $cells_before}]]
        report_route_timing 6_1_setup_repair
    }

    # Hold is repaired here, before the detailed route: on the routed top of
    # top_route_5 the ECO stage put 12,380 delay cells in and its incremental
    # global route of 21,339 nets ran single-threaded for over 25 minutes. A
    # second round after the next route takes what one cell a net left, since
    # a header input that misses by 58 ps at SS needs more than the largest
    # delay cell gives at FF.
    set gr_hold_margin  10.0
    set hold_insert_parasitics -placement
    set gr_setup_margin 20.0
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells

    # insert_buffer legalizes each new cell, and the legalizer's grid is set up
    # by a first placement run (without it, signal 8 in pointOffMacro)
    detailed_placement
    insert_hold_cells $gr_hold_margin $gr_setup_margin hold_gr
    set_dont_use $delay_cells

    # The incremental router rebuilt the slices' pin access for every net it
    # touched, and ran for over 30 minutes on one thread after the repair, so
    # the repaired design is routed again whole.
    repair_design
    detailed_placement
    global_route -congestion_iterations 10 -allow_congestion -verbose \
        -congestion_report_file $reports/6_1_congestion_design.rpt
    estimate_parasitics -global_routing
    unset_dont_use $delay_cells
    set second [insert_hold_cells $gr_hold_margin $gr_setup_margin hold_gr2]
    set_dont_use $delay_cells
    if {$second > 0} {
        repair_design
        detailed_placement
        global_route -congestion_iterations 10 -allow_congestion -verbose \
            -congestion_report_file $reports/6_1_congestion_hold.rpt
    }

    check_placement -verbose
    estimate_parasitics -global_routing
    report_route_timing 6_1_func
    report_design_area
    write_stage 6_1_func
}

# ----------------------------------------------------------------------------
# Hold in shift mode
# ----------------------------------------------------------------------------
# The functional rounds leave shift paths between the two clock trees
# unseen, since in shift mode both clock ports carry one clock. record_top_4
# failed hold there at -59.3 ps (SS) and -43.8 ps (FF, 425 endpoints). This
# round reads the shift constraints (SDC_FILE), whose 10 ns period leaves
# every setup check its room. The misses come from the skew between the
# trees, so placement parasitics serve.
if {$step eq "shift_hold"} {
    open_stage $build_dir/6_1_func.odb
    read_block_views
    set_dont_use $dont_use_cells
    set_route_layers
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    report_route_timing 6_1_shift_before

    set shift_hold_margin  10.0
    set shift_setup_margin 20.0
    set hold_insert_parasitics -placement
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    detailed_placement
    set shifted [insert_hold_cells $shift_hold_margin $shift_setup_margin hold_shift]
    set_dont_use $delay_cells

    # Endpoints on one net share a delay cell, and in clean_1 one cell on a
    # scan enable net drove 37 enables of the parser's buffer registers at
    # 791 ps of slew (record_top_5): the shared cells' nets are repaired here
    if {$shifted > 0} {
        repair_design
        detailed_placement
        global_route -congestion_iterations 10 -allow_congestion -verbose \
            -congestion_report_file $reports/6_1_congestion_shift.rpt
    }

    check_placement -verbose
    estimate_parasitics -placement
    report_route_timing 6_1_shift
    write_stage 6_1_global
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
if {$step eq "detail"} {
    open_stage $build_dir/6_1_global.odb
    read_block_views
    set_route_layers
    if {![grt::have_routes]} {
        error "6_1_global.odb holds no global routes"
    }
    # The slices' ring_clk H-tree gets its own guides here as in the ECO's
    # whole route (tree_guides.tcl), so that the ECO reads the ring pins'
    # arrivals and sizes its hold cells on the tree's final layers. In top_t
    # the ECO's cells were sized on top_r's wires, where the tree ran on M3
    # and M4, and the top then missed shift hold by 39.2 ps at FF on its own
    # wires (record_top_9).
    lay_tree_guides {^net_(ring_slices|ring_clk_slices)}
    detailed_route -output_drc $reports/6_route_drc.rpt -verbose 1 {*}[route_passes]
    write_stage 6_route
}
