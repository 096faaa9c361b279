# ============================================================================
# columns.tcl  Column logic fenced into its own pin channel
# ============================================================================

# On M1 to M5 nothing crosses a stack from east to west, since the macros
# block M2 and M4 and M5 runs north to south. A cell that serves a macro
# from the wrong channel, or band logic in a channel, detours round the
# 56 um stack. The logic of each column is fenced into its channel for
# global placement, which also keeps every other cell out of the channels.
proc is_flop {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Gates between a macro input and the flops that feed it
proc cone_in {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_flop $inst]} continue
        lappend found $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[cone_in [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Gates between a macro output and the flops that it feeds
proc cone_out {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [is_flop $inst]} continue
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[cone_out [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Members of each column
# ----------------------------------------------------------------------------
# Write data and mask gates, the read mux and the per-column copies of the
# bank selects. Address and enable nets are shared by a whole bank and stay
# with the bands.
set members {}
set macro_west {}
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    regexp $macro_pattern [string map {\\ {}} [$inst getName]] -> bank column
    set box [$inst getBBox]
    dict set macro_west $column [$box xMin]
    dict lappend macro_rows $column [$box yMin] [$box yMax]
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[string match wdata_in* $pin] || [string match wmask_in* $pin]} {
            set cells [cone_in [$term getNet] 3]
        } elseif {[string match rdata_out* $pin]} {
            set cells [cone_out [$term getNet] 2]
        } else {
            continue
        }
        foreach cell $cells {
            dict set members $column $cell 1
        }
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_macro\[(\d)\]\.take_spine_reg$} $name -> column] ||
        [regexp {g_column\[(\d)\]\.read_bank_reg$} $name -> column]} {
        dict set members $column $inst 1
    }
}

# A gate claimed by two columns belongs to neither
set owner {}
dict for {column cells} $members {
    foreach cell [dict keys $cells] {
        dict lappend owner $cell $column
    }
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# gpl places a group on its own only when a power domain names it, so each
# fence is one. Both go again after global placement.
set dbu       [$block getDbUnitsPerMicron]
set halo      [expr {round($macro_halo * $dbu)}]
set channel   [expr {round($channel_width * $dbu)}]
set fenced 0
dict for {column west} $macro_west {
    set rows [lsort -integer [dict get $macro_rows $column]]
    set fence_low [lindex $rows 0]
    set fence_top [lindex $rows end]
    set region [odb::dbRegion_create $block "column_$column"]
    odb::dbBox_create $region [expr {$west - $channel + $halo}] $fence_low [expr {$west - $halo}] $fence_top
    set group [odb::dbGroup_create $region "column_$column"]
    set domain [odb::dbPowerDomain_create $block "column_$column"]
    $domain setGroup $group
    set count 0
    set area 0.0
    dict for {cell columns} $owner {
        if {[llength $columns] != 1 || [lindex $columns 0] != $column} continue
        $group addInst $cell
        set master [$cell getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    incr fenced $count
    puts [format "columns: column %d fences %d cells, %.1f um2" $column $count $area]
}
set shared 0
dict for {cell columns} $owner {
    if {[llength $columns] > 1} {
        incr shared
    }
}
puts "columns: $fenced cells fenced, $shared shared by columns and left free"
