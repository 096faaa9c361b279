# ============================================================================
# scan.tcl  Scan flop queries shared by stitching and checks
# ============================================================================

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates. Returns an empty string for a pin that no port drives.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach name {CLK A} {
            set input [$driver findITerm $name]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Registers whose data input comes, through logic, from a register of another
# clock: the first stage of a synchronizer and held data that one qualifies.
proc crossing_flops {flops} {
    set roots {}
    foreach inst $flops {
        dict set roots $inst [clock_root [$inst findITerm CLK]]
    }
    set found {}
    foreach inst $flops {
        set own   [dict get $roots $inst]
        set seen  {}
        set nets  [list [[$inst findITerm D] getNet]]
        set cross 0
        while {[llength $nets] && !$cross} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set source [$term getInst]
                if {[dict exists $roots $source]} {
                    if {[dict get $roots $source] ne $own} {
                        set cross 1
                    }
                } elseif {![[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
                    foreach input [$source getITerms] {
                        if {[$input isInputSignal]} {
                            lappend nets [$input getNet]
                        }
                    }
                }
            }
        }
        if {$cross} {
            lappend found $inst
        }
    }
    return $found
}
