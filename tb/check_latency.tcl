#!/usr/bin/env tclsh
# ============================================================================
# check_latency.tcl  Write latency figure of the bench log
# ============================================================================

set limit 11

if {$argc != 1} {
    puts "usage: check_latency.tcl LOG"
    exit 2
}
set log [lindex $argv 0]

if {[catch {open $log} channel]} {
    puts "FAIL latency: $log not readable"
    exit 1
}
set figures {}
set bad_lines {}
set passed 0
while {[gets $channel line] >= 0} {
    if {$line eq "BENCH PASS"} {
        set passed 1
    }
    if {![string match "FIGURE latency_cycles*" $line]} continue
    if {[regexp {^FIGURE latency_cycles (\d+)$} $line -> cycles]} {
        lappend figures [scan $cycles %d]
    } else {
        lappend bad_lines $line
    }
}
close $channel

# The bench prints the worst slice of the run, and a log that holds more than
# one run is judged by its worst
if {[llength $bad_lines]} {
    puts "FAIL latency: unparsed line in $log: [lindex $bad_lines 0]"
    exit 1
}
if {![llength $figures]} {
    puts "FAIL latency: no FIGURE latency_cycles line in $log"
    exit 1
}
set worst [lindex [lsort -integer $figures] end]
if {$worst > $limit} {
    puts "FAIL latency: $worst cycles from the last header beat to the farthest slice's write, limit $limit"
    exit 1
}

# A run that stopped on an error may print a figure from the slices it saw
if {!$passed} {
    puts "FAIL latency: $worst cycles, but the run in $log did not end in BENCH PASS"
    exit 1
}
puts "PASS latency: $worst cycles from the last header beat to the farthest slice's write, limit $limit"
exit 0
