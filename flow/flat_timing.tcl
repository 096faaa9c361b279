# ============================================================================
# flat_timing.tcl  Whole block timed flat, one mode and corner
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit 595   ;# the specification's core clock insertion delay at SS, ps
set skew_limit      100   ;# the specification's core clock skew at SS, ps
set failing_limit   0     ;# the specification's setup at SS and hold at SS and FF: no failing endpoint

# Corners and sessions that are judged, the rest are reported only
set setup_corners   {ss}
set hold_corners    {ss ff}
set clock_sessions  {{func ss}}

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set start    [clock seconds]
set mode     $::env(MODE)
set corner   $::env(CORNER)
set out_dir  $::env(OUT_DIR)
set sdc_file constraints/hdisp_top.$mode.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc_file $::env(SDC_FILE)
}
set top_netlist     $::env(TOP_NETLIST)
set slice_netlist   $::env(SLICE_NETLIST)
set top_spef        $::env(TOP_SPEF)
set slice_spef      $::env(SLICE_SPEF)
set top_unextracted [expr {[info exists ::env(TOP_UNEXTRACTED)] && $::env(TOP_UNEXTRACTED) eq "1"}]
set slices          {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}

file mkdir $out_dir
set summary [open $out_dir/summary.rpt w]
set failures {}

proc note {text} {
    puts $text
    puts $::summary $text
}

proc verdict {ok item text} {
    if {$ok} {
        note "PASS $item: $text"
    } else {
        note "FAIL $item: $text"
        lappend ::failures $item
    }
}

# A session that cannot be timed ends here, with its verdict
proc stop {item text} {
    verdict 0 $item $text
    note "FLAT FAIL $::mode $::corner"
    close $::summary
    exit 1
}

proc ps {value} {
    format %.1f $value
}

note "flat timing, mode $mode, corner $corner, constraints $sdc_file"
note "slice netlist $slice_netlist, slice SPEF $slice_spef"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list "top netlist" $top_netlist "slice netlist" $slice_netlist \
                 "slice SPEF" $slice_spef "constraints" $sdc_file]
if {$top_unextracted && $top_spef ne ""} {
    verdict 0 "top SPEF" "TOP_UNEXTRACTED is set and TOP_SPEF names $top_spef"
} elseif {!$top_unextracted} {
    lappend inputs "top SPEF" $top_spef
}
foreach {item path} $inputs {
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        verdict 0 $item "missing or empty: '$path'"
    }
}
if {[llength $failures]} {
    stop inputs "[llength $failures] unusable"
}
if {$top_unextracted} {
    verdict 0 "top not extracted" "TOP_UNEXTRACTED is set, so the top's own nets carry no parasitics"
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
# Standard cells come first, so the constraints are read in ps and fF
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}

read_verilog $slice_netlist
read_verilog $top_netlist
link_design -no_black_boxes hdisp_top
if {![sta::network_is_linked]} {
    stop link "hdisp_top is not linked, see the warnings above"
}

