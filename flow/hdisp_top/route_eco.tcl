# ============================================================================
# route_eco.tcl  Hold and slew ECO on the routed top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl
source $level_dir/config.tcl
source $flow_dir/hold.tcl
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

proc choose_ring_bypass {file {clk_shift {ss 0.0 ff 0.0}}} {
    set block [ord::get_db_block]
    foreach corner {ss ff} {
        set late($corner) {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::slice_master} continue
            set name [$inst getName]
            set clk  [expr {[clock_arrival $name/clk $corner] + [dict get $clk_shift $corner]}]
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

# A cell of a clock tree taken out: its loads go onto its input net, and the
# cell and its output net are removed
proc bypass_cell {inst} {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    # The tree's cells and nets are marked dont_touch, which stops odb's
    # edits; the marks are lifted for the edit and set again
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
}

proc read_names {file what} {
    if {![file exists $file]} {
        error "eco: no $what file $file (the extract step writes it)"
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    return [lmap line $lines {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
}

proc bypass_ring_delays {file} {
    set block [ord::get_db_block]
    set count 0
    foreach name [read_names $file "ring balance"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: ring delay cell $name not found"
        }
        bypass_cell $inst
        incr count
    }
    puts "eco: $count ring root delay cells taken out"
}

# ----------------------------------------------------------------------------
# Clock trims on the routed wires: the top's register branches, the slices'
# clk H-tree leaves and its root
# ----------------------------------------------------------------------------
# The tree stage balances the top's register branches and sets the slices'
# clk pins on the placement estimate. Routed, run clean_3's top registers
# spread over 532.0 to 598.6 ps at SS (516.1 to 557.5 ps on the estimate):
# latest were the parser's header buffers behind the west region's cluster
# taps, with one to three delay cells in front of each, earliest the east
# regions' gates, with six to ten. The slices' clk pins came in two groups
# 7 ps apart (334.9 and 336.2 ps against 341.6 and 343.1 ps), one for each
# leaf of the H-tree's west and east halves, and a slice spans about 90 ps
# from its earliest sink to its latest. Flat timing then read 603.3 ps of
# insertion and 102.2 ps of skew, over both limits.
#
# The extract step therefore reads, at SS and FF on the extracted top and
# midway between early and late as flat timing takes it (the constraints
# derate every clock path delay alike, 0.95 early and 1.05 late, so the late
# arrival at SS over 1.05 and the early one at FF over 0.95):
# - each top register's clock arrival, grouped by the branch that the tree
#   stage balanced (the tap above it), and the delay of each delay cell in
#   front of each tap;
# - the slices' clk pins, each H-tree leaf tried at the three thresholds of
#   its cell (the footprint stays), and the leaves' thresholds set so that
#   the pins come closest together;
# - the root delay chain of the slices' H-tree, tried with cells taken out or
#   added and with other sizes and thresholds of its last cell.
# It then takes a common target for the branches' means at SS, and for each
# branch the count of delay cells to take out or add that lands its mean
# nearest the target, and picks the target and the root change together so
# that the tightest of the three limits (insertion at SS, skew at SS and at
# FF) keeps the most room, the slices' sinks counted from the earliest and
# latest sink of their view widened by what flat timing read beyond the
# view on clean_3. Of two choices within 1 ps of that room, the one with
# fewer cells changed wins.
set slice_clk_file  $build_dir/6_2_slice_clk.txt
set top_trim_file   $build_dir/6_2_top_trim.txt
set clock_trim_report $build_dir/reports/6_2_clock_trim.rpt
set insertion_limit 595.0
set skew_limit      100.0
set clk_shift_cells 2
set trim_buffer     BUFx4_ASAP7_75t_L
set trim_max_add    3
# Flat timing on clean_3 against the slice's view, from the clk pins: the
# earliest sinks 6.6 ps earlier at SS and 1.6 ps later at FF (not counted),
# the latest 3.6 ps and 7.8 ps later
set slice_widen {ss {6.6 3.6} ff {0.0 7.8}}
# The top's registers moved on the ECO's whole route of clean_3: the earliest
# 5.9 ps earlier at SS and 6.4 ps later at FF, the latest 3.1 ps earlier and
# 18.6 ps later. The choice keeps that much room round the top's range.
set top_widen {ss {6.0 3.0} ff {0.0 18.0}}
# Sizes and thresholds tried for the last cell of the root chain
set root_variants {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L
                   BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
                   BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL}
set derate {ss 1.05 ff 0.95}

proc nominal_arrival {pin corner} {
    return [expr {[clock_arrival $pin $corner] / [dict get $::derate $corner]}]
}

# The same for a pin object, whose name may hold brackets
proc nominal_pin_arrival {pin corner} {
    set value [get_property $pin [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]]
    if {![string is double -strict $value]} {
        error "eco: no arrival at [get_full_name $pin] at $corner ($value)"
    }
    return [expr {$value / [dict get $::derate $corner]}]
}

# The earliest and latest sink inside the slice, from the clock tree path
# arcs of its view, made nominal like the arrivals
proc view_sinks {port corner} {
    return [list [expr {[view_insertion $port $corner early] / 0.95}] [expr {[view_insertion $port $corner late] / 1.05}]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# A master's name with another threshold
proc flavour {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name
    return $name
}

# A dont_touch cell takes another master: the marks are lifted for the swap
proc swap_held {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set target [[ord::get_db] findMaster $master]
    if {$target eq "NULL"} {
        error "eco: no master $master"
    }
    if {![$inst swapMaster $target]} {
        error "eco: [$inst getName] cannot take $master"
    }
    $inst setDoNotTouch $held
}

# The tap that a top register hangs on, the feed of its branch
proc branch_tap {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^clk_tap_(register|gate)_[0-9_]+$} [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
}

# The delay cells in front of a tap, nearest the tap first
proc tap_chain {tap} {
    set block [ord::get_db_block]
    set chain {}
    set net [[[$block findInst $tap] findITerm A] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^clk_(delay|trim)_[0-9]+$} [$inst getName]]} break
        lappend chain [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Branches of the top's registers: tap -> clock pins
proc top_branches {} {
    set taps     [dict create]
    set branches [dict create]
    foreach clock_pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[sta::sta_to_db_pin $clock_pin] getNet]
        set key [$net getName]
        if {![dict exists $taps $key]} {
            dict set taps $key [branch_tap $net]
        }
        set tap [dict get $taps $key]
        if {$tap eq ""} {
            error "eco: no tap above the clock pin [get_full_name $clock_pin]"
        }
        dict lappend branches $tap $clock_pin
    }
    return $branches
}

# Arrivals of the slices' clk pins: corner -> slice -> arrival
proc slice_pin_arrivals {} {
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        foreach corner {ss ff} {
            dict set arrivals $corner [$inst getName] [nominal_arrival [$inst getName]/clk $corner]
        }
    }
    return $arrivals
}

proc choose_clock_trims {slice_file top_file report_file} {
    set block  [ord::get_db_block]
    set report [open $report_file w]

    # ---- Top register branches
    set branches [top_branches]
    set chain_delays {ss {} ff {}}
    dict for {tap pins} $branches {
        foreach corner {ss ff} {
            set values [lmap pin $pins {nominal_pin_arrival $pin $corner}]
            set br_low($tap,$corner)  [tcl::mathfunc::min {*}$values]
            set br_high($tap,$corner) [tcl::mathfunc::max {*}$values]
            set br_mid($tap,$corner)  [mean_of $values]
        }
        set chain($tap) [tap_chain $tap]
        foreach cell $chain($tap) {
            foreach corner {ss ff} {
                set delay($cell,$corner) [expr {[nominal_arrival $cell/Y $corner] - [nominal_arrival $cell/A $corner]}]
                dict lappend chain_delays $corner $delay($cell,$corner)
            }
        }
    }
    foreach corner {ss ff} {
        if {![llength [dict get $chain_delays $corner]]} {
            error "eco: no delay cell in front of any tap of the top's registers"
        }
        set step($corner) [mean_of [dict get $chain_delays $corner]]
    }
    puts [format "eco: top trim: %d branches, %d registers, a delay cell %.1f ps at SS and %.1f ps at FF" \
        [dict size $branches] [tcl::mathop::+ {*}[lmap {tap pins} $branches {llength $pins}]] $step(ss) $step(ff)]

    # A delay cell of the trim kind at another threshold: measured on the
    # cell nearest the tap of the first branches that have one, as the
    # change of their registers' mean
    set probes 0
    foreach vt {R SL} {
        foreach corner {ss ff} {
            set vt_delta($vt,$corner) {}
        }
    }
    dict for {tap pins} $branches {
        if {$probes >= 3} break
        if {![llength $chain($tap)]} continue
        set cell [$block findInst [lindex $chain($tap) 0]]
        if {[[$cell getMaster] getName] ne $::trim_buffer} continue
        foreach vt {R SL} {
            swap_held $cell [flavour $::trim_buffer $vt]
            foreach corner {ss ff} {
                lappend vt_delta($vt,$corner) [expr {[mean_of [lmap pin $pins {nominal_pin_arrival $pin $corner}]] - $br_mid($tap,$corner)}]
            }
        }
        swap_held $cell $::trim_buffer
        incr probes
    }
    if {!$probes} {
        error "eco: no delay cell of the trim kind in front of a tap to measure"
    }
    set vt_shift(L,ss) 0.0
    set vt_shift(L,ff) 0.0
    foreach vt {R SL} {
        foreach corner {ss ff} {
            set vt_shift($vt,$corner) [mean_of $vt_delta($vt,$corner)]
        }
    }
    puts [format "eco: top trim: a delay cell at R %+.1f ps at SS and %+.1f ps at FF, at SL %+.1f and %+.1f ps" \
        $vt_shift(R,ss) $vt_shift(R,ff) $vt_shift(SL,ss) $vt_shift(SL,ff)]

    # A branch's options: count cells taken out nearest the tap first, or
    # added of the trim kind; and the cell then nearest the tap at another
    # threshold, where it is of the trim kind
    dict for {tap pins} $branches {
        set options($tap) {}
        set length [llength $chain($tap)]
        for {set count -$length} {$count <= $::trim_max_add} {incr count} {
            foreach corner {ss ff} {
                set base($corner) [expr {$count * $step($corner)}]
                if {$count < 0} {
                    set base($corner) 0.0
                    foreach cell [lrange $chain($tap) 0 [expr {-$count - 1}]] {
                        set base($corner) [expr {$base($corner) - $delay($cell,$corner)}]
                    }
                }
            }
            set nearest ""
            if {$count > 0} {
                set nearest added
            } elseif {$length + $count > 0} {
                set cell [lindex $chain($tap) [expr {-$count}]]
                if {[[[$block findInst $cell] getMaster] getName] eq $::trim_buffer} {
                    set nearest $cell
                }
            }
            foreach vt {L R SL} {
                if {$vt ne "L" && $nearest eq ""} continue
                lappend options($tap) [list $count $vt $nearest \
                    [expr {$base(ss) + $vt_shift($vt,ss)}] [expr {$base(ff) + $vt_shift($vt,ff)}] \
                    [expr {abs($count) + ($vt ne "L")}]]
            }
        }
    }

    # For a target, each branch's option that lands its mean at SS nearest,
    # the one with fewer changes on a tie, and the top's range at both corners
    set means [lmap tap [dict keys $branches] {set br_mid($tap,ss)}]
    set targets {}
    for {set target [expr {floor([tcl::mathfunc::min {*}$means]) - 20.0}]} \
        {$target <= [tcl::mathfunc::max {*}$means] + 0.01} {set target [expr {$target + 0.5}]} {
        lappend targets $target
    }
    foreach target $targets {
        set changes 0
        set picks {}
        foreach corner {ss ff} {
            set top_low($target,$corner)  1e9
            set top_high($target,$corner) -1e9
        }
        foreach tap [dict keys $branches] {
            set best ""
            set best_error 0.0
            foreach option $options($tap) {
                set error [expr {abs($br_mid($tap,ss) + [lindex $option 3] - $target)}]
                if {$best eq "" || $error < $best_error - 0.5 ||
                    ($error < $best_error + 0.5 && [lindex $option 5] < [lindex $best 5])} {
                    set best $option
                    set best_error $error
                }
            }
            lappend picks $best
            incr changes [lindex $best 5]
            set top_low($target,ss)  [expr {min($top_low($target,ss), $br_low($tap,ss) + [lindex $best 3])}]
            set top_high($target,ss) [expr {max($top_high($target,ss), $br_high($tap,ss) + [lindex $best 3])}]
            set top_low($target,ff)  [expr {min($top_low($target,ff), $br_low($tap,ff) + [lindex $best 4])}]
            set top_high($target,ff) [expr {max($top_high($target,ff), $br_high($tap,ff) + [lindex $best 4])}]
        }
        set top_picks($target)   $picks
        set top_changes($target) $changes
    }

    # ---- Slices' clk H-tree leaves
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: the clk pin of [$inst getName] has no driver"
        }
        dict lappend leaves [[$driver getInst] getName] [$inst getName]
    }
    set leaf_names [dict keys $leaves]
    foreach leaf $leaf_names {
        set inst   [$block findInst $leaf]
        set master [[$inst getMaster] getName]
        set options($leaf) {}
        foreach vt {SL L R} {
            set candidate [flavour $master $vt]
            swap_held $inst $candidate
            set arrivals [slice_pin_arrivals]
            foreach corner {ss ff} {
                set leaf_mean($leaf,$candidate,$corner) [mean_of [lmap slice [dict get $leaves $leaf] {dict get $arrivals $corner $slice}]]
            }
            lappend options($leaf) $candidate
            puts $report [format "leaf %-24s %-22s slices %-20s pins %.1f ps at SS, %.1f ps at FF" $leaf $candidate \
                [join [dict get $leaves $leaf] ,] $leaf_mean($leaf,$candidate,ss) $leaf_mean($leaf,$candidate,ff)]
        }
        swap_held $inst $master
        set leaf_master($leaf) $master
    }
    # Every combination of the leaves' thresholds; the smallest spread of the
    # leaves' means at the worse corner wins, the present one on a tie
    set combos [list {}]
    foreach leaf $leaf_names {
        set next {}
        foreach combo $combos {
            foreach candidate $options($leaf) {
                lappend next [concat $combo [list $candidate]]
            }
        }
        set combos $next
    }
    set best ""
    foreach combo $combos {
        set worst 0.0
        foreach corner {ss ff} {
            set values {}
            foreach leaf $leaf_names candidate $combo {
                lappend values $leaf_mean($leaf,$candidate,$corner)
            }
            set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
        }
        set same [expr {$combo eq [lmap leaf $leaf_names {set leaf_master($leaf)}]}]
        if {$best eq "" || $worst < [lindex $best 1] - 0.2 || (abs($worst - [lindex $best 1]) <= 0.2 && $same)} {
            set best [list $combo $worst]
        }
    }
    set swaps {}
    foreach leaf $leaf_names candidate [lindex $best 0] {
        if {$candidate ne $leaf_master($leaf)} {
            swap_held [$block findInst $leaf] $candidate
            lappend swaps [list $leaf $candidate]
        }
    }
    puts [format "eco: slice clk leaves: %d of %d take another threshold, pins within %.1f ps at the worse corner" \
        [llength $swaps] [llength $leaf_names] [lindex $best 1]]

    # ---- Slices' clk root chain
    set last ""
    set middle {}
    foreach inst [$block getInsts] {
        if {![string match clk_slices_delay_* [$inst getName]]} continue
        if {[[[$inst findITerm Y] getNet] getName] eq "net_clk_slices_root"} {
            set last $inst
        } else {
            lappend middle $inst
        }
    }
    set middle [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $middle]
    if {$last eq "" || ![llength $middle]} {
        error "eco: the slices' clk H-tree has no root delay chain to balance with"
    }
    set arrivals [slice_pin_arrivals]
    foreach corner {ss ff} {
        set pins [dict values [dict get $arrivals $corner]]
        lassign [view_sinks clk $corner] early late
        lassign [dict get $::slice_widen $corner] widen_early widen_late
        set slice_low($corner)  [expr {[tcl::mathfunc::min {*}$pins] + $early - $widen_early}]
        set slice_high($corner) [expr {[tcl::mathfunc::max {*}$pins] + $late + $widen_late}]
        set pin_mean($corner)   [mean_of $pins]
        set root_step($corner) 0.0
        foreach inst $middle {
            set name [$inst getName]
            set cell_delay($name,$corner) [expr {[nominal_arrival $name/Y $corner] - [nominal_arrival $name/A $corner]}]
            set root_step($corner) [expr {$root_step($corner) + $cell_delay($name,$corner) / [llength $middle]}]
        }
        puts [format "eco: slice clk %s: pins %.1f to %.1f ps, sinks %.1f to %.1f ps with the view widened, a root delay cell %.1f ps" \
            $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $slice_low($corner) $slice_high($corner) $root_step($corner)]
    }
    set last_master [[$last getMaster] getName]
    foreach variant $::root_variants {
        swap_held $last $variant
        set arrivals [slice_pin_arrivals]
        foreach corner {ss ff} {
            set variant_shift($variant,$corner) [expr {[mean_of [dict values [dict get $arrivals $corner]]] - $pin_mean($corner)}]
        }
        puts $report [format "root %-22s pins %+.1f ps at SS, %+.1f ps at FF" $variant $variant_shift($variant,ss) $variant_shift($variant,ff)]
    }
    swap_held $last $last_master
    if {$last_master ni $::root_variants} {
        set variant_shift($last_master,ss) 0.0
        set variant_shift($last_master,ff) 0.0
    }
    set variants [lsort -unique [concat [list $last_master] $::root_variants]]

    # ---- Both together
    set best ""
    foreach target $targets {
        for {set count -[llength $middle]} {$count <= $::clk_shift_cells} {incr count} {
            set removed [expr {$count < 0 ? [lrange $middle 0 [expr {-$count - 1}]] : {}}]
            foreach variant $variants {
                set room 1e9
                set figures {}
                foreach corner {ss ff} {
                    if {$count >= 0} {
                        set shift($corner) [expr {$count * $root_step($corner)}]
                    } else {
                        set shift($corner) [expr {-[tcl::mathop::+ 0.0 {*}[lmap inst $removed {set cell_delay([$inst getName],$corner)}]]}]
                    }
                    set shift($corner) [expr {$shift($corner) + $variant_shift($variant,$corner)}]
                    lassign [dict get $::top_widen $corner] widen_low widen_high
                    set high [expr {max($top_high($target,$corner) + $widen_high, $slice_high($corner) + $shift($corner))}]
                    set low  [expr {min($top_low($target,$corner) - $widen_low, $slice_low($corner) + $shift($corner))}]
                    set room [expr {min($room, $::skew_limit - ($high - $low))}]
                    if {$corner eq "ss"} {
                        set room [expr {min($room, $::insertion_limit - $high)}]
                        set latest $high
                    }
                    lappend figures [expr {$high - $low}]
                }
                set changes [expr {$top_changes($target) + abs($count) + ($variant ne $last_master)}]
                set candidate [list $room $changes $target $count $variant $shift(ss) $shift(ff) $latest {*}$figures]
                if {$best eq "" || $room > [lindex $best 0] + 1.0 ||
                    ($room > [lindex $best 0] - 1.0 && $changes < [lindex $best 1])} {
                    set best $candidate
                }
            }
        }
    }
    lassign $best room changes target count variant shift_ss shift_ff latest skew_ss skew_ff
    puts [format "eco: clock trims: branch target %.1f ps at SS, %d changes at the top's taps, slice clk root %+d cells with %s last (pins %+.1f ps at SS, %+.1f ps at FF)" \
        $target $top_changes($target) $count $variant $shift_ss $shift_ff]
    puts [format "eco: clock trims: top registers %.1f to %.1f ps at SS and %.1f to %.1f ps at FF; with the guards latest sink %.1f ps, skew %.1f ps at SS and %.1f ps at FF; %.1f ps left under the tightest limit" \
        $top_low($target,ss) $top_high($target,ss) $top_low($target,ff) $top_high($target,ff) $latest $skew_ss $skew_ff $room]
    puts $report [format "choice: target %.1f, root %+d cells, last %s, latest %.1f, skew %.1f / %.1f, room %.1f" \
        $target $count $variant $latest $skew_ss $skew_ff $room]

    # ---- Files for the sessions that edit
    set handle [open $top_file w]
    set added 0
    set taken 0
    set swapped 0
    foreach tap [dict keys $branches] pick $top_picks($target) {
        lassign $pick moves vt nearest shift_tap
        puts $report [format "branch %-28s %4d registers, mean %.1f ps at SS, %d delay cells, %+d, nearest at %s, %+.1f ps" \
            $tap [llength [dict get $branches $tap]] $br_mid($tap,ss) [llength $chain($tap)] $moves $vt $shift_tap]
        if {$moves < 0} {
            foreach cell [lrange $chain($tap) 0 [expr {-$moves - 1}]] {
                puts $handle "remove $cell"
                incr taken
            }
        }
        for {set index 0} {$index < $moves} {incr index} {
            set master $::trim_buffer
            if {$index == $moves - 1 && $vt ne "L"} {
                set master [flavour $::trim_buffer $vt]
            }
            puts $handle "add $tap $master"
            incr added
        }
        if {$moves <= 0 && $vt ne "L"} {
            puts $handle "swap $nearest [flavour $::trim_buffer $vt]"
            incr swapped
        }
    }
    close $handle
    puts "eco: top trim: $taken delay cells taken out, $added added, $swapped at another threshold"

    set removed [expr {$count < 0 ? [lrange $middle 0 [expr {-$count - 1}]] : {}}]
    set handle [open $slice_file w]
    puts $handle "master $last_master"
    puts $handle "after [$last getName]"
    foreach swap $swaps {
        puts $handle "swap [lindex $swap 0] [lindex $swap 1]"
    }
    if {$variant ne $last_master} {
        puts $handle "swap [$last getName] $variant"
    }
    for {set index 0} {$index < $count} {incr index} {
        puts $handle "add"
    }
    foreach inst $removed {
        puts $handle "remove [$inst getName]"
    }
    close $handle
    close $report
    # The leaves' swaps stay in this session; the ring balance reads the
    # pins with them, and the root's shift as it reads arrivals: late at SS,
    # early at FF
    return [list ss [expr {$shift_ss * 1.05}] ff [expr {$shift_ff * 0.95}]]
}

# Cells that the clock edits add or resize, which the repair step legalizes
# as new cells
set ::clock_edit_cells {}

# A delay cell of the given kind in front of a load pin of a clock tree. The
# tree's cells and nets are dont_touch; the marks are lifted for the edit,
# and the new cell is tied to the supplies and marked like the tree's
proc insert_clock_delay {inst_name pin master name} {
    set block [ord::get_db_block]
    set load  [$block findInst $inst_name]
    if {$load eq "NULL"} {
        error "eco: no instance $inst_name for a clock delay cell"
    }
    set net [[$load findITerm $pin] getNet]
    set touched {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            lappend touched $inst
            $inst setDoNotTouch 0
        }
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    lassign [$load getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -load_pins [get_pins $inst_name/$pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
    set new_net [[$load findITerm $pin] getNet]
    if {$new_net eq $net || [$new_net getFirstOutput] eq "NULL"} {
        error "eco: no new delay cell in front of $inst_name/$pin"
    }
    set new [[$new_net getFirstOutput] getInst]
    $new rename $name
    $new setDoNotTouch 1
    $new_net setDoNotTouch $net_touch
    foreach inst $touched {
        $inst setDoNotTouch 1
    }
    $net setDoNotTouch $net_touch
    lappend ::clock_edit_cells $new
    return $new
}

# The chosen cells go in behind the chain's last cell, of its kind and
# beside it, or are taken out, and the leaves and the last cell take their
# masters; new cells are dont_touch like the tree's
proc apply_slice_clk {file} {
    set block [ord::get_db_block]
    set added 0
    set removed 0
    set swapped 0
    set master ""
    set after ""
    foreach line [read_names $file "slice clk balance"] {
        lassign $line word name other
        switch -- $word {
            master { set master $name }
            after  { set after [$block findInst $name] }
            swap {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: slice clk cell $name not found"
                }
                swap_held $inst $other
                lappend ::clock_edit_cells $inst
                incr swapped
            }
            remove {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: slice clk delay cell $name not found"
                }
                bypass_cell $inst
                incr removed
            }
            add {
                if {$master eq "" || $after eq "" || $after eq "NULL"} {
                    error "eco: slice clk balance file $file names no chain end"
                }
                set net [$block findNet net_clk_slices_root]
                set touched {}
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$inst isDoNotTouch]} {
                        lappend touched $inst
                        $inst setDoNotTouch 0
                    }
                }
                set net_touch [$net isDoNotTouch]
                $net setDoNotTouch 0
                lassign [$after getLocation] x y
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell $master -net net_clk_slices_root \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clk_slices_eco_delay_$added
                # The new cell drives the H-tree now; it takes a plain name
                # (the resizer appends one of its own) and the tree's marks
                set net [$block findNet net_clk_slices_root]
                set new [[$net getFirstOutput] getInst]
                if {$new eq "NULL" || [$new getName] eq [$after getName]} {
                    error "eco: no new delay cell in front of the slices' clk H-tree"
                }
                $new rename clk_slices_eco_delay_$added
                $new setDoNotTouch 1
                [[$new findITerm A] getNet] setDoNotTouch $net_touch
                foreach inst $touched {
                    $inst setDoNotTouch 1
                }
                $net setDoNotTouch $net_touch
                lappend ::clock_edit_cells $new
                set after $new
                incr added
            }
            default { error "eco: unread line in $file: $line" }
        }
    }
    puts "eco: slices' clk H-tree: $swapped cells swapped, root $added delay cells added, $removed taken out"
}

