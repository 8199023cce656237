# Top constraints, functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Mode
# The block is out of test in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan flops and clock muxes take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside shift mode.
set_case_analysis 0 [get_ports scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Lane ports
set lane_inputs [get_ports {op_valid[*] op_data[*] op_index[*]}]
set lane_outputs [get_ports {op_ready[*] res_valid[*] res_data[*]}]
set_input_delay {*}$core -max 450 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 500 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Scan ports
# With scan_en at 0 no scan input is selected and the tester reads no scan
# output, so the scan ports carry no data in this mode. They keep a core_clk
# budget of 100 ps only so that every port stays constrained and keeps its
# hold check.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Resets
# core_rst_n is asynchronous and meets only its synchronizer, so its path is
# bounded to one core_clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous and meets only its synchronizer, so it gets the
# same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# Configuration crossing
# ring_clk and core_clk are asynchronous. The held data and the handshake are
# bounded to one core_clk period, and their hold checks are dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge back into ring_clk gets the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
