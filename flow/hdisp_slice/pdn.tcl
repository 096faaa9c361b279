# ============================================================================
# pdn.tcl  Slice grid from M1 to M5
# ============================================================================

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# M4 runs east to west like the M2 rails, and an M4 strap over or beside a
# rail blocks that rail's vias (PDN-0179), so the rails climb to the M5
# straps directly. The M5 straps are the supply pins, where the top lands.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars across the whole macro. The core's M5 straps
# run on over the macros and drop vias onto the bars. At a 5.4 um pitch a
# bar got one or two vias, and their resistance alone gave 1.10% of drop at
# a register file, so the straps stand 2.7 um apart.
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
