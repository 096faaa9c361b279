# ============================================================================
# pins.tcl  Slice pins from the data flow
# ============================================================================

# Pins are spread evenly over a span of an edge, on the tracks of M5 (south
# and north) or M4 (west and east).
proc place_edge {edge names low high} {
    set die [ord::get_die_area]
    if {$edge in {south north}} {
        set layer M5
        set size  {0.024 0.192}
        set y     [expr {$edge eq "south" ? 0.096 : [lindex $die 3] - 0.096}]
    } else {
        set layer M4
        set size  {0.192 0.024}
        set x     [expr {$edge eq "west" ? 0.096 : [lindex $die 2] - 0.096}]
    }
    set track  0.048
    set offset 0.012
    set count  [llength $names]
    set step   [expr {max(1, int(($high - $low) / $count / $track)) * $track}]
    set start  [expr {($low + $high - ($count - 1) * $step) / 2}]
    set start  [expr {$offset + round(($start - $offset) / $track) * $track}]
    foreach name $names {
        if {$edge in {south north}} {
            set x $start
        } else {
            set y $start
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
            -force_to_die_boundary -placed_status
        set start [expr {$start + $step}]
    }
}

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set band_low  [expr {$core_margin + $band_margin_x}]
set die_top   [lindex [ord::get_die_area] 3]

# ----------------------------------------------------------------------------
# South: spine, credits and clock
# ----------------------------------------------------------------------------
# The vector runs west to east in bit order, as the spine carries it, and the
# clock and the controls sit at the middle.
set vec_bits [expr {[llength [get_ports {sp_vec[*]}]]}]
set half     [expr {$vec_bits / 2}]
set south    [concat [bus sp_vec 0 [expr {$half - 1}]] \
                  {sp_valid sp_recirc rst_n clk crd_new crd_rec} \
                  [bus sp_vec $half [expr {$vec_bits - 1}]]]
place_edge south $south $core_margin [expr {$core_margin + $core_width}]

# ----------------------------------------------------------------------------
# North: match-engine links
# ----------------------------------------------------------------------------
# Each column's 64 read and 64 write-back bits sit above that column
for {set column 0} {$column < $column_count} {incr column} {
    set low  [expr {$band_low + $column * $column_pitch}]
    set bits {}
    for {set i [expr {64 * $column}]} {$i < 64 * ($column + 1)} {incr i} {
        lappend bits "me_rd_data\[$i\]" "me_wb_data\[$i\]"
    }
    place_edge north $bits $low [expr {$low + $column_pitch}]
}

set controls [concat {me_rd_valid me_rd_ready} [bus me_rd_slot 0 6] \
                  {me_wb_valid me_wb_ready me_wb_release} [bus me_wb_slot 0 6]]
place_edge north $controls $core_margin $band_low

# ----------------------------------------------------------------------------
# West and east: ring and scan
# ----------------------------------------------------------------------------
set middle [expr {$die_top / 2}]
set west [concat {ring_clk ring_rst_n ring_in_valid} [bus ring_in_data 0 7] \
              {scan_en} [bus scan_in 0 4]]
place_edge west $west [expr {$middle - 6}] [expr {$middle + 6}]

set east [concat {ring_out_valid} [bus ring_out_data 0 7] [bus scan_out 0 4]]
place_edge east $east [expr {$middle - 6}] [expr {$middle + 6}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set loose {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$term getName]
    }
}
if {[llength $loose]} {
    error "ports without a place: [join $loose { }]"
}
