# ============================================================================
# mend.tcl  Input hold and the router's markers, mended on the routed top
# ============================================================================

# The route ECO (route_eco.tcl) repairs hold in the top's own sessions, where
# the input ports' delays count from a top register at the mean arrival of
# the top's registers. Flat timing counts them from a register at the mean
# over every sink, the slices' registers included, which lay 27.2 ps
# earlier at SS and 31.9 ps earlier at FF on the routed result of run top_v
# (flat mean 529.3 and 350.5 ps, the top's 556.5 and 382.4 ps in the clocks
# check of record_top_13). There, the scan enable's paths into the header
# buffers' scan enables missed hold by 16.4 ps at SS and 38.3 ps at FF in
# the shift mode, and the recirculation inputs' paths into the
# recirculation skid by 13.1 ps at SS in the functional mode. The ECO's
# whole route also left 59 markers, 58 of them in the middle channel.
#
# This stage edits the routed ECO result (6_2_repair.odb) and routes only
# what it changed:
# - delay cells behind the scan enable's port buffer, which every scan
#   enable pin of the top and the slices shares (setup of the shift mode
#   has the shift clock's period of 10 ns);
# - delay cells in front of every register input below the hold margin in
#   either mode on the routed wires, the paths from the listed inputs with
#   their minimum input delay moved earlier by the flat offset, so that
#   their hold is repaired as flat timing reads it (the ECO's own repair
#   judges the first route's wires, which its whole route draws again);
# - the wires of every net that the ECO's route left at a marker taken off
#   and routed again, with the new cells' nets.
#
# MEND_STEP = extract   extracts 6_2_repair.odb to 6_2_mend_in.spef;
#             shift_list  lists the shift mode's hold misses;
#             edit      places the cells, frees the nets and routes;
#             reroute   (MEND_ATTEMPT 1 to 3) routes again where the router
#                       stopped on pins without access points;
#             markers   frees the nets at the markers left and routes again,
#                       keeping the result only where fewer are left;
#             check     fails unless 6_2_mend.odb was written.
source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl
source $level_dir/config.tcl
source $flow_dir/hold.tcl

set ::clock_tree_built 1
set step      $::env(MEND_STEP)
set reports   $build_dir/reports
set spef      $build_dir/6_2_mend_in.spef
set pins_file $build_dir/6_2_mend_pins.txt
set marker_report $reports/6_2_eco_drc.rpt

