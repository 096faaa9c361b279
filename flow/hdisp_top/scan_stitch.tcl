# ============================================================================
# scan_stitch.tcl  Top chains through the slices and over the top's flops
# ============================================================================

# ----------------------------------------------------------------------------
# Chains of the top's own flops
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# Both ends of these chains are on the west edge, and the functional mode
# times scan_out like any output, so a chain that ended in the east missed
# setup by 200 ps. Each chain is walked again, nearest neighbour first, from
# its scan input over the upper half of its flops, and from its scan output
# backwards over the lower half, so that it ends beside its scan output. A
# walk that went on from the upper half's last flop left the farthest flops
# to the end, and chain 8 ended at 588.8 um beside the east edge (placement
# of the 5:2 regions, -114.4 ps to scan_out[8]).
proc walk {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $entries $best] inst x y
        lappend order $inst
        set entries [lreplace $entries $best $best]
    }
    return [list $order $x $y]
}

foreach {chain clock} $scan_chains {
    set entries [lmap inst [dict get $chains $chain] {list $inst {*}[centre $inst]}]
    set heights [lsort -real [lmap entry $entries {lindex $entry 2}]]
    set median  [lindex $heights [expr {[llength $heights] / 2}]]
    set upper {}
    set lower {}
    foreach entry $entries {
        if {[lindex $entry 2] >= $median} {
            lappend upper $entry
        } else {
            lappend lower $entry
        }
    }
    lassign [port_centre "scan_in\[$chain\]"] x y
    set order [lindex [walk $upper $x $y] 0]
    lassign [port_centre "scan_out\[$chain\]"] x y
    set back  [lreverse [lindex [walk $lower $x $y] 0]]
    set order [concat $order $back]

    # The first stage of a reset synchronizer may feed nothing but its second
    # stage, so it never drives a scan output. Its data input is tied, so the
    # search for crossing flops does not find it, and top_route_6 ended chain
    # 9 on u_ring_reset.u_sync.stage1_reg.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ([lindex $order $last] in $crossing ||
                         [string match *sync.stage1_reg* [[lindex $order $last] getName]])} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set tail  [lindex $order $last]
        set order [concat [lreplace $order $last $last] [list $tail]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
    lassign [centre [lindex $order end]] end_x end_y
    puts [format "scan chain %d: ends at %.1f %.1f um" $chain [expr {$end_x / double([$block getDbUnitsPerMicron])}] \
        [expr {$end_y / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Chains through the slices
# ----------------------------------------------------------------------------
# The chains snake from the west edge along the north row to the east and
# back along the south row, so each link between slices spans one channel
# or one slice.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list $inst {*}[centre $inst]]
    }
}
set slices [lsort -real -index 2 $slices]
set half   [expr {[llength $slices] / 2}]
set south  [lsort -real -decreasing -index 1 [lrange $slices 0 [expr {$half - 1}]]]
set north  [lsort -real -index 1 [lrange $slices $half end]]
set slice_order [lmap entry [concat $north $south] {lindex $entry 0}]
puts "slice order on the chains: [lmap inst $slice_order {$inst getName}]"

foreach chain $slice_scan_chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $slice_order {
        set input [$inst findITerm "scan_in\[$chain\]"]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm "scan_out\[$chain\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
    puts "scan chain $chain: through [llength $slice_order] slices"
}

# Tie cells that the RTL's tied scan inputs and outputs leave without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
