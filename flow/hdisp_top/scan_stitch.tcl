# ============================================================================
# scan_stitch.tcl  Top chains through the slices and over the top's flops
# ============================================================================

# ----------------------------------------------------------------------------
# Chains of the top's own flops
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Chains through the slices
# ----------------------------------------------------------------------------
# The chains snake from the west edge along the north row to the east and
# back along the south row, so each link between slices spans one channel
# or one slice.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices [list $inst {*}[centre $inst]]
    }
}
set slices [lsort -real -index 2 $slices]
set half   [expr {[llength $slices] / 2}]
set south  [lsort -real -decreasing -index 1 [lrange $slices 0 [expr {$half - 1}]]]
set north  [lsort -real -index 1 [lrange $slices $half end]]
set slice_order [lmap entry [concat $north $south] {lindex $entry 0}]
puts "slice order on the chains: [lmap inst $slice_order {$inst getName}]"

foreach chain $slice_scan_chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $slice_order {
        set input [$inst findITerm "scan_in\[$chain\]"]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm "scan_out\[$chain\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
    puts "scan chain $chain: through [llength $slice_order] slices"
}

# Tie cells that the RTL's tied scan inputs and outputs leave without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
