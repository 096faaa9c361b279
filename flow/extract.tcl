# ============================================================================
# extract.tcl  Extraction of routed parasitics
# ============================================================================

# RCX takes cut resistances from the technology LEF, which gives none, so
# every via would count as a short. The cuts get the platform's via values
# (setRC.tcl, in ohms), V9 that of V8, before each extraction.
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# With both corners loaded, the extracted values reach only one of them, so
# the parasitics are written out and read back for each corner.
proc extract_routed {spef} {
    set tech [ord::get_db_tech]
    foreach {via ohms} $::via_ohms {
        [$tech findLayer $via] setResistance $ohms
    }
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
