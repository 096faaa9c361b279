# ============================================================================
# scan_stitch.tcl  Scan chains by location after global placement
# ============================================================================

source $flow_dir/scan.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set by_clock {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
}
set chain_clocks {}
foreach {chain clock} $scan_chains {
    dict lappend chain_clocks $clock $chain
}
foreach clock [dict keys $by_clock] {
    if {![dict exists $chain_clocks $clock]} {
        error "[llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
    }
}
set crossing [crossing_flops [concat {*}[dict values $by_clock]]]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# A clock's flops are cut into horizontal stripes of equal count, one for
# each of its chains. Each chain then runs nearest neighbour first from its
# scan input on the west edge.
set chains {}
dict for {clock chain_list} $chain_clocks {
    set flops {}
    foreach inst [dict get $by_clock $clock] {
        lappend flops [list $inst {*}[centre $inst]]
    }
    set flops [lsort -real -index 2 $flops]
    set count [llength $chain_list]
    set size  [expr {int(ceil(double([llength $flops]) / $count))}]
    foreach chain $chain_list {
        set group [lrange $flops 0 [expr {$size - 1}]]
        set flops [lrange $flops $size end]
        lassign [port_centre "scan_in\[$chain\]"] x y
        set order {}
        while {[llength $group]} {
            set best 0
            set best_distance Inf
            set index 0
            foreach entry $group {
                set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $group $best] inst x y
            lappend order $inst
            set group [lreplace $group $best $best]
        }

        # The chain must not end on a register that samples another clock,
        # because its output would then carry a metastable value.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [lindex $order $last] in $crossing} {
            incr last -1
        }
        if {$last < [llength $order] - 1} {
            set tail [lindex $order $last]
            set order [concat [lreplace $order $last $last] [list $tail]]
        }
        dict set chains $chain $order
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

dict for {chain order} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The output port was tied off in the RTL. Its old driver goes, and the
    # port joins the last flop's output net.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach term [$old getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} break
        set next "NULL"
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
    puts "scan chain $chain: [llength $order] flops on [clock_root [[lindex $order 0] findITerm CLK]]"
}
