# ============================================================================
# platform.tcl  ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
# LVT comes first, so flops, ties and clock buffers are LVT
set vt_flavours {L R SL}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------
# SS 0.63 V 100 C for setup, FF 0.77 V 25 C for hold
set corner_files {ss SS ff FF tt TT}

proc corner_libs {corner} {
    global lib_dir vt_flavours
    set kit_corner [dict get $::corner_files $corner]
    set libs {}
    foreach vt $vt_flavours {
        set tag ${vt}VT
        lappend libs \
            $lib_dir/asap7sc7p5t_INVBUF_${tag}_${kit_corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${tag}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${tag}_${kit_corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${tag}_${kit_corner}_nldm_220123.lib
    }
    return $libs
}

# The register file ships one typical view, used at every corner
set macro_names {fakeregfile_64x64}
set macro_libs  [list $lib_dir/fakeregfile_64x64.lib]
set macro_lefs  [list $lef_dir/fakeregfile_64x64.lef]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set site_name asap7sc7p5t

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan cells and clock gates are placed on
# purpose, never by mapping.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tie_high  {TIEHIx1_ASAP7_75t_L H}
set tie_low   {TIELOx1_ASAP7_75t_L L}
set min_buf   {BUFx2_ASAP7_75t_L A Y}
set tap_cell  TAPCELL_ASAP7_75t_L
set flop_lib  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set bottom_layer    M1
set top_layer       M5
set pin_layer_x     M5
set pin_layer_y     M4
