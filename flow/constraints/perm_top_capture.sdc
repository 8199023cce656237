# Top constraints, capture mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Mode
# Capture is a test mode.
set_case_analysis 1 [get_ports test_mode]
# scan_clk is held low during capture.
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

# Capture entry
# The tester changes scan_en while scan_clk is stopped, with no timing
# relation to core_clk or ring_clk, and each clock controller takes the fall
# through a two-stage synchronizer. So scan_en is an asynchronous input here,
# left free, and its fall is bounded into every scan enable, clock gate test
# enable and clock mux select, in the tiles through their views. The core
# controller's first stage takes the fall at some edge 1 and passes the
# launch pulse at edge 4 (make capture-entry-proof), and the fall reaches
# the port no later than edge 1 at that first stage. Each core_clk endpoint
# then has three cycles, less 30 ps of uncertainty, from the first stage's
# clock of edge 1 to its own clock of edge 4. The bound counts the endpoint's
# clock latency, so 2,200 ps from the port holds that while the first stage
# takes its clock less than 770 ps after the core_clk port (make
# capture-sync-clock measures it at every corner). The path from the port
# to the first stage only makes the fall later.
set scan_en_bound 2200
set_max_delay $scan_en_bound -from [get_ports scan_en] -to [get_clocks core_clk]
# A core_clk mux must switch before the launch pulse reaches its functional
# input, which no library check covers, so each select ends the path itself
# under the same bound, with no clock latency to count.
set core_selects {}
foreach mux [get_cells -hierarchical *u_core_mux?u_cell] {
  lappend core_selects [get_pins [get_full_name $mux]/A2] [get_pins [get_full_name $mux]/B2]
}
set_max_delay $scan_en_bound -from [get_ports scan_en] -to $core_selects
# The ring controller waits three ring_clk periods, 30 ns, so one period
# bounds the fall into the ring's flops and its mux select with 20 ns to
# spare.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
set ring_selects {}
foreach mux [get_cells -hierarchical *u_ring_mux?u_cell] {
  lappend ring_selects [get_pins [get_full_name $mux]/A2] [get_pins [get_full_name $mux]/B2]
}
set_max_delay 10000 -from [get_ports scan_en] -to $ring_selects
# Hold has no meaning for an asynchronous input: the clocks are stopped
# before the fall, and scan_en rises 8 ring_clk cycles after it, when the
# capture pulses are over (checked by the testbench at every change).
set_false_path -hold -from [get_ports scan_en]
# Report these paths as a group of their own, so that each corner's slack
# reads directly.
group_path -name capture_entry -from [get_ports scan_en]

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