proc apply_top_trim {file} {
    set block [ord::get_db_block]
    set added 0
    set removed 0
    set swapped 0
    foreach line [read_names $file "top trim"] {
        lassign $line word name master
        switch -- $word {
            remove {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: top delay cell $name not found"
                }
                bypass_cell $inst
                incr removed
            }
            add {
                insert_clock_delay $name A $master clk_trim_$added
                incr added
            }
            swap {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "eco: top delay cell $name not found"
                }
                swap_held $inst $master
                incr swapped
            }
            default { error "eco: unread line in $file: $line" }
        }
    }
    puts "eco: top's taps: $added delay cells added, $removed taken out, $swapped at another threshold"
}

# New cells are tied to the supplies before the finish stage, whose
# global_connect passes over dont_touch cells: the ECO's new slices' clk root
# cell of clean_3 reached the sign-off run with both supply pins on no net
# (record_top_12, grid)
proc tie_clock_edits {} {
    set held {}
    foreach inst $::clock_edit_cells {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $::clock_edit_cells {
        $inst setDoNotTouch 1
    }
    set unconnected 0
    foreach inst $::clock_edit_cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "eco: $unconnected supply pins of the clock edits' cells on no net"
    }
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
    choose_ring_bypass $::ring_bypass_file [choose_clock_trims $::slice_clk_file $::top_trim_file $::clock_trim_report]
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
        apply_slice_clk $::slice_clk_file
        apply_top_trim $::top_trim_file
        tie_clock_edits
    }
}

