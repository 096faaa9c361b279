# ============================================================================
# scan_swap.tcl  Plain flops to mux-scan flops
# ============================================================================

source [file dirname [file normalize [info script]]]/open.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# scan_replace crashes on this kit, so each DFFHQN or DFFLQN becomes the
# SDFH or SDFL of the same drive and flavour. Both have the same QN, and the
# scan input stays open until the chains are stitched after placement.
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "no scan_en net in $design"
}

# swapMaster needs equal terminals, so each flop is built again under its
# own name with the scan master.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
}

puts "scan swap: $swapped flops swapped"
if {[llength $kept]} {
    error "flops without a scan twin: [join $kept {, }]"
}

write_stage 1_scan
