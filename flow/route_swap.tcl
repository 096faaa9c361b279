# ============================================================================
# route_swap.tcl  Threshold swaps on the routed database
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl
source $level_dir/config.tcl

set ::clock_tree_built 1
open_stage $build_dir/6_2_repair.odb
read_block_views
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The full detailed route after repair moves slack by up to 30 ps, and new
# buffers would need another one. Cells on the paths that still miss, flops
# included, take the SLVT flavour of the same cell instead, and so do the
# drivers of pins whose slew is over the limit: the flavours share one
# layout, so no wire changes. Clock gates and the tree stay as built. The
# parasitics are those the repair stage extracted from the same wires,
# because an extraction here would drop the router's patches from the DEF.
proc swap_faster {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
        return 0
    }
    if {[string match ICG* $base]} {
        return 0
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
        return 0
    }
    $inst swapMaster $faster
    return 1
}
set swap_margin 5.0
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/6_2_repair.spef
}
report_worst_slack -max -digits 1

set swapped 0
for {set round 0} {$round < 6} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 \
                          -slack_max $swap_margin] {
        foreach pin [[$path_end path] pins] {
            incr count [swap_faster [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
        }
    }
    incr swapped $count
    if {$count == 0} break
}
puts "threshold swaps on paths: $swapped"

# Drivers of the pins over the slew limit, as the check lists them
set slew_swaps 0
report_check_types -max_slew -violators > $reports/6_3_swap_slew_before.rpt
set report [open $reports/6_3_swap_slew_before.rpt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell pin]} continue
    set cell [string map {\\ {}} $cell]
    set inst [[ord::get_db_block] findInst $cell]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        incr slew_swaps [swap_faster [$driver getInst]]
    }
}
close $report
puts "threshold swaps on slew: $slew_swaps"
puts "slew violations [sta::max_slew_violation_count]"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_3_swap_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_3_swap_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
puts "failing setup endpoints [sta::endpoint_violation_count max]"
puts "failing hold endpoints [sta::endpoint_violation_count min]"
write_stage 6_3_swap
