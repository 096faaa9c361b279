# ============================================================================
# route_eco.tcl  Hold and slew ECO on the routed top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl
source $level_dir/config.tcl
source $level_dir/hold.tcl
source $level_dir/tree_guides.tcl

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
# Ring root balance on the routed wires
# ----------------------------------------------------------------------------
# The tree stage delays the slices' ring_clk H-tree at its root
# (ring_clk_slices_delay_*) until its pins meet the slices' clk pins on the
# placement estimate at SS. Routed, the ring pins came later than that: in
# top_t 50.2 ps after the clk pins at FF (u_slice2, 240.0 against 189.8 ps,
# flat timing), with the two delay cells giving 32 ps of it, and flat shift
# hold inside the slices missed by 71.2 ps at FF, since inside a slice the
# two trees meet with 1.7 ps of hold margin. The extract step therefore reads
# both pins of every slice on the extracted top at SS and FF, and the delay
# of each root delay cell, and picks the cells to take out,
# so that the imbalance left at the worse corner is the smallest.
# The later sessions take them out (bypass_ring_delays), and the ECO's whole
# route then routes the root's net again.
set ring_bypass_file $build_dir/6_2_ring_bypass.txt

# The clock's arrival at a pin: the latest at SS, the earliest at FF, as the
# tree stage reads it
proc clock_arrival {pin corner} {
    set value [get_property [get_pins $pin] [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]]
    if {![string is double -strict $value]} {
        error "eco: no arrival at $pin at $corner ($value)"
    }
    return $value
}

proc choose_ring_bypass {file} {
    set block [ord::get_db_block]
    foreach corner {ss ff} {
        set late($corner) {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::slice_master} continue
            set name [$inst getName]
            set clk  [clock_arrival $name/clk $corner]
            set ring [clock_arrival $name/ring_clk $corner]
            lappend late($corner) [expr {$ring - $clk}]
            puts [format "eco: ring balance %s %-9s clk %6.1f ps, ring_clk %6.1f ps" $corner $name $clk $ring]
        }
        set late($corner) [expr {[tcl::mathop::+ {*}$late($corner)] / double([llength $late($corner)])}]
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match ring_clk_slices_delay_* [$inst getName]]} continue
        set name [$inst getName]
        set delays {}
        foreach corner {ss ff} {
            lappend delays [expr {[clock_arrival $name/Y $corner] - [clock_arrival $name/A $corner]}]
        }
        lappend cells [list $name {*}$delays]
    }
    # Of every subset of the cells (at most 2^10), the one that leaves the
    # smallest imbalance at the worse of the two corners, either way: a ring
    # pin early by as much misses hold inside the slice the other way
    # round, from the ring_clk registers into the clk registers
    if {[llength $cells] > 10} {
        error "eco: [llength $cells] ring root delay cells, more than the subsets tried"
    }
    set best ""
    for {set mask 0} {$mask < (1 << [llength $cells])} {incr mask} {
        set names {}
        set sum_ss 0.0
        set sum_ff 0.0
        for {set index 0} {$index < [llength $cells]} {incr index} {
            if {!($mask & (1 << $index))} continue
            lassign [lindex $cells $index] name delay_ss delay_ff
            lappend names $name
            set sum_ss [expr {$sum_ss + $delay_ss}]
            set sum_ff [expr {$sum_ff + $delay_ff}]
        }
        set error [expr {max(abs($late(ss) - $sum_ss), abs($late(ff) - $sum_ff))}]
        if {$best eq "" || $error < [lindex $best 0] - 0.1} {
            set best [list $error $names $sum_ss $sum_ff]
        }
    }
    lassign $best error chosen sum_ss sum_ff
    foreach cell $cells {
        lassign $cell name delay_ss delay_ff
        puts [format "eco: ring balance %s delays %.1f ps at SS, %.1f ps at FF" $name $delay_ss $delay_ff]
    }
    puts [format "eco: ring balance: ring pins on average %.1f ps after their clk pins at SS, %.1f ps at FF; %d of %d root delay cells taken out (%.1f and %.1f ps), %.1f ps left at the worse corner" \
        $late(ss) $late(ff) [llength $chosen] [llength $cells] $sum_ss $sum_ff $error]
    set handle [open $file w]
    foreach name $chosen {
        puts $handle $name
    }
    close $handle
}

