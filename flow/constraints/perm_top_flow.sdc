# Top constraints for implementation

# Find the clock gate that drives a tile's shift clock
# The walk passes the buffers that the clock tree puts in between.
proc shift_gate_output {tile_pin} {
  set pin [get_pins $tile_pin]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return $driver
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
for {set group 0} {$group < 4} {incr group} {
  set first [expr {1 + 2 * $group}]
  # Take each shift clock at its gate's output, ahead of the tree's buffers.
  create_generated_clock -name shift_clk$group -source [get_ports scan_clk] -master_clock scan_clk \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [shift_gate_output u_tile$group/shift_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test modes
# test_mode and scan_en are left free, so that one pass places, repairs and
# builds the tree for functional and shift timing together. The clock muxes
# pass the shift clocks or the functional clocks, never both at once.
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group {scan_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
# test_mode and scan_en change only while the shift clocks are stopped, and
# settle long before the next pulse, so their paths get four periods of the
# capturing clock. A false path would leave the scan enable pins and the shift
# clock generator's clear unconstrained.
# The top-level testbench checks the settle time and the stopped clocks at
# every change of either pin.
set_multicycle_path -setup 4 -from [get_ports {test_mode scan_en}]
# Keep the hold check at the launch edge, as for a single-cycle path.
set_multicycle_path -hold 3 -from [get_ports {test_mode scan_en}]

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
for {set group 0} {$group < 4} {incr group} {
  set shift($group) [at_mean_arrival shift_clk$group]
}

# Lane ports
set lane_inputs [get_ports {op_valid[*] op_data[*] op_index[*]}]
set lane_outputs [get_ports {op_ready[*] res_valid[*] res_data[*]}]
set_input_delay {*}$core -max 450 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 500 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan ports in func and capture mode
# They carry no data there, and keep the sign-off modes' core_clk budget of
# 100 ps, so that repair sees the same paths as sign-off.
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Shift timing of every port
# The scan ports carry data only in shift, where they are timed on the shift
# clocks.
# Each port is timed on the shift clock of the group that it meets: lane
# group t and chains 2t and 2t+1 on tile t's, chain 16+g on group g's, the
# ring input on group 0's and the ring output on group 3's.
for {set tile 0} {$tile < 8} {incr tile} {
  set group [expr {$tile % 4}]
  set inputs [get_ports [list "op_valid\[$tile\]" "scan_in\[[expr {2 * $tile}]\]" "scan_in\[[expr {2 * $tile + 1}]\]"]]
  set outputs [get_ports [list "op_ready\[$tile\]" "res_valid\[$tile\]" "scan_out\[[expr {2 * $tile}]\]" "scan_out\[[expr {2 * $tile + 1}]\]"]]
  for {set bit [expr {$tile * 256}]} {$bit < ($tile + 1) * 256} {incr bit} {
    lappend inputs [get_ports "op_data\[$bit\]"]
    lappend outputs [get_ports "res_data\[$bit\]"]
  }
  for {set bit [expr {$tile * 112}]} {$bit < ($tile + 1) * 112} {incr bit} {
    lappend inputs [get_ports "op_index\[$bit\]"]
  }
  set_input_delay {*}$shift($group) -max 4000 -add_delay $inputs
  set_input_delay {*}$shift($group) -min 0 -add_delay $inputs
  set_output_delay {*}$shift($group) -max 4000 -add_delay $outputs
  set_output_delay {*}$shift($group) -min 0 -add_delay $outputs
}
for {set group 0} {$group < 4} {incr group} {
  set chain [expr {16 + $group}]
  set_input_delay {*}$shift($group) -max 4000 -add_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$shift($group) -min 0 -add_delay [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$shift($group) -max 4000 -add_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$shift($group) -min 0 -add_delay [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$shift(0) -max 4000 -add_delay [get_ports {ring_in_data[*] ring_in_frame test_mode scan_en}]
set_input_delay {*}$shift(0) -min 0 -add_delay [get_ports {ring_in_data[*] ring_in_frame test_mode scan_en}]
set_output_delay {*}$shift(3) -max 4000 -add_delay [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$shift(3) -min 0 -add_delay [get_ports {ring_out_data[*] ring_out_frame}]

# Resets
# Each reset port gets the clock of its synchronizer, so that the first stage
# is a constrained endpoint.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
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
