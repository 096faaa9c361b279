# ============================================================================
# config.tcl  Floorplan and placement settings of hdisp_top
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set slice_master     hdisp_slice
set slices_per_row   4
set slice_channel    12.0
set middle_channel   12.0
set core_margin      1.08
# The west and east regions are sized for their logic at this utilization,
# and the port buffer strips for their buffers
set edge_utilization  0.50
set strip_utilization 0.45

# ----------------------------------------------------------------------------
# Regions, by register name
# ----------------------------------------------------------------------------
# Every other register of the top belongs to the west region
set middle_pattern   {u_merge* sp_vec* sp_valid* sp_recirc* merge_rst_n*}
set east_pattern     {u_recirc_skid* recirc_ready*}

# ----------------------------------------------------------------------------
# Macros and taps
# ----------------------------------------------------------------------------
set macro_halo       1.0
set tap_distance     25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set strap_m6   {width 0.288 spacing 0.096 pitch 10.8 offset 2.16}
set strap_m7   {width 0.544 spacing 0.128 pitch 10.8 offset 5.4}
set strap_m8   {width 1.6   spacing 0.32  pitch 21.6 offset 4.32}
set strap_m9   {width 1.6   spacing 0.32  pitch 21.6 offset 10.8}
set cut_m6_m7  {0.078 0.078}
set cut_m8_m9  {0.114 0.114}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The spine crosses the slices on M6 and M7, and M8 and M9 carry supply only
set top_layer  M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
# The common floorplan reports the area at this utilization; the top's
# outline itself follows the slices
set utilization   0.50
set buffer_master BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 4 pass through the slices' chains of the same number, chains 5
# to 9 hold the top's own flops
set scan_chains       {5 clk 6 clk 7 clk 8 clk 9 ring_clk}
set slice_scan_chains {0 1 2 3 4}
