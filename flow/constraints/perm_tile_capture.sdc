# Tile constraints, capture mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Mode
# Capture is a test mode.
set_case_analysis 1 [get_ports test_mode]
# scan_clk is held low during capture, so shift_clk stays low.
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

# Capture entry
# scan_en is left free here, because its fall is timed into every scan enable,
# clock gate test enable and clock mux select. The spine's clock controllers
# see the fall at their synchronizers' first stage at edge 1 and pass the
# launch pulse at edge 4, so the fall gets three cycles of each clock from
# that edge. The port budget of 1800 ps counts from the tile's mean register
# arrival of that edge, and covers the core controller's first stage taking
# its clock after the tile's clock pin, and the top's repeater tree, which
# carries scan_en across the die. The top times the whole path through this
# tile's views, from its own port.
set_input_delay {*}$core -max 1800 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# The controllers wait three cycles after the first stage samples the fall
# (make capture-entry-proof), so the fall settles by the third edge. Hold
# stays at the launch edge.
set_multicycle_path -setup 3 -from [get_ports scan_en]
set_multicycle_path -hold 2 -from [get_ports scan_en]
# Report these paths as a group of their own, so that each corner's slack
# reads directly.
group_path -name capture_entry -from [get_ports scan_en]
# The fall into a ring_clk flop or mux is bounded by one ring_clk period, a
# third of the ring controller's wait.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# A core_clk mux must switch before the launch pulse reaches its functional
# input, which no library check covers, so each select is checked against
# the clock at that input.
foreach mux [get_cells *u_core_mux?u_cell] {
  set name [get_full_name $mux]
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/A2] -setup 0
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/B2] -setup 0
}
# The ring_clk mux's select ends the path itself and takes the same bound as
# the ring's flops, since its clock input is ring_clk.
set ring_selects {}
foreach mux [get_cells *u_ring_mux?u_cell] {
  lappend ring_selects [get_pins [get_full_name $mux]/A2] [get_pins [get_full_name $mux]/B2]
}
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to $ring_selects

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
