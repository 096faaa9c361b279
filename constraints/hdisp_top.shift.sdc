# ============================================================================
# hdisp_top.shift.sdc  Top-level constraints, scan shift mode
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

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

# Functional interfaces
set functional_in  [get_ports -filter "direction == input"  {hdr_* recirc_* me*_* ring_in_*}]
set functional_out [get_ports -filter "direction == output" {hdr_* recirc_* me*_* ring_out_*}]
set_input_delay  {*}$shift -max 4000 $functional_in
set_input_delay  {*}$shift -min    0 $functional_in
set_output_delay {*}$shift -max 4000 $functional_out
set_output_delay {*}$shift -min    0 $functional_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous at the pin and reaches only the first stage of the
# core reset synchronizer. Its wire is bounded to one core period, as in the
# functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival, so hold is not checked
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise reaches only the first stage of the ring reset
# synchronizer, and is bounded to one ring period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer resolves any arrival, so hold is not checked
set_false_path -hold -from [get_ports ring_rst_n]
