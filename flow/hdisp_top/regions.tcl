# ============================================================================
# regions.tcl  Top cells sorted by region
# ============================================================================

# Registers go by name. Every gate goes with the registers that it feeds, and
# a gate that feeds registers of two regions stays free.
proc is_register {master} {
    return [regexp {^(DFF|SDF|ICG)} [$master getName]]
}

proc sort_top_cells {block} {
    set sides {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_register $master]} continue
        set side west
        foreach candidate {middle east} {
            foreach pattern [set ::${candidate}_pattern] {
                if {[string match $pattern [$inst getName]]} {
                    set side $candidate
                }
            }
        }
        dict lappend sides $side $inst
    }

    # Backward through gates, from each region's registers
    array set owner {}
    dict for {side queue} $sides {
        foreach inst $queue {
            set owner([$inst getName]) $side
        }
        while {[llength $queue]} {
            set next {}
            foreach inst $queue {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set gate [$driver getInst]
                    set master [$gate getMaster]
                    if {[$master isBlock] || [is_register $master]} continue
                    set name [$gate getName]
                    if {![info exists owner($name)]} {
                        set owner($name) $side
                        lappend next $gate
                    } elseif {$owner($name) ne $side && $owner($name) ne "free"} {
                        set owner($name) free
                    }
                }
            }
            set queue $next
        }
    }

    set members [dict create west {} middle {} east {}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists owner($name)] && $owner($name) ne "free"} {
            dict lappend members $owner($name) $inst
        }
    }
    return $members
}

proc cell_area {insts} {
    set dbu  [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
