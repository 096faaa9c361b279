# ============================================================================
# hdisp_slice.func.sdc  Slice constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period  943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# The flow sets clock_tree_built before sourcing this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift has its own file, so the scan enable is held inactive here
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# The timing views are written without drivers, because write_timing_model
# counts the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]
set_load  5 [get_ports -filter "direction == output" me_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Spine and core reset
set spine_in [get_ports {sp_valid sp_recirc sp_vec[*] rst_n}]
set_input_delay {*}$core -max 550 $spine_in
set_input_delay {*}$core -min   0 $spine_in

# Credits
set credit_out [get_ports {crd_new crd_rec}]
set_output_delay {*}$core -max 550 $credit_out
set_output_delay {*}$core -min   0 $credit_out

# Match-engine links
set link_in  [get_ports -filter "direction == input"  me_*]
set link_out [get_ports -filter "direction == output" me_*]
set_input_delay  {*}$core -max 430 $link_in
set_input_delay  {*}$core -min   0 $link_in
set_output_delay {*}$core -max 430 $link_out
set_output_delay {*}$core -min   0 $link_out

# Ring and ring reset
set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 2000 $ring_in
set_input_delay  {*}$ring -min    0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min    0 $ring_out

# Scan chains outside shift
# The chains carry no data in this mode, but their ends are register pins of
# the chain's clock, so they get 40% of that clock's period.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set ring_scan [get_ports {scan_in[4]}]
set_input_delay  {*}$core -max  378 $core_scan
set_input_delay  {*}$core -min    0 $core_scan
set_input_delay  {*}$ring -max 1600 $ring_scan
set_input_delay  {*}$ring -min    0 $ring_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan [get_ports {scan_out[4]}]
set_output_delay {*}$core -max  378 $core_scan
set_output_delay {*}$core -min    0 $core_scan
set_output_delay {*}$ring -max 1600 $ring_scan
set_output_delay {*}$ring -min    0 $ring_scan

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The ring request and the ring reset enter clk through two-flop
# synchronizers. The address and write data that the request qualifies are
# launched at least one ring period before it and held while it is pending,
# so one ring period bounds them, the register read mux behind the address
# included.
set_max_delay 4000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer's first stage resolves any arrival, and the held data does
# not change while its request is pending, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The acknowledge returns through a two-flop synchronizer in ring_clk. The
# status and read data that it qualifies are launched on the same edge and
# held until the request falls, and the ring samples them two ring edges
# later at the earliest, so one core period bounds them with room to spare.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The acknowledge synchronizer resolves any arrival, and the read data is held
# until the acknowledge is seen, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