# Each chosen cell's loads go onto its input net, and the cell and its output
# net are removed
proc bypass_ring_delays {file} {
    if {![file exists $file]} {
        error "eco: no ring balance file $file (the extract step writes it)"
    }
    set handle [open $file]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: ring delay cell $name not found"
        }
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        # The tree's cells and nets are marked dont_touch, which stops
        # odb's edits; the marks are lifted for the edit and set again
        $inst setDoNotTouch 0
        set in_touch [$in_net isDoNotTouch]
        $in_net setDoNotTouch 0
        $out_net setDoNotTouch 0
        foreach iterm [$out_net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set touch [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $in_net
            $load setDoNotTouch $touch
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        $in_net setDoNotTouch $in_touch
        incr count
    }
    puts "eco: $count ring root delay cells taken out"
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
    choose_ring_bypass $::ring_bypass_file
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The shift mode's hold misses are read in a session of their own, with the
# shift constraints, and repaired with the functional ones in the session
# that routes, so that every cell keeps the functional setup margin. In
# clean_1 the ECO saw the functional mode only, and the top's sign-off run
# failed shift hold by 55.4 ps at FF (record_top_5). A first try of run top_n
# edited the two modes in two sessions, and the incremental router of the
# second left 549 nets of the first without a route.
proc open_eco {odb {bypass 1}} {
    open_stage $odb
    read_block_views
    foreach corner {ss ff} {
        read_spef -corner $corner $::build_dir/6_2_named.spef
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    set_global_routing_layer_adjustment M2-$::top_layer 0.15
    set_global_routing_layer_adjustment M6 0.0
    if {$bypass} {
        bypass_ring_delays $::ring_bypass_file
    }
}

# HOLD_ECO = 0 leaves the routed top as it is, with its names mended
set hold_eco    [expr {![info exists ::env(HOLD_ECO)] || $::env(HOLD_ECO) ne "0"}]
# ECO_SETUP = 1 tries a setup repair first; in run top_n it stopped with
# RSZ-0074 on the first sized gate, so it is off by default
set eco_setup   [expr {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) eq "1"}]
set shift_file  $build_dir/6_2_shift_misses.tcl
set eco_pins_file $build_dir/6_2_eco_pins.txt
# The ECO's route has its own bound: in run top_n its fifth pass was the
# router's guide tiles pass, which ran on one thread for over 20 minutes at
# 43 markers and was stopped (45 after its fourth pass)
set passes {}
if {[info exists ::env(ECO_DR_PASSES)] && $::env(ECO_DR_PASSES) ne ""} {
    set passes [list -droute_end_iter $::env(ECO_DR_PASSES)]
}
set hold_margin 10.0
# ECO_CLOCK_TREES = 1 (the default) gives the slices' ring_clk H-tree
# guides of its own on M6 and M7 for the whole top's route (tree_guides.tcl).
set clock_trees [expr {![info exists ::env(ECO_CLOCK_TREES)] || $::env(ECO_CLOCK_TREES) ne "0"}]
set tree_pattern {^net_(ring_slices|ring_clk_slices)}
# ECO_FULL_ROUTE = 1 (the default) takes every wire off after the edits and
# routes the whole top from the guides. The incremental route stopped on
# DRT-1231 in all three sessions of top_r, each time on a new pin that no
# edit had touched.
set full_route [expr {![info exists ::env(ECO_FULL_ROUTE)] || $::env(ECO_FULL_ROUTE) ne "0"}]

# ----------------------------------------------------------------------------
# Detailed route, and the sessions that route again
# ----------------------------------------------------------------------------
# The router can stop with DRT-1231 on a pin beside a new cell whose net the
# stage did not change (clean_1 and top_p: entries[583]_reg/SE, in pass 2).
# A stopped route leaves the database in memory without its wires: in top_p
# the retry in the same session routed the whole top and was stopped. The
# pins that it names are therefore written to a file, and a new session
# (ECO_STEP = reroute, at most three) opens the edited database that was
# written ahead of the route, takes the wires off every net of those pins'
# cells, and routes again.
proc eco_detailed_route {attempt passes} {
    set log $::reports/6_2_eco_route_$attempt.log
    proc eco_route_once {} [list detailed_route -output_drc $::reports/6_2_eco_drc.rpt -verbose 1 {*}$passes]
    if {![catch {tee -file $log eco_route_once} message]} {
        write_stage 6_2_repair
        return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [lmap {whole pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
        error "eco: detailed route stopped without a pin to free: $message"
    }
    set handle [open $::eco_pins_file a]
    foreach pin $pins {
        puts $handle $pin
    }
    close $handle
    puts "eco: route attempt $attempt stopped on [llength $pins] pins without access ([lrange $pins 0 4]); a new session routes again"
}

if {$step eq "shift_list"} {
    open_eco $build_dir/6_2_named.odb
    write_hold_misses $hold_margin $shift_file
}

if {$step eq "repair"} {
    file delete -force $build_dir/6_2_repair.odb $build_dir/6_2_eco_edit.odb $eco_pins_file
}
if {$step eq "repair" && !$hold_eco} {
    open_eco $build_dir/6_2_named.odb 0
    write_stage 6_2_repair
    puts "eco: no hold or slew edits (HOLD_ECO = 0)"
}
if {$step eq "repair" && $hold_eco} {
    open_eco $build_dir/6_2_named.odb
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        set signature([$net getName]) [net_signature $net]
    }
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
    }
    set shift_misses {}
    set handle [open $shift_file]
    while {[gets $handle line] >= 0} {
        lappend shift_misses $line
    }
    close $handle

    global_route -start_incremental

    # Gates that drive nothing: in clean_1 the repairs left one inverter of
    # the recirculation credit without a load, whose net the extraction then
    # skipped, and the flat analysis failed on its unannotated driver
    set dead 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
        if {![regexp {^(INV|BUF|HB|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)} [$master getName]]} continue
        set outputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend outputs $net
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                set loaded 1
            }
        }
        if {$loaded || [llength $outputs] == 0} continue
        puts "eco: [$inst getName] ([$master getName]) drives nothing, removed"
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        incr dead
    }
    puts "eco: $dead gates without loads removed"

    if {$eco_setup} {
        # Sizing and threshold swaps only. Even so the resizer rebuilt a
        # sized gate's net from the global routes, which the routed database
        # no longer matches, and stopped (RSZ-0074 on _34037_/Y in run top_n)
        repair_timing -setup -setup_margin 5 -max_iterations 300 -skip_pin_swap \
            -skip_buffering -skip_gate_cloning
        report_worst_slack -max -digits 1
    }

    # Hold of both modes is repaired to 10 ps, where setup at SS keeps 20 ps
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    insert_hold_cells $hold_margin 20.0 hold_eco $shift_misses
    set_dont_use $delay_cells
    repair_design -slew_margin 25

    # Only new and resized cells move while the legalizer runs
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists master_before($name)] &&
            $master_before($name) eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # New and resized cells keep a site free at each side, so that the pins
    # of the locked cells beside them keep their access points (DRT-1231 in
    # top_p). The padding is set on those cells only and taken off again
    # before the placement check: set on their masters it bound the locked
    # cells of the same masters too, which then failed it (DPL-0033 in run
    # top_r).
    set moving [lmap inst [$block getInsts] {
        expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}
    }]
    puts "eco: [llength $moving] new or resized cells to legalize"
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells $moving] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ----------------------------------------------------------------------------
    # Routing of the changed nets
    # ----------------------------------------------------------------------------
    set changed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[info exists signature($name)] && $signature($name) eq [net_signature $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "eco: $changed nets with new or moved pins rerouted"
    global_route -end_incremental
    if {$full_route} {
        set freed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        puts "eco: every wire taken off ($freed nets), the whole top routed from its guides"
    }
    if {$clock_trees} {
        if {!$full_route} {
            error "eco: the ring_clk H-tree's own guides need the whole top routed (ECO_FULL_ROUTE = 1)"
        }
        lay_tree_guides $tree_pattern
    }

    # The database goes to disk before the detailed route, for the sessions
    # that route again if the router stops (see below)
    write_stage 6_2_eco_edit
    eco_detailed_route 0 $passes
}

if {$step eq "reroute"} {
    set attempt $::env(ECO_ATTEMPT)
    if {[file exists $build_dir/6_2_repair.odb]} {
        puts "eco: routed, no new session needed"
    } elseif {![file exists $eco_pins_file]} {
        error "eco: no routed database and no pins to free"
    } else {
        set handle [open $eco_pins_file]
        set pins [lsort -unique [split [string trim [read $handle]] "\n"]]
        close $handle
        open_eco $build_dir/6_2_eco_edit.odb 0
        set block [ord::get_db_block]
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
            }
        }
        puts "eco: attempt $attempt frees $freed nets of the cells of [llength $pins] pins"
        global_route -end_incremental
        eco_detailed_route $attempt $passes
    }
}

if {$step eq "check"} {
    if {![file exists $build_dir/6_2_repair.odb]} {
        error "eco: the detailed route still stopped on pins without access after three new sessions"
    }
    puts "eco: routed"
}
