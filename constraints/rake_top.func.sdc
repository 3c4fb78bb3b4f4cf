# Top, functional mode

# Clock clk
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock clk_ring
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.26 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Crossings between clk and clk_ring
# The two clocks are asynchronous. Ring transfers cross by a request and an
# acknowledge through two-flop synchronizers, with address, data and read data
# held stable until the other side has seen the handshake. Each crossing is
# bounded to one clk period, so that held data settles before the synchronized
# request or acknowledge can use it, and the hold check is dropped because the
# two clocks have no phase relation.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift and test mode are off in functional operation, as the interface
# specification requires, so the scan multiplexers and the reset bypass pass
# functional data only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port loads and drivers
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.060 [get_ports {llr_valid* llr_data*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival clk_ring]

# West edge: symbol streams from the despreader
set_input_delay {*}$outside -max 3.5 [get_ports {sym_valid* sym_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sym_valid* sym_data*}]

# East edge: LLR streams to the HARQ buffer
set_output_delay {*}$outside -max 4.3 [get_ports {llr_valid* llr_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {llr_valid* llr_data*}]

# North edge: register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Resets
# rst_n and rst_ring_n are asserted asynchronously and released through the
# top's and each slice's own synchronizers. Each is bounded to one period of
# the faster clock and has no hold check, because its edges have no phase
# relation to either clock.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# South edge: scan
# With scan_en at 0 the scan ports are static, held by the tester, but the
# scan flops' test input checks stay active in the cell models. The ports are
# timed against clk with a nominal 1 ns outside, and the shift mode holds
# them to the tester's budget.
set_input_delay {*}$outside -max 1.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
