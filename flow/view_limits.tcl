# ============================================================================
# view_limits.tcl  Input slew limit of a written timing view
# ============================================================================

# write_timing_model states no maximum transition at a view's input pins, so
# the level above saw no limit at a slice pin, and the resizer left the core
# reset leaf's 123.7 fF wire to slice 7 unrepeated: 2.3 ns of slew there, and
# -996.5 ps of setup in the flat analysis of run clean_1. Each data input of
# the view gets the slice's input slew budget, which the level above must
# meet and sign-off then checks; the clock inputs keep the clock limits.
proc limit_input_slew {lib_file limit skip_pins} {
    set handle [open $lib_file]
    set lines  [split [read $handle] \n]
    close $handle

    set out   {}
    set pin   ""
    set count 0
    foreach line $lines {
        lappend out $line
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
            continue
        }
        if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
            if {$pin ni $skip_pins} {
                lappend out "${indent}max_transition : $limit;"
                incr count
            }
            set pin ""
        }
    }
    if {$count == 0} {
        error "limit_input_slew: no input pin found in $lib_file"
    }
    set handle [open $lib_file w]
    puts -nonewline $handle [join $out \n]
    close $handle
    puts "view limits: max_transition $limit on $count input pins of [file tail $lib_file]"
    return $count
}
