# ============================================================================
# route.tcl  Global routing with repair, then detailed routing
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/views.tcl
source $level_dir/config.tcl

# The tree is built, so the constraints propagate the clocks
set ::clock_tree_built 1

set step    $::env(ROUTE_STEP)
set reports $build_dir/reports

# Signals stay off M1, which holds the cell pins and rails, and below the
# level's top layer: M5 in the slice, which the spine crosses on M6 and M7,
# and M7 at the top. With 30% of each layer held back, the hold buffers of
# the slice's macro inputs left 263 overflows beside the two western
# columns, so only 15% is held back.
proc set_route_layers {} {
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    set_global_routing_layer_adjustment M2-$::top_layer 0.15
}

proc report_route_timing {name} {
    set reports $::build_dir/reports
    report_checks -path_delay max -group_path_count 5 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${name}_hold.rpt
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_tns -min -digits 1
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
if {$step eq "global"} {
    open_stage $build_dir/5_cts.odb
    read_block_views
    set_dont_use $dont_use_cells
    set_route_layers

    global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $reports/6_1_congestion.rpt
    estimate_parasitics -global_routing
    report_route_timing 6_1_before_repair

    # Repair on the routed estimate
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_1_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100

    # Delay cells for hold, as after the tree
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 20
    set_dont_use $delay_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -verbose -congestion_report_file $reports/6_1_congestion_timing.rpt

    check_placement -verbose
    estimate_parasitics -global_routing
    report_route_timing 6_1_global
    report_design_area
    write_guides $build_dir/route.guide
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

    # The kit has no antenna rules, so a marker here means a changed LEF
    if {[check_antennas -report_file $reports/6_1_antenna.rpt]} {
        error "antenna violations after global routing, see $reports/6_1_antenna.rpt"
    }

    detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1
    write_stage 6_route
}
