# Tile constraints, functional mode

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
# scan_clk is held low outside shift mode, so shift_clk stays low.
set_case_analysis 0 [get_ports shift_clk]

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

# Lane edge
set lane_inputs [get_ports {op_valid op_data[*] op_index[*]}]
set lane_outputs [get_ports {op_ready res_valid res_data[*]}]
# The lane inputs get 520 ps, the top's 450 ps budget plus its port buffer and
# wire (about 25 ps) and the derate on the top's 400 ps of tree to the tile's
# clock pin (about 40 ps), as the top's first trial tree showed.
set_input_delay {*}$core -max 520 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 530 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Beat links
set beat_inputs [get_ports {beat_in_data[*] ctl_res_valid ctl_colour_valid}]
set_input_delay {*}$core -max 500 $beat_inputs
set_input_delay {*}$core -min 0 $beat_inputs
set_output_delay {*}$core -max 700 [get_ports {beat_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {beat_out_data[*]}]

# Spine control
set launch_inputs [get_ports {ctl_launch ctl_open}]
set control_inputs [get_ports {ctl_mode_fw ctl_index_req ctl_index_sel core_rst_n}]
set control_outputs [get_ports {ctl_fw_present ctl_fw_match ctl_idle ctl_prefetch_loaded ctl_index_valid ctl_solve_done}]
set_input_delay {*}$core -max 700 $launch_inputs
set_input_delay {*}$core -min 0 $launch_inputs
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 700 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# Scan ports
# The chains pass through functional registers, so the scan ports keep a
# core_clk budget here as well.
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Configuration ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame ring_rst_n tile_id[*]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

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
