# ============================================================================
# clock_swap.tcl  Threshold swaps on the clock trees of the routed top
# ============================================================================

# The route ECO sets the slices' clk H-tree and the top's register branches
# from the wires of the first route, read in a session with both corners
# loaded. On the routed result of run top_v, flat timing read the slices'
# latest sinks at 600.6 ps against 595, and a session with both corners
# loaded read the top's registers 9.0 to 11.1 ps later at SS and 5.7 to 8.3
# ps earlier at FF than a session of one corner, which reads them as flat
# timing does (540.2 to 568.9 ps at SS), and the slices' clk pins 4.9 ps
# later and 2.7 ps earlier. This stage therefore reads the routed top's
# clocks one corner a session, and sets the threshold of the cells that
# every slice's clk pin shares (the H-tree's root delay chain) and of the
# H-tree's leaves, each of which drives two slices' pins, and of the clock
# drivers whose pins sign-off would read over the slew limit at TT. The
# flavours share one layout, so no wire changes. It reads the routed top as
# the mend stage left it (mend.tcl).
#
# SWAP_STEP = extract   extracts the routed top to 6_3_swap_in.spef;
#             measure   (CORNER ss or ff) reads the top's register arrivals,
#                       the slices' clk pins, and the pins' shift for each
#                       candidate cell at each threshold;
#             slew      reads the clock pins' slew at TT, and sets each driver
#                       of a pin over the limit less its guard to the faster
#                       threshold that brings its pins under it;
#             apply     picks the thresholds and writes 6_3_swap.odb.
source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $level_dir/config.tcl

set step    $::env(SWAP_STEP)
set reports $build_dir/reports
set spef    $build_dir/6_3_swap_in.spef
set measure_file(ss) $build_dir/6_3_swap_ss.tcl
set measure_file(ff) $build_dir/6_3_swap_ff.tcl
set slew_file        $build_dir/6_3_swap_slew.tcl
# The routed top after the mend stage (mend.tcl)
set swap_in          $build_dir/6_2_mend.odb
set insertion_limit 595.0
set skew_limit      100.0
# Room kept under each limit for the finish stage's extraction
set swap_guard      2.0
# The slice's sinks from its clk pin, against its view's clock tree path
# arcs made nominal: flat timing on top_v read the earliest 1.4 ps earlier
# at SS and 1.2 ps at FF, and the latest (the register file macros' clock
# pins, which the arcs leave out) 8.9 ps and 4.9 ps later
set slice_widen {ss {1.4 8.9} ff {1.2 4.9}}
set flavours {SL L R}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# A clock pin's arrival midway between early and late, as flat timing takes it
proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "swap: no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc slices {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $::slice_master ? [$inst getName] : [continue]}
    }]
}

proc slice_pins {} {
    return [lmap name [slices] {midway [get_pins $name/clk]}]
}

# The cells whose threshold the stage sets: the root delay chain of the
# slices' clk H-tree, and the leaves that drive the slices' clk pins
proc candidates {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_slices_(eco_)?delay_[0-9]+$} [$inst getName]]} {
            lappend cells [$inst getName]
        }
    }
    foreach name [slices] {
        set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "swap: the clk pin of $name has no driver"
        }
        lappend cells [[$driver getInst] getName]
    }
    return [lsort -unique $cells]
}

proc flavour {master vt} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name
    return $name
}

# A dont_touch cell takes another master of the same layout
proc swap_held {inst master} {
    set target [[ord::get_db] findMaster $master]
    if {$target eq "NULL"} {
        error "swap: no master $master"
    }
    if {[$target getWidth] != [[$inst getMaster] getWidth]} {
        error "swap: $master is not of the layout of [[$inst getMaster] getName]"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $target]} {
        error "swap: [$inst getName] cannot take $master"
    }
    $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so this
