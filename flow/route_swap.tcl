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

proc swap_paths {margin} {
    set swapped 0
    for {set round 0} {$round < 6} {incr round} {
        set count 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 3 \
                              -slack_max $margin] {
            foreach pin [[$path_end path] pins] {
                if {[string first / [get_full_name $pin]] < 0} continue
                incr count [swap_faster [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
            }
        }
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}

# Registers that still miss are clocked later where that helps: the leaf
# buffer that clocks each one, and then the buffer above it, takes the RVT
# flavour, and keeps it only if the total negative slack improves, the worst
# does not fall and hold still passes.
proc slow_leaves {} {
    set leaves {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
        if {[string first / [get_full_name [$path_end pin]]] < 0} continue
        set inst  [sta::sta_to_db_inst [get_cells -of_objects [$path_end pin]]]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set driver [[$clock getNet] getFirstOutput]
        if {$driver ne "NULL" && [lsearch -exact $leaves [$driver getInst]] < 0} {
            lappend leaves [$driver getInst]
        }
    }
    # A leaf already slowed gives way to the buffer that feeds it
    set candidates {}
    foreach leaf $leaves {
        lappend candidates $leaf
        set input [[$leaf findITerm A] getNet]
        if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"} {
            set parent [[$input getFirstOutput] getInst]
            if {[lsearch -exact $candidates $parent] < 0} {
                lappend candidates $parent
            }
        }
    }
    set slowed 0
    foreach leaf $candidates {
        set master [$leaf getMaster]
        if {![regexp {^(BUF.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
        set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
        if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} continue
        set worst_before [sta::worst_slack_cmd max]
        set total_before [sta::total_negative_slack_cmd max]
        $leaf swapMaster $slower
        if {[sta::worst_slack_cmd max] < $worst_before || [sta::total_negative_slack_cmd max] <= $total_before ||
            [sta::worst_slack_cmd min] < 0} {
            $leaf swapMaster $master
        } else {
            incr slowed
        }
    }
    return $slowed
}

# ----------------------------------------------------------------------------
# Crossings from clk to ring_clk
# ----------------------------------------------------------------------------
# In shift mode the crossings from core registers into ring registers are
# short hold paths of one clock. The core registers that launch them, and
# the gates between, take the RVT flavour, the slowest, which only these
# 4 ns paths see.
proc clock_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    return [expr {[string match *ring_clk* [[$pin getNet] getName]] ? "ring_clk" : "clk"}]
}

proc slower {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
        return 0
    }
    set slow [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    if {$slow eq "NULL" || [$slow getWidth] != [$master getWidth]} {
        return 0
    }
    $inst swapMaster $slow
    return 1
}

set crossing_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [clock_of $inst] ne "ring_clk"} continue
    set nets  [list [[$inst findITerm D] getNet]]
    set gates {}
    set seen  {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[string match SDF* [[$source getMaster] getName]]} {
            if {[clock_of $source] eq "clk"} {
                incr crossing_swaps [slower $source]
                foreach gate $gates {
                    incr crossing_swaps [slower $gate]
                }
            }
            continue
        }
        if {[[$source getMaster] isBlock] || [[$source getMaster] isSequential]} continue
        lappend gates $source
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
                lappend nets [$input getNet]
            }
        }
    }
}
puts "threshold swaps on crossings into ring registers: $crossing_swaps"

# ----------------------------------------------------------------------------
# Ring tree against the core tree
# ----------------------------------------------------------------------------
# The ring root's delay buffers were chosen at SS, where the ring registers
# then arrived 13 ps after the core registers, and at FF the difference grew
# to 45 ps, which broke hold in shift mode on the short crossings from clk to
# ring_clk registers. Of the delay buffers, as many take the SLVT flavour as
# make the difference at FF smallest. The crossings the other way are twice
# as slow at SS and keep their margin there.
proc register_mean {clock corner} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            lappend arrivals [get_property $pin [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc ring_difference {} {
    return [expr {abs([register_mean ring_clk ff] - [register_mean clk ff])}]
}

set ring_delays [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ring_clk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set best_count 0
set best_difference [ring_difference]
set count 0
foreach name $ring_delays {
    set inst [[ord::get_db_block] findInst $name]
    if {![swap_faster $inst]} continue
    incr count
    set difference [ring_difference]
    if {$difference < $best_difference} {
        set best_count $count
        set best_difference $difference
    }
}
set count 0
foreach name $ring_delays {
    set inst [[ord::get_db_block] findInst $name]
    incr count
    if {$count > $best_count && [regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    }
}
puts [format "ring delay buffers in SLVT: %d of %d, ring against core registers within %.1f ps at FF" \
    $best_count [llength $ring_delays] $best_difference]
foreach corner {ss ff} {
    puts [format "  %s: ring registers %.1f ps, core registers %.1f ps" $corner \
        [register_mean ring_clk $corner] [register_mean clk $corner]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set swapped [swap_paths $swap_margin]
    set slowed  [slow_leaves]
    puts [format "swap pass %d: %d threshold swaps, %d clock leaves slowed, worst setup %.1f ps" \
        $pass $swapped $slowed [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$swapped + $slowed == 0} break
}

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
