# ============================================================================
# finish.tcl  Fill, final database, DEF, netlist and routed timing
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/views.tcl
source $level_dir/config.tcl
source $flow_dir/extract.tcl

set ::clock_tree_built 1
open_stage $build_dir/6_3_swap.odb
read_block_views
set block   [ord::get_db_block]
set reports $build_dir/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers of every flavour, since the gaps take the implant of their
# neighbours. No decaps, whose M1 shapes can break spacing to the wires once
# routing is done.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_stage 6_final
write_def $build_dir/6_final.def

set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# KLayout reads the DEF with the kit's layer map and these LEFs. The paths
# are absolute, because relative ones count from the DEF's folder and a
# missed LEF loses every via with only a warning.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries ""
set block_lefs [expr {[info exists ::env(VIEWS_DIR)] ? [list $::env(VIEWS_DIR)/hdisp_slice.lef] : {}}]
foreach lef [concat $tech_lef $cell_lefs $macro_lefs $block_lefs] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub -all {<lef-files>[^<]*</lef-files>} $technology {} technology
regsub {</lefdef>} $technology "$lef_entries</lefdef>" technology
set output [open $build_dir/klayout.lyt w]
puts -nonewline $output $technology
close $output

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_routed $build_dir/6_final.spef

foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/7_finish_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
        > $reports/7_finish_hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/7_finish_latency_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_finish_drv.rpt
report_design_area