# session writes only the parasitics
if {$step eq "extract"} {
    read_db $swap_in
    set tech [ord::get_db_tech]
    source $flow_dir/extract.tcl
    foreach {via ohms} $via_ohms {
        [$tech findLayer $via] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# ----------------------------------------------------------------------------
# Arrivals, one corner a session
# ----------------------------------------------------------------------------
if {$step eq "measure"} {
    set corner $::env(CORNER)
    read_db $swap_in
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_liberty $::env(VIEWS_DIR)/hdisp_slice_$corner.lib
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set block [ord::get_db_block]

    set top {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
        if {[[$inst getMaster] isBlock]} continue
        lappend top [midway $clock_pin]
    }
    if {![llength $top]} {
        error "swap: no top register on clk"
    }
    set pins [slice_pins]
    set handle [open $measure_file($corner) w]
    puts $handle [list set top_low($corner)  [tcl::mathfunc::min {*}$top]]
    puts $handle [list set top_high($corner) [tcl::mathfunc::max {*}$top]]
    puts $handle [list set pins($corner) $pins]
    puts $handle [list set view($corner) [list [expr {[view_insertion clk $corner early] / 0.95}] \
                                               [expr {[view_insertion clk $corner late] / 1.05}]]]
    foreach name [candidates] {
        set inst   [$block findInst $name]
        set master [[$inst getMaster] getName]
        puts $handle [list set master($name) $master]
        foreach vt $::flavours {
            set other [flavour $master $vt]
            if {$other eq $master} {
                set shifts [lmap pin $pins {expr {0.0}}]
            } else {
                swap_held $inst $other
                set shifts [lmap after [slice_pins] before $pins {expr {$after - $before}}]
                swap_held $inst $master
            }
            puts $handle [list set shift($name,$vt,$corner) $shifts]
        }
    }
    close $handle
    puts [format "swap %s: top registers %.1f to %.1f ps, slices' clk pins %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}

# ----------------------------------------------------------------------------
# Clock slew at TT
# ----------------------------------------------------------------------------
# Sign-off judges the slew at every clock pin at TT against 60 ps. On the
# routed result of run top_v it read 63.0 ps at 7 header buffer registers,
# behind the cluster gate copy u_parser.g_buffer[1].u_high_gate.u_icg_bin17
# (an ICGx5 at RVT driving 15 registers straight), since the route ECO
# changes only the cells in front of the taps. A driver of a pin over the
# limit less the guard takes the next faster threshold of the same layout,
# as long as one is left; its pins come a few ps earlier, which the apply
# step's choice then reads as it reads the top's registers.
set slew_limit 60.0
set slew_guard 6.0
set faster {R {L SL} L {SL} SL {}}

proc clock_pin_slews {} {
    set slews [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "swap: no slew at [get_full_name $pin]"
        }
        dict set slews [get_full_name $pin] $slew
    }
    return $slews
}

proc driver_of {pin_name} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "swap: the clock pin $pin_name has no driver"
    }
    return [$driver getInst]
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {![llength $pin]} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

if {$step eq "slew"} {
    read_db $swap_in
    foreach lib [concat [corner_libs tt] $macro_libs] {
        read_liberty $lib
    }
    read_liberty $::env(VIEWS_DIR)/hdisp_slice_tt.lib
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set target [expr {$slew_limit - $slew_guard}]
    set slews [clock_pin_slews]
    set drivers [dict create]
    set over 0
    dict for {pin slew} $slews {
        if {$slew <= $target} continue
        incr over
        set inst [driver_of $pin]
        dict set drivers [$inst getName] $inst
    }
    puts [format "swap slew: %d of %d clock pins over %.1f ps at TT (worst %.1f ps), %d drivers" \
        $over [dict size $slews] $target [tcl::mathfunc::max 0.0 {*}[dict values $slews]] [dict size $drivers]]
    set handle [open $slew_file w]
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            error "swap: $name ($master) has no threshold flavour"
        }
        set before [worst_load_slew $inst]
        set chosen $master
        set after $before
        foreach other [dict get $faster $vt] {
            set candidate [flavour $master $other]
            swap_held $inst $candidate
            set after [worst_load_slew $inst]
            set chosen $candidate
            if {$after <= $target} break
        }
        swap_held $inst $master
        puts [format "swap slew: %s %s %.1f ps -> %s %.1f ps" $name $master $before $chosen $after]
        if {$after > $target} {
            puts "swap slew: $name stays over [format %.1f $target] ps at its fastest threshold"
        }
        puts $handle [list set slew_swap($name) $chosen]
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Choice and swaps
# ----------------------------------------------------------------------------
# Every combination of thresholds over the candidates, their shifts taken as
# additive: the one that keeps the most room under the tightest of insertion
# at SS and skew at SS and FF wins, of two within 0.5 ps the one with fewer
# swaps. A slice's sinks run from its pin plus its view's earliest sink less
# the widening to its pin plus the latest plus the widening.
if {$step eq "apply"} {
    foreach corner {ss ff} {
        if {![file exists $measure_file($corner)]} {
            error "swap: no measurements at $corner ($measure_file($corner))"
        }
        source $measure_file($corner)
    }
    if {![file exists $slew_file]} {
        error "swap: no slew choices ($slew_file)"
    }
    source $slew_file
    read_db $swap_in
    set block [ord::get_db_block]
    set names [candidates]
    foreach name $names {
        if {![info exists master($name)]} {
            error "swap: $name was not measured"
        }
    }
    set count [llength $pins(ss)]
    set combos [list [list {} 0 {}]]
    foreach name $names {
        set next {}
        foreach combo $combos {
            lassign $combo choice swaps
            foreach vt $flavours {
                set changed [expr {[flavour $master($name) $vt] ne $master($name)}]
                lappend next [list [concat $choice [list $vt]] [expr {$swaps + $changed}]]
            }
        }
        set combos $next
    }
    set best ""
    foreach combo $combos {
        lassign $combo choice swaps
        set room 1e9
        set figures {}
        foreach corner {ss ff} {
            set moved $pins($corner)
            foreach name $names vt $choice {
                set moved [lmap pin $moved delta $shift($name,$vt,$corner) {expr {$pin + $delta}}]
            }
            lassign $view($corner) early late
            lassign [dict get $slice_widen $corner] widen_early widen_late
            set high [expr {max($top_high($corner), [tcl::mathfunc::max {*}$moved] + $late + $widen_late)}]
            set low  [expr {min($top_low($corner), [tcl::mathfunc::min {*}$moved] + $early - $widen_early)}]
            set room [expr {min($room, $skew_limit - $swap_guard - ($high - $low))}]
            if {$corner eq "ss"} {
                set room [expr {min($room, $insertion_limit - $swap_guard - $high)}]
            }
            lappend figures $high [expr {$high - $low}]
        }
        if {$best eq "" || $room > [lindex $best 0] + 0.5 ||
            ($room > [lindex $best 0] - 0.5 && $swaps < [lindex $best 1])} {
            set best [list $room $swaps $choice {*}$figures]
        }
    }
    lassign $best room swaps choice latest_ss skew_ss latest_ff skew_ff
    set report [open $reports/6_3_clock_swap.rpt w]
    puts $report [format "top registers %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
        $top_low(ss) $top_high(ss) $top_low(ff) $top_high(ff)]
    puts $report "slices' clk pins at SS: [lmap pin $pins(ss) {format %.1f $pin}]"
    puts $report "slices' clk pins at FF: [lmap pin $pins(ff) {format %.1f $pin}]"
    foreach name $names vt $choice {
        set target [flavour $master($name) $vt]
        puts $report [format "%-28s %-22s -> %s" $name $master($name) $target]
        if {$target ne $master($name)} {
            swap_held [$block findInst $name] $target
        }
    }
    foreach name [lsort [array names slew_swap]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "swap: no cell $name of the slew choices"
        }
        puts $report [format "%-28s %-22s -> %s (clock slew at TT)" $name [[$inst getMaster] getName] $slew_swap($name)]
        if {$slew_swap($name) ne [[$inst getMaster] getName]} {
            swap_held $inst $slew_swap($name)
            incr swaps
        }
    }
    puts $report [format "latest sink %.1f ps at SS, skew %.1f ps at SS and %.1f ps at FF, %.1f ps of room under the tightest limit less its guard" \
        $latest_ss $skew_ss $skew_ff $room]
    close $report
    puts [format "swap: %d cells at another threshold; latest sink %.1f ps at SS, skew %.1f ps at SS and %.1f ps at FF, room %.1f ps" \
        $swaps $latest_ss $skew_ss $skew_ff $room]
    if {$room < 0} {
        puts "swap: no choice keeps every limit less its guard"
    }
    write_db $build_dir/6_3_swap.odb
}
