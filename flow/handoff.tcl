# ============================================================================
# handoff.tcl  Abstract, parasitics and timing view of a level
# ============================================================================

# One session writes the LEF, and one session a corner writes that corner's
# SPEF and Liberty view, because with several corners loaded every view gets
# the slow corner's clock-to-output.
source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/extract.tcl

set out_dir $::env(HANDOFF_OUT)
set view    $::env(HANDOFF_VIEW)
file mkdir $out_dir
read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer the level uses is blocked whole
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 gives one set of extraction rules, so every corner is extracted with
# it, and the vias get the platform's resistances as in the flow.
set tech [ord::get_db_tech]
foreach {via ohms} $via_ohms {
    [$tech findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_$view.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
foreach lib [concat [corner_libs $view] $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
}
read_spef $out_dir/${design}_$view.spef
set ::clock_tree_built 1

# The view is written from the functional constraints without their port
# drivers, which write_timing_model would count into every arc.
set source [open $::env(SDC_FILE)]
set lines  [split [read $source] \n]
close $source
set view_sdc $::env(HANDOFF_WORK)/${design}_$view.view.sdc
file mkdir [file dirname $view_sdc]
set target [open $view_sdc w]
foreach line $lines {
    if {[string match {set_driving_cell *} [string trim $line]]} continue
    puts $target $line
}
close $target
read_sdc $view_sdc

write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib

# The same input slew budget as the top's own slice views (200 ps, under the
# specification's 320 ps), which the level above must meet
source $flow_dir/view_limits.tcl
limit_input_slew $out_dir/${design}_$view.lib 200.0 {clk ring_clk}
