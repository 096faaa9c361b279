# ============================================================================
# place.tcl  Global placement, scan chains, legalization and repair
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $level_dir/config.tcl

open_stage $build_dir/3_pdn.odb
set_dont_use $dont_use_cells
report_design_area

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
if {[file exists $level_dir/columns.tcl]} {
    source $level_dir/columns.tcl
}

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
write_stage 4_1_global

# The legalizer takes a partial blockage for a hard one and fails on the taps
# under it, so the room it kept free in global placement is released here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Fences go too, so that repair and hold buffers on a channel's nets can be
# placed in that channel later.
foreach domain [$block getPowerDomains] {
    odb::dbPowerDomain_destroy $domain
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------
# An input that meets logic directly loads the neighbour's driver with that
# logic, which the partition's timing view does not show. Each such input
# gets a buffer of its own beside its pin; clock ports are left to the tree.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set name [$bterm getName]
    if {$name in {clk ring_clk}} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name [regsub -all {[][]} ${name}_port_buffer _]
    incr port_buffers
}
puts "input port buffers added: $port_buffers"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -corner ss -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "failing setup endpoints [sta::endpoint_violation_count max]"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
write_stage 4_place
