# ============================================================================
# hdisp_top.func.sdc  Top-level constraints, functional mode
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load  5 [get_ports -filter "direction == output" me*_*]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Header interface
set header_in  [get_ports -filter "direction == input"  hdr_*]
set header_out [get_ports -filter "direction == output" hdr_*]
set_input_delay  {*}$core -max 470 $header_in
set_input_delay  {*}$core -min   0 $header_in
set_output_delay {*}$core -max 470 $header_out
set_output_delay {*}$core -min   0 $header_out

# Recirculation
set recirc_in  [get_ports -filter "direction == input"  recirc_*]
set recirc_out [get_ports -filter "direction == output" recirc_*]
set_input_delay  {*}$core -max 500 $recirc_in
set_input_delay  {*}$core -min   0 $recirc_in
set_output_delay {*}$core -max 500 $recirc_out
set_output_delay {*}$core -min   0 $recirc_out

# Match-engine links
set link_in  [get_ports -filter "direction == input"  me*_*]
set link_out [get_ports -filter "direction == output" me*_*]
set_input_delay  {*}$core -max 380 $link_in
set_input_delay  {*}$core -min   0 $link_in
set_output_delay {*}$core -max 380 $link_out
set_output_delay {*}$core -min   0 $link_out

# Ring
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 1600 $ring_in
set_input_delay  {*}$ring -min    0 $ring_in
set_output_delay {*}$ring -max 1600 $ring_out
set_output_delay {*}$ring -min    0 $ring_out

# Scan chains outside shift
# The chains carry no data in this mode, but their ends are register pins of
# the chain's clock, so they get 40% of that clock's period.
set core_chains {0 1 2 3 5 6 7 8}
set ring_chains {4 9}
foreach chain $core_chains {
    set_input_delay  {*}$core -max 378 [get_ports scan_in[$chain]]
    set_input_delay  {*}$core -min   0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core -max 378 [get_ports scan_out[$chain]]
    set_output_delay {*}$core -min   0 [get_ports scan_out[$chain]]
}
foreach chain $ring_chains {
    set_input_delay  {*}$ring -max 1600 [get_ports scan_in[$chain]]
    set_input_delay  {*}$ring -min    0 [get_ports scan_in[$chain]]
    set_output_delay {*}$ring -max 1600 [get_ports scan_out[$chain]]
    set_output_delay {*}$ring -min    0 [get_ports scan_out[$chain]]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous at the pin and reaches only the first stage of the
# core reset synchronizer. Its wire is bounded to one core period, so release
# comes within the one-edge spread stated at the pins.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves any arrival, so hold is not checked
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise reaches only the first stage of the ring reset
# synchronizer, and is bounded to one ring period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer resolves any arrival, so hold is not checked
set_false_path -hold -from [get_ports ring_rst_n]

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
