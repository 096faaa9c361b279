# ============================================================================
# open.tcl  Views, parasitics and constraints for every OpenROAD stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set level_dir $flow_dir/$design
source $flow_dir/platform.tcl

set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message PPL 70

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# Standard cells come first, so the constraints are read in ps and fF
proc read_timing_views {} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [concat [corner_libs $corner] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Wire estimates before extraction: the platform's layer values, signal nets
# as the average of M2 and M3, and clock nets on M5, where the tree is routed.
# A trial global route of the slice put most signal wiring on M2 and M3, and
# with the M2 to M5 average the placed slack read 150 ps better than routed.
proc set_wire_estimates {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -signal -layers {M2 M3}
    set_wire_rc -clock -layer M5
}

# The functional SDC holds the scan enable at 0, and the resizer leaves a
# constant net alone, so the flow frees it again: the enable tree is then
# buffered like any net, and the shift paths stay visible to repair.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    set enable [get_ports -quiet scan_en]
    if {[llength $enable]} {
        unset_case_analysis $enable
    }
}

proc open_stage {odb} {
    read_db $odb
    read_timing_views
    set_wire_estimates
    read_constraints
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
}
