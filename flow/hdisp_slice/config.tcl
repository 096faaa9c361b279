# ============================================================================
# config.tcl  Floorplan and placement settings of hdisp_slice
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set utilization     0.52
set core_margin     1.08
set column_count    5
set channel_width   10.0
# Narrow side margins make the slice taller at the same area, and the bands
# need that height for the east-west wiring of the crossbar.
set band_margin_x   5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master    fakeregfile_64x64
set macro_halo      1.0
# Bank and column of each register file, taken from its instance name
set macro_pattern   {bank(\d)_col(\d)}
set macro_orient    R0
# The spine band holds the input register, crossbar and allocator, more than
# the match-engine band, so the stack stands north of the middle.
set stack_lift      4.32

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance    25.0
set short_row       14.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
set eco_room        {16.2 5.4}
set eco_density     30
set scan_chains     {0 clk 1 clk 2 clk 3 clk 4 ring_clk}
set port_buffer     BUFx2_ASAP7_75t_R
