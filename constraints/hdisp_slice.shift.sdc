# ============================================================================
# hdisp_slice.shift.sdc  Slice constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The test clock controller drives both clock ports with the shift clock, so
# core and ring registers form one domain here.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# The flow sets clock_tree_built before sourcing this file again after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# The timing views are written without drivers, because write_timing_model
# counts the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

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
set shift [at_mean_arrival scan_clk]

# Scan enable and chains
set scan_in  [get_ports {scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$shift -max 4000 $scan_in
set_input_delay  {*}$shift -min    0 $scan_in
set_output_delay {*}$shift -max 4000 $scan_out
set_output_delay {*}$shift -min    0 $scan_out

# Functional interfaces and resets
set functional_in  [get_ports -filter "direction == input"  {sp_* me_* ring_in_* rst_n ring_rst_n}]
set functional_out [get_ports -filter "direction == output" {crd_* me_* ring_out_*}]
set_input_delay  {*}$shift -max 4000 $functional_in
set_input_delay  {*}$shift -min    0 $functional_in
set_output_delay {*}$shift -max 4000 $functional_out
set_output_delay {*}$shift -min    0 $functional_out
