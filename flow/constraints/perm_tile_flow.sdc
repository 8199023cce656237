# Tile constraints for implementation

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name shift_clk -period 10000 [get_ports shift_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test modes
# test_mode and scan_en are left free, so that one pass places, repairs and
# builds the tree for functional and shift timing together. The clock muxes
# pass shift_clk or the functional clocks, never both at once.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group {shift_clk}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The timing views are written without a driving cell, because the top times
# the real driver of each port.
if {![info exists ::env(PERM_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set shift [at_mean_arrival shift_clk]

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

# Scan ports in functional timing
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

# Shift timing of every port
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set_input_delay {*}$shift -max 4000 -add_delay $shift_inputs
set_input_delay {*}$shift -min 0 -add_delay $shift_inputs
set_output_delay {*}$shift -max 4000 -add_delay $shift_outputs
set_output_delay {*}$shift -min 0 -add_delay $shift_outputs

# Keep functional ports out of the views' shift arcs
# In shift mode scan_en is high, so every scan flop takes SI, no functional
# input reaches a flop, and no functional output is captured. Without these
# false paths the view gives each lane input a shift hold arc of about 350 ps,
# which the top would pad with thousands of hold buffers. Sign-off's shift
# mode holds scan_en at 1 and finds none of these paths in the routed tile.
if {[info exists ::env(PERM_TIMING_VIEW)]} {
  set shift_live {scan_in scan_out scan_en}
  set functional_inputs {}
  foreach port $shift_inputs {
    if {[lsearch -exact $shift_live [regsub {\[.*} [get_full_name $port] {}]] < 0} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs {}
  foreach port $shift_outputs {
    if {[lsearch -exact $shift_live [regsub {\[.*} [get_full_name $port] {}]] < 0} {
      lappend functional_outputs $port
    }
  }
  set_false_path -from $functional_inputs -to [get_clocks shift_clk]
  set_false_path -from [get_clocks shift_clk] -to $functional_outputs
}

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
