# ============================================================================
# report_congestion.tcl  Trial global route of a placed database
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl

open_stage $::env(ODB)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.3
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
puts "failing setup endpoints [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $build_dir/reports/congestion_setup.rpt