# ----------------------------------------------------------------------------
# Drivers of the pins still over the slew limit
# ----------------------------------------------------------------------------
# After the ECO's repair_design, 13 pins stayed over the 320 ps limit at SS
# on clean_2's routed top (record_top_10): the first spine repeaters' inputs
# (415.1 ps at spine_repeater_sp_vec_175_0/A), each driven by an INVx2 of
# the merge logic over the wire to the middle channel, and the hop
# repeaters' inputs. Those nets are the repeater script's and marked
# dont_touch, so the resizer leaves them whole. Their drivers take the next
# larger size of their own function and threshold, up to slew_rounds times,
# where the driver is neither a register, a block, nor marked dont_touch.
set slew_rounds 4
# The rounds judge pins against the limit less a guard, since the ECO's
# whole route draws every changed net again
set slew_limit 320.0
set slew_guard 50.0

# Nets into the spine and hop repeaters, which repair_design leaves alone
# in the ECO: in run top_u it put a BUFx2 on sp_vec[106] between the merge
# logic and the first spine repeater, and the ECO's route drew the new net
# over 317 um for 45 um, round the crowded mouth of the middle channel
# (472 ps of slew at the repeater, the worst flat setup path). Their
# drivers are resized by the rounds below instead.
proc repeated_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(spine|hop)_repeater_} [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL" && ![$net isDoNotTouch]} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}
proc next_size {master} {
    if {![regexp {^([A-Z0-9]+)x(p?)([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base point size suffix flavour]} {
        return ""
    }
    set strength [expr {$point eq "p" ? double("0.$size") : double($size)}]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^([A-Z0-9]+)x(p?)([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} [$candidate getName] -> c_base c_point c_size c_suffix c_flavour]} continue
            if {$c_base ne $base || $c_flavour ne $flavour || $c_point eq "p"} continue
            if {[llength [lmap pattern $::dont_use_cells {expr {[string match $pattern [$candidate getName]] ? 1 : [continue]}}]]} continue
            set c_strength [expr {double($c_size)}]
            if {$c_strength <= $strength} continue
            if {$best eq "" || $c_strength < [lindex $best 0]} {
                set best [list $c_strength $candidate]
            }
        }
    }
    return [expr {$best eq "" ? "" : [lindex $best 1]}]
}

proc upsize_slew_drivers {report} {
    set block [ord::get_db_block]
    set total 0
    set_max_transition [expr {$::slew_limit - $::slew_guard}] [current_design]
    for {set round 0} {$round < $::slew_rounds} {incr round} {
        report_check_types -max_slew -violators > $report
        set handle [open $report]
        set lines [split [read $handle] "\n"]
        close $handle
        set drivers [dict create]
        set stuck 0
        foreach line $lines {
            if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell pin]} continue
            set inst [$block findInst [string map {\\ {}} $cell]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver [$driver getInst]
            set master [$driver getMaster]
            if {[$driver isDoNotTouch] || [$master isBlock] || [$master isSequential]} {
                incr stuck
                continue
            }
            dict set drivers [$driver getName] $driver
        }
        set resized 0
        dict for {name driver} $drivers {
            set larger [next_size [$driver getMaster]]
            if {$larger eq ""} continue
            $driver swapMaster $larger
            incr resized
        }
        puts [format "eco: slew round %d: %d drivers resized, %d violators behind a fixed driver, %d slew violations before" \
            $round $resized $stuck [sta::max_slew_violation_count]]
        incr total $resized
        if {$resized == 0} break
    }
    puts "eco: slew drivers resized: $total, slew violations left [sta::max_slew_violation_count] against [expr {$::slew_limit - $::slew_guard}] ps"
    set_max_transition $::slew_limit [current_design]
    puts "eco: slew violations left [sta::max_slew_violation_count] against $::slew_limit ps"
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
    # open_eco put the clock edits' new cells in on top of the cells that
    # they follow, and resized the slices' clk root cell, so they are
    # legalized as new cells
    foreach inst $::clock_edit_cells {
        unset -nocomplain master_before([$inst getName])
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
    set repeated [repeated_nets]
    foreach net $repeated {
        $net setDoNotTouch 1
    }
    puts "eco: [llength $repeated] nets into the spine and hop repeaters left to the driver resizing"
    repair_design -slew_margin 25
    foreach net $repeated {
        $net setDoNotTouch 0
    }
    upsize_slew_drivers $::reports/6_2_eco_slew.rpt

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
