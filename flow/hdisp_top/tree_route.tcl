# ============================================================================
# tree_route.tcl  The slices' ring_clk H-tree routed again on M6 and M7
# ============================================================================
# A stage on a routed top: the nets that TREE_PATTERN names get guides of
# their own (tree_guides.tcl), every wire is taken off and the whole top is
# routed again from its guides, since an incremental detailed route on the
# routed top stops with DRT-1231 on a pin that nothing touched
# (u_recirc_skid.entry[259]_reg/SE on top_r, as in top_r's ECO). It writes
# the routed database, extracts it, and prints the slices' clock pin
# arrivals and the nets' lengths by layer.

source [file dirname [file dirname [file normalize [info script]]]]/open.tcl
source $flow_dir/views.tcl
source $flow_dir/extract.tcl
source $level_dir/config.tcl
source $level_dir/tree_guides.tcl

set ::clock_tree_built 1
set in_odb  [expr {[info exists ::env(TREE_IN)] ? $::env(TREE_IN) : "$build_dir/6_2_repair.odb"}]
set out     [expr {[info exists ::env(TREE_OUT)] ? $::env(TREE_OUT) : "6_2_trees"}]
set pattern [expr {[info exists ::env(TREE_PATTERN)] ? $::env(TREE_PATTERN) : {^net_(ring_slices|ring_clk_slices)}}]
set reports $build_dir/reports

open_stage $in_odb
read_block_views
set block [ord::get_db_block]
set nets [lay_tree_guides $pattern]

set freed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
}
puts "tree_route: every wire taken off ($freed nets), the whole top routed from its guides"

set passes {}
if {[info exists ::env(TREE_DR_PASSES)] && $::env(TREE_DR_PASSES) ne ""} {
    set passes [list -droute_end_iter $::env(TREE_DR_PASSES)]
}
detailed_route -output_drc $reports/${out}_drc.rpt -verbose 1 {*}$passes
foreach net $nets {
    puts "tree_route: [$net getName] routed [wire_lengths $net] um"
}
write_stage $out

extract_routed $build_dir/$out.spef
foreach corner {ss ff} {
    foreach line [slice_clock_pins $corner] {
        puts "tree_route: $corner $line"
    }
}