# Two HB4xp67 cells, about 35 ps each at FF and 64 ps at SS, behind the scan
# enable's port buffer
set scan_en_cells  {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Inputs whose hold is repaired against the flat reference, and the larger
# of the two corners' offsets (above)
set flat_inputs    {recirc_*}
set flat_offset    32.0
# Hold of both modes is repaired to 5 ps on the routed wires, where setup at
# SS keeps 20 ps
set hold_margin    5.0
set setup_margin   20.0
set shift_file     $build_dir/6_2_mend_shift.tcl
# The route stops after pass 3: with routed nets in the database, the
# router keeps them through passes 0 to 2 and rips up at markers from pass
# 3, and its pass 4 is the guide tiles pass, which ran on one thread for
# over two minutes at 10% in a trial on top_v's routed ECO result and was
# stopped (the 49 nets at its 59 markers freed: 587, 178, 158 and 36
# markers after passes 0 to 3)
set passes {-droute_end_iter 3}
# A marker round after the edits' route frees the nets at the markers left
# and routes again, and is kept only where fewer markers are left

proc open_mend {odb} {
    open_stage $odb
    read_block_views
    foreach corner {ss ff} {
        read_spef -corner $corner $::spef
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    set_global_routing_layer_adjustment M2-$::top_layer 0.15
    set_global_routing_layer_adjustment M6 0.0
}

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

# The nets that the router's report names at its markers, the supplies left
# out
proc marker_nets {report} {
    if {![file exists $report]} {
        error "mend: no marker report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -inline {violation type:} $text]
    set nets {}
    foreach {whole names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source $names {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
                lappend nets $name
            }
        }
    }
    puts "mend: [llength $markers] markers in [file tail $report], [llength [lsort -unique $nets]] signal nets at them"
    return [lsort -unique $nets]
}

# Detailed route; where the router stops on pins without access points, the
# pins go to a file and a new session routes again (as in route_eco.tcl)
proc mend_route {attempt} {
    set log $::reports/6_2_mend_route_$attempt.log
    proc mend_route_once {} [list detailed_route -output_drc $::reports/6_2_mend_drc.rpt -verbose 1 {*}$::passes]
    if {![catch {tee -file $log mend_route_once} message]} {
        write_stage 6_2_mend
        return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [lsort -unique [lmap {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
    if {[llength $pins] == 0} {
        error "mend: detailed route stopped without a pin to free: $message"
    }
    set handle [open $::pins_file a]
    foreach pin $pins {
        puts $handle $pin
    }
    close $handle
    puts "mend: route attempt $attempt stopped on [llength $pins] pins without access; a new session routes again"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
if {$step eq "extract"} {
    read_db $build_dir/6_2_repair.odb
    set tech [ord::get_db_tech]
    foreach {via ohms} $via_ohms {
        [$tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# ----------------------------------------------------------------------------
# Shift mode's misses, for the edit session of the functional mode
# ----------------------------------------------------------------------------
# The scan enable's own paths are left out: the delay cells behind its port
# buffer take them
if {$step eq "shift_list"} {
    open_mend $build_dir/6_2_repair.odb
    set handle [open $shift_file w]
    set seen [dict create]
    set left_out 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set pin  [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
            incr left_out
            continue
        }
        if {[get_property $pin is_port] ||
            [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        puts $handle [list $name [get_property $path slack]]
    }
    close $handle
    puts [format "mend: %d shift endpoints below %.1f ps, %d of them from scan_en left to its delay cells" \
        [dict size $seen] $hold_margin $left_out]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
if {$step eq "edit"} {
    file delete -force $build_dir/6_2_mend.odb $build_dir/6_2_mend_edit.odb $pins_file
    open_mend $build_dir/6_2_repair.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        set signature([$net getName]) [net_signature $net]
    }
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set markers [marker_nets $marker_report]

    global_route -start_incremental
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells

    # The scan enable: its port buffer drives the enable tree
    set port_buffer ""
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "mend: no buffer on the scan_en port"
    }
    lassign [$port_buffer getLocation] x y
    set index 0
    foreach cell $scan_en_cells {
        set out_net [[$port_buffer findITerm Y] getNet]
        set held [$out_net isDoNotTouch]
        $out_net setDoNotTouch 0
        insert_buffer -buffer_cell $cell -net [$out_net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name mend_scan_en_$index
        $out_net setDoNotTouch $held
        incr index
    }
    puts "mend: [llength $scan_en_cells] delay cells behind the scan_en port buffer [$port_buffer getName]"

    # Hold of both modes on the routed wires, the listed inputs with their
    # minimum input delay moved earlier by the flat offset
    set ports [get_ports -filter "direction == input" $flat_inputs]
    if {![llength $ports]} {
        error "mend: no input port matches $flat_inputs"
    }
    set core [at_mean_arrival clk]
    set_input_delay {*}$core -min [expr {-$flat_offset}] $ports
    set shift_misses {}
    set handle [open $shift_file]
    while {[gets $handle line] >= 0} {
        lappend shift_misses $line
    }
    close $handle
    insert_hold_cells $hold_margin $setup_margin mend_hold $shift_misses
    set_dont_use $delay_cells

    # Only the new cells move while the legalizer runs, with a site free at
    # each side (route_eco.tcl)
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)] &&
            $master_before($name) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set moving [lmap inst [$block getInsts] {
        expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
    }]
    puts "mend: [llength $moving] new cells to legalize"
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    set freed 0
    foreach name $markers {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "mend: no net $name of the marker report"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "mend: $changed nets with new or moved pins and $freed nets at markers routed again"
    global_route -end_incremental
    write_stage 6_2_mend_edit
    mend_route 0
}

if {$step eq "reroute"} {
    set attempt $::env(MEND_ATTEMPT)
    if {[file exists $build_dir/6_2_mend.odb]} {
        puts "mend: routed, no new session needed"
    } elseif {![file exists $pins_file]} {
        error "mend: no routed database and no pins to free"
    } else {
        set handle [open $pins_file]
        set pins [lsort -unique [split [string trim [read $handle]] "\n"]]
        close $handle
        read_db $build_dir/6_2_mend_edit.odb
        set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
        set_global_routing_layer_adjustment M2-$::top_layer 0.15
        set_global_routing_layer_adjustment M6 0.0
        set block [ord::get_db_block]
        global_route -start_incremental
        set freed 0
        foreach pin $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                error "mend: no instance for the pin $pin named by the router"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr freed
                }
            }
        }
        puts "mend: attempt $attempt frees $freed nets of the cells of [llength $pins] pins"
        global_route -end_incremental
        mend_route $attempt
    }
}

# ----------------------------------------------------------------------------
# Marker round
# ----------------------------------------------------------------------------
proc marker_count {report} {
    set handle [open $report]
    set count [llength [regexp -all -inline {violation type:} [read $handle]]]
    close $handle
    return $count
}

if {$step eq "markers"} {
    if {![file exists $build_dir/6_2_mend.odb]} {
        error "mend: no routed database for the marker round"
    }
    set before [marker_count $reports/6_2_mend_drc.rpt]
    if {$before == 0} {
        puts "mend: no marker left, no marker round"
    } else {
        read_db $build_dir/6_2_mend.odb
        set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
        set_global_routing_layer_adjustment M2-$::top_layer 0.15
        set_global_routing_layer_adjustment M6 0.0
        set block [ord::get_db_block]
        set nets [marker_nets $reports/6_2_mend_drc.rpt]
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "mend: no net $name of the marker report"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set report $reports/6_2_mend_round_drc.rpt
        proc round_route {} [list detailed_route -output_drc $report -verbose 1 {*}$::passes]
        if {[catch {tee -file $reports/6_2_mend_round.log round_route} message]} {
            puts "mend: the marker round stopped ($message); the route before it is kept"
        } else {
            set after [marker_count $report]
            puts "mend: marker round: $before markers before, $after after"
            if {$after < $before} {
                write_stage 6_2_mend
                file copy -force $report $reports/6_2_mend_drc.rpt
            } else {
                puts "mend: the marker round gained nothing; the route before it is kept"
            }
        }
    }
}

if {$step eq "check"} {
    if {![file exists $build_dir/6_2_mend.odb]} {
        error "mend: the detailed route still stopped on pins without access after three new sessions"
    }
    puts "mend: routed, [marker_count $reports/6_2_mend_drc.rpt] markers left"
}
