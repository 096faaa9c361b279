# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set design    $::env(DESIGN)
set level_dir $flow_dir/$design
source $flow_dir/platform.tcl
source $level_dir/config.tcl
source $flow_dir/scan.tcl

# The placed utilization may sit above the floorplan's 52% by what buffering
# and repair add, and never below it by more than the row rounding.
set utilization_low  [expr {$utilization - 0.01}]
set utilization_high [expr {$utilization + 0.06}]
set slvt_limit       0.32

set failures 0
proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no block in $::env(ODB)"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set used  0.0
set cells 0
set slvt  0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$used / $core_area}]
verdict [expr {$placed_utilization >= $utilization_low && $placed_utilization <= $utilization_high}] \
    utilization [format "%.1f%% of the core, allowed %.0f%% to %.0f%%" [expr {100 * $placed_utilization}] \
        [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
verdict [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] instances unplaced"
verdict [expr {$slvt <= $slvt_limit * $cells}] slvt \
    [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] [expr {100 * $slvt_limit}]]

# ----------------------------------------------------------------------------
# Macros: orientation, columns and keep-outs
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
verdict [expr {[llength $macros] == 2 * $column_count}] macro_count "[llength $macros] register files"

set halo [expr {round($macro_halo * $dbu)}]
set columns {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box  [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $macro_orient}] macro_orient "$name is [$inst getOrient]"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_fixed "$name is [$inst getPlacementStatus]"
    if {[regexp $macro_pattern $name -> bank column]} {
        dict set columns $column $bank [list [$box xMin] [$box yMin] [$box yMax]]
    } else {
        verdict 0 macro_name "$name does not match $macro_pattern"
    }
}
# Both macros of a column sit on the M4 track grid, so bank 0 may stand up
# to one track above bank 1.
set stack_gap [expr {round(0.048 * $dbu)}]
dict for {column banks} $columns {
    set ok [expr {[dict size $banks] == 2}]
    if {$ok} {
        lassign [dict get $banks 0] x0 y0
        lassign [dict get $banks 1] x1 y1 top1
        set ok [expr {$x0 == $x1 && $y0 >= $top1 && $y0 - $top1 <= $stack_gap}]
    }
    verdict $ok macro_column "column $column stacks bank 0 on bank 1"
}

# No standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] macro_keepout "$intruders cells inside a [format %.1f $macro_halo] um halo"

# Channel use, recorded for each column beside its macros
set channel [expr {round($channel_width * $dbu)}]
dict for {column banks} $columns {
    lassign [dict get $banks 1] west low
    lassign [dict get $banks 0] west_top low_top high
    set xlo [expr {$west - $channel + $halo}]
    set xhi [expr {$west - $halo}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $xlo && $x < $xhi && $y > $low && $y < $high} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    puts [format "INFO channel %d: %.1f%% of %.1f x %.1f um used" $column \
        [expr {100 * $area / (double($xhi - $xlo) * ($high - $low))}] \
        [expr {double($xhi - $xlo) / $dbu}] [expr {double($high - $low) / $dbu}]]
}

# Nothing crosses a stack on M1 to M5, so every cell on a macro's data and
# mask pins must stand in the channel west of that macro.
set strays {}
foreach macro $macros {
    set west [[$macro getBBox] xMin]
    foreach term [$macro getITerms] {
        if {![regexp {^(wdata_in|wmask_in|rdata_out)} [[$term getMTerm] getName]]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x < $west - $channel || $x > $west} {
                lappend strays "[$inst getName] on [string map {\\ {}} [$macro getName]]/[[$term getMTerm] getName]"
            }
        }
    }
}
verdict [expr {[llength $strays] == 0}] channel_logic "[llength $strays] cells on macro data pins outside their channel [lrange $strays 0 2]"

# ----------------------------------------------------------------------------
# Pins: sides, columns and layers
# ----------------------------------------------------------------------------
proc expected_side {name} {
    foreach {pattern side} {
        sp_* south crd_* south clk south rst_n south
        me_* north
        ring_in_* west scan_in* west scan_en west ring_clk west ring_rst_n west
        ring_out_* east scan_out* east
    } {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

set column_low [expr {[$core xMin] + round($band_margin_x * $dbu)}]
set column_pitch [expr {round(($channel_width + double([[[ord::get_db] findMaster $macro_master] getWidth]) / $dbu) * $dbu)}]
set wrong_side {}
set wrong_column {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend wrong_side "$name (no pin)"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5}} {
            lappend wrong_layer "$name ($layer)"
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [expr {
            [$box yMin] <= [$die yMin] ? "south" :
            [$box yMax] >= [$die yMax] ? "north" :
            [$box xMin] <= [$die xMin] ? "west"  :
            [$box xMax] >= [$die xMax] ? "east"  : "inside"}]
        if {$side ne [expected_side $name]} {
            lappend wrong_side "$name ($side)"
        }
        if {[regexp {^me_(rd|wb)_data\[(\d+)\]$} $name -> link bit]} {
            set low [expr {$column_low + ($bit / 64) * $column_pitch}]
            if {$x < $low || $x > $low + $column_pitch} {
                lappend wrong_column $name
            }
        }
    }
}
verdict [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_column] == 0}] pin_columns "[llength $wrong_column] data pins outside their column [lrange $wrong_column 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layers "[llength $wrong_layer] pins off M4 and M5 [lrange $wrong_layer 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia]} {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend high "[$net getName] [$layer getName]"
                }
            }
        }
    }
}
verdict [expr {[llength [lsort -unique $high]] == 0}] routing_layers "[llength [lsort -unique $high]] nets above $top_layer [lrange [lsort -unique $high] 0 4]"
verdict [expr {$top_layer eq "M5" && $bottom_layer eq "M1"}] routing_settings "flow routes $bottom_layer to $top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Loads of a net, seen through the buffers that repair put on it
proc sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found $term
            }
        }
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set crossing [crossing_flops $flops]
set visited {}
foreach {chain clock} $scan_chains {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set next "NULL"
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
                continue
            }
            if {[$sink getMTerm] ne "NULL" && [[$sink getMTerm] getName] eq "SI"} {
                set inst [$sink getInst]
                if {[dict exists $visited $inst]} {
                    verdict 0 scan_loop "chain $chain meets [$inst getName] twice"
                    set next "NULL"
                    break
                }
                dict set visited $inst $chain
                dict set clocks [clock_root [$inst findITerm CLK]] 1
                set last $inst
                incr length
                set next [[$inst findITerm QN] getNet]
            }
        }
        set net $next
    }
    verdict $ended scan_ends "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    verdict [expr {[dict keys $clocks] eq [list $clock]}] scan_domain "chain $chain on [dict keys $clocks], expected $clock"
    verdict [expr {$last ne "" && $last ni $crossing}] scan_last \
        "chain $chain ends on [expr {$last eq {} ? {nothing} : [$last getName]}]"
}
set loose {}
set enable_ok 1
foreach inst $flops {
    if {![dict exists $visited $inst]} {
        lappend loose [$inst getName]
    }
    set se [$inst findITerm SE]
    if {$se eq "NULL" || [clock_root $se] ne "scan_en"} {
        set enable_ok 0
    }
}
verdict [expr {[llength $loose] == 0}] scan_coverage "[llength $loose] of [llength $flops] flops on no chain [lrange $loose 0 4]"
verdict $enable_ok scan_enable "every scan enable driven from scan_en"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
