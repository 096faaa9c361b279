# ============================================================================
# tree_guides.tcl  Route guides of their own for the slices' ring_clk H-tree
# ============================================================================
# In run top_r the ring H-tree's routed wires wandered: its western leaves
# ran 110 um on M3 up and down the channel between the slice columns, and
# its legs took M4 for up to 136 um, so that the slices' ring_clk pins came
# 48 to 63 ps after their clk pins at SS, and flat timing in shift mode
# missed hold inside the slices by 124.7 ps at FF. Raising the clock layers
# to M5 for an incremental global route left those nets on their old guides
# (run top_s). lay_tree_guides takes the wires and guides of the nets that
# match a pattern off and lays guides of its own: each leg along M6 at its
# driver's row, each drop along M7 at its load's column, and every layer at
# each pin for the vias. The detailed route then keeps them on M6 and M7.

# The gcell boundaries around a span, one gcell wider at each side
proc snap {values lo hi} {
    set first [lindex $values 0]
    set last  [lindex $values end]
    foreach value $values {
        if {$value <= $lo} { set first $value }
    }
    foreach value [lreverse $values] {
        if {$value > $hi} { set last $value }
    }
    set index [lsearch -exact $values $first]
    set first [lindex $values [expr {max(0, $index - 1)}]]
    set index [lsearch -exact $values $last]
    set last  [lindex $values [expr {min([llength $values] - 1, $index + 1)}]]
    return [list $first $last]
}

proc add_guide {net layer x0 y0 x1 y1} {
    lassign [snap $::tree_grid_x [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] gx0 gx1
    lassign [snap $::tree_grid_y [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]] gy0 gy1
    set rect [odb::Rect]
    $rect init $gx0 $gy0 $gx1 $gy1
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer $rect false
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lay_tree_guides {pattern} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set ::tree_grid_x [$grid getGridX]
    set ::tree_grid_y [$grid getGridY]
    set nets {}
    foreach net [$block getNets] {
        if {[regexp $pattern [$net getName]]} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        error "tree guides: no net matches $pattern"
    }
    foreach net $nets {
        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            error "tree guides: [$net getName] has no driver or no load"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        lassign [pin_center $driver] dx dy
        foreach iterm [concat [list $driver] $loads] {
            lassign [pin_center $iterm] px py
            foreach layer {M1 M2 M3 M4 M5 M6 M7} {
                add_guide $net $layer $px $py $px $py
            }
        }
        foreach iterm $loads {
            lassign [pin_center $iterm] lx ly
            add_guide $net M6 $dx $dy $lx $dy
            add_guide $net M7 $lx $dy $lx $ly
        }
        puts [format "tree guides: %-28s %d loads, %d guides" [$net getName] [llength $loads] [llength [$net getGuides]]]
    }
    return $nets
}

# Lengths by layer of a routed net, in um
proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last  ""
    set layer ""
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
            continue
        }
        if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
            continue
        }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    set result [dict create]
    dict for {layer length} $lengths {
        dict set result $layer [format %.1f [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
    return $result
}

# Arrival of the clock at each slice's clk and ring_clk pins at a corner, as
# the earliest path there (the latest unconstrained path to a slice pin ran
# through other logic in run top_t and read 849.6 ps for a clk pin)
proc slice_clock_pins {corner} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::slice_master} continue
        set line [$inst getName]
        foreach port {clk ring_clk} {
            set path [lindex [find_timing_paths -corner $corner -to [get_pins [$inst getName]/$port] \
                -path_delay min -unconstrained] 0]
            append line [format " %s %.1f" $port [sta::time_sta_ui [$path data_arrival_time]]]
        }
        lappend lines $line
    }
    return $lines
}
