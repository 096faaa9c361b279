# ============================================================================
# ir_spread.tcl  Static drop of the top with each slice's current spread
# ============================================================================
# The sign-off command's drop analysis of the top loads each slice as one
# instance, and the solver feeds that instance's current into its supply
# pins at one point each, at the middle of each 108.6 um M5 pin. The whole
# slice's current then enters the top's grid through the two M6 straps next
# to that point (runs/top_closure.rst, section 15). In the slice, the
# current enters its M5 straps along their whole length, over the rails'
# via stacks. This check keeps the sign-off analysis as it is (resistances,
# sources on the top's M7 pins, the instances' power from the sign-off run)
# and cuts each slice supply pin into pieces of PIECE_UM, one pin a piece,
# so that the slice's current enters along its pins. PIECE_UM = 0 leaves
# the pins whole, which is the sign-off command's model.
#
# Inputs (environment):
#   TOP_ODB      routed top database
#   NET          VDD or VSS
#   SLICE_POWER  the slice's sign-off report.json (power_mw)
#   TOP_POWER    the top's sign-off power/instances.tsv
#   PIECE_UM     length of a pin piece in um, 0 for whole pins
#   OUT_DIR      folder for the voltage and current files
# Output: a line 'IR_SPREAD NET PIECE_UM pieces' and the solver's report.

proc stop {message} {
    puts "IR_SPREAD ERROR: $message"
    exit 1
}

foreach name {TOP_ODB NET SLICE_POWER TOP_POWER PIECE_UM OUT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach name {TOP_ODB SLICE_POWER TOP_POWER} {
    if {![file readable $::env($name)]} { stop "no file $::env($name)" }
}
set net_name $::env(NET)
set piece_um $::env(PIECE_UM)
file mkdir $::env(OUT_DIR)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set report [open $::env(SLICE_POWER)]
set text [read $report]
close $report
if {![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> slice_mw]} {
    stop "no power_mw in $::env(SLICE_POWER)"
}

set watts [dict create]
set table [open $::env(TOP_POWER)]
gets $table header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    stop "unexpected header in $::env(TOP_POWER): $header"
}
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        stop "unparsed line in $::env(TOP_POWER): $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $table
if {[dict size $watts] == 0} { stop "no instance in $::env(TOP_POWER)" }

# ----------------------------------------------------------------------------
# Database, resistances and supplies as the sign-off analysis sets them
# ----------------------------------------------------------------------------
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $net_name]
if {$net eq "NULL"} { stop "no net $net_name" }

set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
foreach {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set slices 0
set loaded 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "hdisp_slice"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$slice_mw / 1000.0}]
        incr slices
    } elseif {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr loaded
    }
}
if {$slices != 8} { stop "$slices slice instances, expected 8" }
puts "ir_spread: 8 slices at $slice_mw mW each, $loaded top instances from the sign-off power"

# ----------------------------------------------------------------------------
# Slice supply pins in pieces
# ----------------------------------------------------------------------------
# The whole pin stays in the abstract, and the pieces are added to its
# terminal as pins of their own
set master [[ord::get_db] findMaster hdisp_slice]
set pieces 0
if {$piece_um > 0} {
    set step [expr {int(round($piece_um * [$block getDbUnitsPerMicron]))}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach entry $boxes {
            lassign $entry layer x0 y0 x1 y1
            for {set y $y0} {$y < $y1} {incr y $step} {
                set mpin [odb::dbMPin_create $mterm]
                odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
                incr pieces
            }
        }
    }
    if {$pieces == 0} { stop "no supply pin pieces on hdisp_slice" }
}
puts "IR_SPREAD $net_name $piece_um $pieces"

# ----------------------------------------------------------------------------
# Sources on the top's M7 pins, as the sign-off analysis feeds them
# ----------------------------------------------------------------------------
set sources {}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_create $wire {*}$shape STRIPE
            if {[$layer getName] eq "M7"} { lappend sources $shape }
        }
        odb::dbBPin_destroy $pin
    }
}
if {[llength $sources] == 0} { stop "no M7 pin on $net_name" }
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach shape $sources { odb::dbBox_create $pin {*}$shape }
$pin setPlacementStatus FIRM
puts "ir_spread: [llength $sources] M7 source shapes"

analyze_power_grid -net $net_name -voltage_file $::env(OUT_DIR)/$net_name.voltage.csv
