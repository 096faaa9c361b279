# ============================================================================
# hold.tcl  Hold delay cells placed by script
# ============================================================================

# The resizer's hold repair did not finish on the top in either parasitics
# mode, since it re-times the whole design for each buffer. Here every
# failing endpoint gets delay cells in front of its pin in one pass, sized
# from its slack, and only where its setup slack at SS can pay for them.
# The slice uses the same cells for the shift mode's crossings into its
# ring_clk registers (route_repair.tcl), which the resizer's repair in the
# functional mode does not see.
# Delay cells with their delays at FF and SS (ps), driving one flop input
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_ff    {15 21 28 35}
set hold_ss    {28 39 51 64}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# One round: each endpoint below the margin gets the cell whose FF delay
# covers the miss best, and none where setup at SS would fall below the
# setup margin
proc hold_misses {hold_margin} {
    # Path ends go stale once the timer searches again, for a setup slack or
    # after an edit, and reading one then crashes it (signal 11 in
    # getProperty), so each endpoint and its hold slack are read first
    set endpoints {}
    set seen      {}
    set skipped   0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
        set pin  [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[get_property $pin is_port]} {
            incr skipped
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            incr skipped
            continue
        }
        lappend endpoints [list $pin [get_property $path slack]]
    }
    return [list $endpoints $seen $skipped]
}

# The hold misses of one mode, by pin name, for a session of another mode
proc write_hold_misses {hold_margin file} {
    lassign [hold_misses $hold_margin] endpoints seen skipped
    set handle [open $file w]
    foreach endpoint $endpoints {
        puts $handle [list [get_full_name [lindex $endpoint 0]] [lindex $endpoint 1]]
    }
    close $handle
    puts [format "hold misses: %d endpoints below %.1f ps written to %s" [llength $endpoints] $hold_margin [file tail $file]]
}

# The misses of another mode (pin name and slack there) join this mode's, at
# the worse slack of the two, and every cell still keeps this mode's setup
proc insert_hold_cells {hold_margin setup_margin prefix {extra {}}} {
    lassign [hold_misses $hold_margin] endpoints seen skipped
    set index [dict create]
    set position 0
    foreach endpoint $endpoints {
        dict set index [get_full_name [lindex $endpoint 0]] $position
        incr position
    }
    set joined 0
    foreach entry $extra {
        lassign $entry name slack
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "hold: the pin $name of the other mode's misses is not in the design"
        }
        if {[dict exists $index $name]} {
            set position [dict get $index $name]
            set old [lindex $endpoints $position 1]
            lset endpoints $position 1 [expr {min($old, $slack)}]
        } else {
            dict set index $name [llength $endpoints]
            lappend endpoints [list $pin $slack]
            dict set seen $name 1
            incr joined
        }
    }
    if {[llength $extra]} {
        puts [format "hold round %s: %d misses of the other mode, %d of them on pins that this mode passes" \
            $prefix [llength $extra] $joined]
    }
    return [place_hold_cells $endpoints $hold_margin $setup_margin $prefix $skipped]
}

# Delay cells in front of the listed endpoints (pin and hold slack), each
# needing the margin less its slack, while setup at SS keeps its own margin
proc place_hold_cells {endpoints hold_margin setup_margin prefix {skipped 0}} {
    set seen [dict create]
    foreach endpoint $endpoints {
        dict set seen [get_full_name [lindex $endpoint 0]] 1
    }
    # A pin that no setup path reaches (a scan input in the functional
    # mode) has all the room there is
    set endpoints [lmap endpoint $endpoints {
        set setup [get_property [lindex $endpoint 0] slack_max]
        if {![string is double -strict $setup] || $setup > 1e6} {
            set setup 1e6
        }
        list {*}$endpoint $setup
    }]

    # With global route parasitics, every insert_buffer routed its nets
    # again (30 minutes into the first round on the top, still inserting), so
    # a stage may have the cells inserted on placement parasitics instead
    if {[info exists ::hold_insert_parasitics]} {
        estimate_parasitics $::hold_insert_parasitics
    }

    # Endpoints on one net share a cell: the eight parser registers behind
    # each header input took 4,096 of the 12,723 cells that top_route_5's
    # routed top asked for, one each, where 512 would do
    # A shared cell drives at most hold_share endpoints: in the ECO of run
    # top_n one HB4xp67 drove 24 write data pins of the ring register file
    # (21.2 fF) at 402 ps of slew at SS, and 73 such pins stayed over the
    # 320 ps limit on the routed top, since the ECO's slew repair judged them
    # on estimated wires
    set groups [dict create]
    foreach endpoint $endpoints {
        lassign $endpoint pin slack setup
        set net  [[sta::sta_to_db_pin $pin] getNet]
        set key  [$net getName]
        set part 0
        while {[dict exists $groups [list $key $part]] && [llength [dict get $groups [list $key $part]]] >= $::hold_share} {
            incr part
        }
        dict lappend groups [list $key $part] $endpoint
    }

    set inserted 0
    set no_room  0
    set shared   0
    set chains   0
    dict for {net_name members} $groups {
        set need  -1e9
        set setup 1e9
        set pins  {}
        foreach endpoint $members {
            lassign $endpoint pin slack pin_setup
            set need  [expr {max($need, $hold_margin - $slack)}]
            set setup [expr {min($setup, $pin_setup)}]
            lappend pins $pin
        }
        # A chain of cells where one does not cover the miss: in run clean_2
        # the shift misses into the parse table registers reached -62.7 ps
        # at FF on the routed top, one HB4xp67 gives about 35 ps, and the
        # top missed by 35.9 ps after its ECO (record_top_10). Each further
        # cell drives the input of the one before, while setup at SS keeps
        # its margin, up to hold_chain cells.
        set load_pins $pins
        set left      $need
        set room      $setup
        set chain     0
        while {$left > 0 && $chain < $::hold_chain} {
            set choice ""
            foreach cell $::hold_cells ff $::hold_ff ss $::hold_ss {
                if {$room - $ss < $setup_margin} break
                set choice [list $cell $ff $ss]
                if {$ff >= $left} break
            }
            if {$choice eq ""} break
            lassign $choice cell ff ss
            insert_buffer -buffer_cell $cell -load_pins $load_pins -location [pin_location [lindex $pins 0]] \
                -buffer_name ${prefix}_$::hold_index
            incr ::hold_index
            incr inserted
            incr chain
            # The new cell drives the load pins; the next one goes in front of
            # its input
            set driver ""
            foreach iterm [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ne $cell} {
                error "hold: no new $cell in front of [get_full_name [lindex $load_pins 0]]"
            }
            set load_pins [get_pins [$driver getName]/A]
            set left [expr {$left - $ff}]
            set room [expr {$room - $ss}]
        }
        if {$chain == 0} {
            incr no_room [llength $pins]
            continue
        }
        if {$chain > 1} {
            incr chains
        }
        if {[llength $pins] > 1} {
            incr shared [llength $pins]
        }
    }
    puts [format "hold round %s: %d endpoints on %d nets, %d shared a cell" \
        $prefix [llength $endpoints] [dict size $groups] $shared]
    puts [format "hold round %s: %d endpoints below %.1f ps, %d cells inserted (%d chains of more than one), %d without setup room, %d block or port pins" \
        $prefix [dict size $seen] $hold_margin $inserted $chains $no_room $skipped]
    return $inserted
}
set hold_index 0
set hold_share 8
set hold_chain 3
