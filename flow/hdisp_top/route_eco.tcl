# ============================================================================
# route_eco.tcl  Hold and slew ECO on the routed top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl
source $level_dir/config.tcl
source $level_dir/hold.tcl

set ::clock_tree_built 1
set step    [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
set reports $build_dir/reports

proc report_eco_timing {name} {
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

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory: the top
# of top_route_6, written after it, failed the sign-off router check with
# 13,689 corner spacing markers where the router had left 117, and the ECO's
# own detailed route counted over four million. The routed top is therefore
# written before it is extracted, and the edits run in a session of their own
# on that copy and its SPEF.
if {$step eq "extract"} {
    open_stage $build_dir/6_route.odb
    read_block_views
    set block [ord::get_db_block]

    # The repeaters and their nets took the escaped bus names of the spine
    # with their brackets cut, and the SPEF reader rejects the escaped
    # underscore that is left, so those names lose their backslashes first
    set renamed 0
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        if {[string first "\\_" $name] < 0} continue
        $object rename [string map {"\\" ""} $name]
        incr renamed
    }
    puts "eco: $renamed repeater and net names without backslashes"

    write_stage 6_2_named
    extract_routed $build_dir/6_2_named.spef
    report_eco_timing 6_2_before_eco
}

# ----------------------------------------------------------------------------
# Edits in two sessions, one a mode
# ----------------------------------------------------------------------------
# The functional session repairs setup, hold and slew and writes the edited
# database unrouted; the shift session reads it with the shift constraints,
# adds the shift mode's hold cells, and routes every net that either session
# changed. In clean_1 the ECO saw the functional mode only, and the top's
# sign-off run then failed shift hold by 55.4 ps at FF (record_top_5).
proc open_eco {odb} {
    open_stage $odb
    read_block_views
    foreach corner {ss ff} {
        read_spef -corner $corner $::build_dir/6_2_named.spef
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    set_global_routing_layer_adjustment M2-$::top_layer 0.15
    set_global_routing_layer_adjustment M6 0.0
}

# Only new and resized cells move while the legalizer runs
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists ::master_before($name)] &&
            $::master_before($name) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc remember_masters {} {
    array unset ::master_before
    foreach inst [$::block getInsts] {
        set ::master_before([$inst getName]) [[$inst getMaster] getName]
    }
}

# HOLD_ECO = 0 leaves the routed top as it is, with its names mended
set hold_eco  [expr {![info exists ::env(HOLD_ECO)] || $::env(HOLD_ECO) ne "0"}]
set eco_setup [expr {![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP) ne "0"}]
set signature_file $build_dir/6_2_signatures.tcl
set delay_cells_pattern */HB*xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Functional session
# ----------------------------------------------------------------------------
if {$step eq "repair"} {
    open_eco $build_dir/6_2_named.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Every net's pins, places and masters before the ECO, for the shift
    # session to find the nets that changed
    set handle [open $signature_file w]
    foreach net [$block getNets] {
        puts $handle [list [$net getName] [net_signature $net]]
    }
    close $handle

    if {$hold_eco} {
        remember_masters

        # Setup first, on the extracted wires: the parser walkers' register
        # paths (about 910 ps of logic) missed by up to 74.1 ps on the routed
        # top of clean_1, against 31.8 ps at the tree stage
        if {$eco_setup} {
            repair_timing -setup -setup_margin 5 -max_iterations 300 -skip_pin_swap
            report_worst_slack -max -digits 1
        }

        # Hold is repaired to 10 ps, where setup at SS keeps 20 ps
        set delay_cells [get_lib_cells $delay_cells_pattern]
        unset_dont_use $delay_cells
        insert_hold_cells 10.0 20.0 hold_eco
        set_dont_use $delay_cells
        repair_design -slew_margin 25
        legalize_new
    } else {
        puts "eco: no setup, hold or slew edits (HOLD_ECO = 0)"
    }
    write_stage 6_2_func
}

# ----------------------------------------------------------------------------
# Shift session and the route of the changed nets
# ----------------------------------------------------------------------------
if {$step eq "shift"} {
    open_eco $build_dir/6_2_func.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    if {!$hold_eco} {
        write_stage 6_2_repair
        puts "eco: no shift hold edits and no route (HOLD_ECO = 0)"
        exit
    }

    set handle [open $signature_file]
    while {[gets $handle line] >= 0} {
        lassign $line name value
        set signature($name) $value
    }
    close $handle
    puts "eco: [array size signature] net signatures from before the ECO"

    # The incremental router reroutes the nets that change in its session.
    # The functional session's nets changed in a session of their own, so
    # each is touched here, one pin off and on again, to be rerouted too.
    global_route -start_incremental
    set touched 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $net
        incr touched
    }
    puts "eco: $touched nets changed by the functional session"

    remember_masters
    set delay_cells [get_lib_cells $delay_cells_pattern]
    unset_dont_use $delay_cells
    set shifted [insert_hold_cells 10.0 20.0 hold_eco_shift]
    set_dont_use $delay_cells
    if {$shifted > 0} {
        repair_design -slew_margin 25
        legalize_new
    }

    # ----------------------------------------------------------------------------
    # Routing of the changed nets
    # ----------------------------------------------------------------------------
    set changed_nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed_nets $net
    }
    puts "eco: [llength $changed_nets] nets with new or moved pins rerouted"
    global_route -end_incremental
    set unguided 0
    foreach net $changed_nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            incr unguided
            if {$unguided <= 5} { puts "eco: no global route for [$net getName]" }
        }
    }
    if {$unguided > 0} {
        error "eco: $unguided changed nets have no global route"
    }

    set passes {}
    if {[info exists ::env(DR_PASSES)] && $::env(DR_PASSES) ne ""} {
        set passes [list -droute_end_iter $::env(DR_PASSES)]
    }

    # The router can stop with DRT-1231 on a pin beside a new cell whose net
    # the stage did not change (clean_1: entries[583]_reg/SE and a walker
    # register's D, in pass 2). Those nets lose their wires too, and the
    # route runs again, at most three times.
    proc eco_detailed_route {attempt passes} {
        set log $::reports/6_2_eco_route_$attempt.log
        proc eco_route_once {} [list detailed_route -output_drc $::reports/6_2_eco_drc.rpt -verbose 1 {*}$passes]
        if {![catch {tee -file $log eco_route_once} message]} {
            return {}
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [lmap {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
        set pins [lsort -unique $pins]
        if {[llength $pins] == 0} {
            error "eco: detailed route stopped without a pin to free: $message"
        }
        return $pins
    }
    for {set attempt 0} {1} {incr attempt} {
        set pins [eco_detailed_route $attempt $passes]
        if {[llength $pins] == 0} break
        if {$attempt >= 3} {
            error "eco: detailed route still stops on pins without access after $attempt retries: [lrange $pins 0 4]"
        }
        global_route -start_incremental
        set freed 0
        foreach pin $pins {
            set cut  [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no instance for the pin $pin named by the router"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                }
                $iterm disconnect
                $iterm connect $net
            }
        }
        puts "eco: route attempt $attempt stopped on [llength $pins] pins without access ([lrange $pins 0 4]); $freed of their cells' nets rerouted"
        global_route -end_incremental
    }
    write_stage 6_2_repair
}