# A slice pin without a top net means that the two netlists disagree on the
# slice's ports, which the linker only warns about.
set slice_cells {}
foreach slice $slices {
    set instance [get_cells -quiet $slice]
    if {![llength $instance] || [get_property $instance ref_name] ne "hdisp_slice"} {
        stop link "$slice is not an instance of hdisp_slice"
    }
    lappend slice_cells [llength [get_cells -quiet $slice/*]]
    foreach pin [get_pins -quiet $slice/*] {
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
            stop link "[get_full_name $pin] has no net in the top netlist"
        }
    }
}
if {[lindex $slice_cells 0] == 0 || [llength [lsort -unique $slice_cells]] != 1} {
    stop link "slice copies hold $slice_cells cells"
}
verdict 1 link "hdisp_top with [llength $slices] copies of hdisp_slice, [lindex $slice_cells 0] cells each,\
                [sta::network_leaf_instance_count] leaf cells in all"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF is read first. A slice's port nets join the network of the
# top net above them, and reading the top afterwards would replace those
# networks and drop the slice's half of every boundary net.
if {!$top_unextracted} {
    read_spef $top_spef
}
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# An input port that nothing reads has no wire and so no parasitics (15
# unused hdr_side bits); such a driver is listed apart and not counted.
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set counts {}
set inside {unannotated 0 partially 0}
set unread {}
set section ""
set report [open $out_dir/annotation.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section [lindex $kind 0]
        dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {$section eq ""} {
            stop parasitics "driver $driver before any count in $out_dir/annotation.rpt"
        }
        set port [get_ports -quiet $driver]
        set net  [get_nets -quiet $driver]
        if {[llength $port] == 1 && [llength $net] == 1 &&
            [llength [get_pins -quiet -of_objects $net]] == 0} {
            lappend unread $driver
            dict incr counts $section -1
        } elseif {[string match u_slice* $driver]} {
            dict incr inside $section
        }
    }
}
close $report
if {[dict size $counts] != 2} {
    stop parasitics "no annotation counts in $out_dir/annotation.rpt"
}
note "unread input ports without parasitics, not counted: [llength $unread]"
dict with counts {
    verdict [expr {$unannotated == 0 && $partially == 0}] parasitics \
        "$unannotated drivers unannotated, $partially partially annotated\
         ([dict get $inside unannotated] and [dict get $inside partially] inside slices, listed in annotation.rpt)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
unset -nocomplain ::timing_view
read_sdc $sdc_file

# The register file has a typical view only, so it gets twice the cell
# derate, as in the slice's own constraints. The top's constraints have no
# register file to name.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    set slack [sta::worst_slack_cmd $side]
    set worst [sta::time_sta_ui $slack]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -group_path_count 20 -format end -digits 1 > $out_dir/$check.rpt
    report_checks -path_delay $side -fields {slew cap input_pins fanout} -digits 1 >> $out_dir/$check.rpt
    if {abs($worst) > 1e9 || [file size $out_dir/$check.rpt] == 0} {
        stop $check "no timed path, see $out_dir/$check.rpt"
    }
    note [format "%-6s WNS %9.1f ps   TNS %11.1f ps   failing endpoints %d" $check $worst $total $failing]
    if {($check eq "setup" && $corner in $setup_corners) || ($check eq "hold" && $corner in $hold_corners)} {
        verdict [expr {$failing <= $failing_limit}] $check "$failing failing endpoints, WNS [ps $worst] ps"
    }
}

# ----------------------------------------------------------------------------
# Core clock insertion and skew
# ----------------------------------------------------------------------------
# Sinks are the register and register-file clock pins behind the clk port,
# through its buffers and clock gates. A sink's insertion is midway between
# its early and late arrival, so the derates widen neither figure.
set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set clock_pins [get_full_name $pin] 1
}
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"]
foreach pin [get_pins -quiet -of_objects $macros -filter "is_clock"] {
    dict set clock_pins [get_full_name $pin] 1
}

set sinks {}
set unclocked {}
foreach pin [get_fanout -from [get_ports clk] -flat] {
    set name [get_full_name $pin]
    if {![dict exists $clock_pins $name] || [dict exists $sinks $name]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {abs($early) > 1e9 || abs($late) > 1e9} {
        lappend unclocked $name
        continue
    }
    dict set sinks $name [list [expr {($early + $late) / 2.0}] $early $late]
}
if {[dict size $sinks] == 0} {
    stop insertion "no clocked sink behind the clk port"
}
verdict [expr {[llength $unclocked] == 0}] "clocked sinks" \
    "[dict size $sinks] sinks clocked, [llength $unclocked] unclocked"

# Figures over all sinks and by level
set groups {}
dict for {name times} $sinks {
    set group top
    regexp {^(u_slice\d)/} $name -> group
    dict lappend groups $group [lindex $times 0]
    dict lappend groups all [lindex $times 0]
    dict lappend groups early [lindex $times 1]
    dict lappend groups late [lindex $times 2]
}
set clock_report [open $out_dir/clock.rpt w]
puts $clock_report "Core clock sinks, insertion midway between early and late arrival (ps)\n"
puts $clock_report [format "%-9s %7s %9s %9s %9s" group sinks min max mean]
foreach group [concat top $slices all] {
    if {![dict exists $groups $group]} {
        stop insertion "no clocked sink in $group"
    }
    set values [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $clock_report [format "%-9s %7d %9.1f %9.1f %9.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
set values  [dict get $groups all]
set minimum [tcl::mathfunc::min {*}$values]
set maximum [tcl::mathfunc::max {*}$values]
set mean    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew    [expr {$maximum - $minimum}]
set ordered [lsort -real -index 1 [lmap {name times} $sinks {list $name [lindex $times 0]}]]
puts $clock_report "\nEarliest sinks"
foreach entry [lrange $ordered 0 9] {
    puts $clock_report [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $clock_report "\nLatest sinks"
foreach entry [lrange $ordered end-9 end] {
    puts $clock_report [format "  %9.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
if {[llength $unclocked]} {
    puts $clock_report "\nUnclocked sinks"
    foreach name $unclocked {
        puts $clock_report "  $name"
    }
}
close $clock_report

# OpenSTA's own figure, path based and with reconvergence credit
report_clock_latency -digits 1 >> $out_dir/clock.rpt
report_clock_skew -setup -digits 1 > $out_dir/clock_skew.rpt
set clock_name [expr {$mode eq "func" ? "clk" : "scan_clk"}]
set path_skew ""
set report [open $out_dir/clock_skew.rpt]
while {[gets $report line] >= 0} {
    if {[regexp "^Clock $clock_name\$" $line]} {
        set path_skew "?"
    } elseif {$path_skew eq "?" && [regexp {^\s*(-?[\d.]+)\s+setup skew} $line -> value]} {
        set path_skew $value
    }
}
close $report
if {$path_skew eq "" || $path_skew eq "?"} {
    stop skew "no figure for $clock_name in $out_dir/clock_skew.rpt"
}

note [format "clk    insertion min %.1f max %.1f mean %.1f ps over %d sinks (late max %.1f, early min %.1f)" \
          $minimum $maximum $mean [dict size $sinks] \
          [tcl::mathfunc::max {*}[dict get $groups late]] [tcl::mathfunc::min {*}[dict get $groups early]]]
note [format "clk    skew %.1f ps between sinks, report_clock_skew %s ps (%s)" $skew $path_skew $clock_name]
if {[list $mode $corner] in $clock_sessions} {
    verdict [expr {$maximum <= $insertion_limit}] insertion "[ps $maximum] ps, limit $insertion_limit ps"
    verdict [expr {$skew <= $skew_limit}] skew "[ps $skew] ps, limit $skew_limit ps"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set memory 0
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> memory
close $status
note [format "session run time %d s, peak memory %.1f GB" [expr {[clock seconds] - $start}] [expr {$memory / 1048576.0}]]

if {[llength $failures]} {
    note "FLAT FAIL $mode $corner"
} else {
    note "FLAT PASS $mode $corner"
}
close $summary
