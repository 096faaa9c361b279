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
# End regions budgeted for about 5:2 on the slice rows (605.2 x 241.9 um).
# The port buffer strips are sized for their buffers.
set west_region       103.248
set east_region       25.056
set strip_utilization 0.45

# ----------------------------------------------------------------------------
# Regions, by register name
# ----------------------------------------------------------------------------
# Every other register of the top belongs to the west region. The merge
# strip runs the height of the die at the east side of the west region: the
# spine trunk starts at its middle, where the middle channel meets it, and
# the hop's vectors reach it over the height of both slice rows.
set merge_pattern    {u_merge* sp_vec* sp_valid* sp_recirc* merge_rst_n* u_recirc_buffer* hop_credit*}
set east_pattern     {u_recirc_skid* recirc_ready* recirc_rst_n* hop_vec* hop_valid*}
set merge_box        {width 30.0}

# ----------------------------------------------------------------------------
# Macros and taps
# ----------------------------------------------------------------------------
set macro_halo       1.0
set tap_distance     25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M6 straps over the slices carry each slice's current to the M7 straps.
# At 0.288 um every 10.8 um, the top's drop reached 4.06% on VDD (run alone
# on top_route_5), and its largest currents, 10 mA each, ran through the M6
# to M7 vias of one M6 strap a slice: twice the width and twice the count
# give the current four times the metal and cuts.
set strap_m6   {width 0.576 spacing 0.096 pitch 5.4 offset 2.16}
set strap_m7   {width 0.544 spacing 0.128 pitch 10.8 offset 5.4}
set cut_m6_m7  {0.078 0.078}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The spine and the hop cross the slices on M6 and M7; M8 and up belong to
# the chip
set top_layer  M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The merge box of top_route_5 was placed at up to 0.74 of its area and
# routed with 12,043 markers; the west region holds its cells at 28% of its
# area, so the target leaves them room to spread
set place_density 0.50
# The common floorplan reports the area at this utilization; the top's
# outline itself follows the slices
set utilization   0.50
set buffer_master BUFx2_ASAP7_75t_R
# Spine and hop repeaters, about one every slice pitch (115.8 um)
set repeater_cell BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 4 pass through the slices' chains of the same number, chains 5
# to 9 hold the top's own flops
set scan_chains       {5 clk 6 clk 7 clk 8 clk 9 ring_clk}
set slice_scan_chains {0 1 2 3 4}
