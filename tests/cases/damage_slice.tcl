# ============================================================================
# damage_slice.tcl  Placed slice with floorplan and scan faults
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# One register file mirrored
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

# One write data gate moved into the channel of the column to the west
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *col1* [$inst getName]]} continue
    set terms [[[$inst findITerm {wdata_in[0]}] getNet] getITerms]
    foreach term $terms {
        if {[$term isOutputSignal]} {
            set gate [$term getInst]
            lassign [$gate getLocation] x y
            $gate setLocation [expr {$x - 18360}] $y
        }
    }
    break
}

# One read data pin moved from the north edge to the south edge
set bterm [$block findBTerm {me_rd_data[0]}]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x     [$box xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 192
$pin setPlacementStatus PLACED

# One scan input cut, which breaks its chain and leaves flops off every chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
            break
        }
    }
}

write_db $::env(DAMAGED)
