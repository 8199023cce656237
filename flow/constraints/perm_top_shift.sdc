# Top constraints, shift mode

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
# Gate g of the shift clock generator passes scan_clk pulse g of every four,
# so shift_clk g rises g quarter periods after shift_clk0. Tiles g and g+4
# are shift group g.
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
for {set group 0} {$group < 4} {incr group} {
  set first [expr {1 + 2 * $group}]
  # Take each shift clock at its gate's output, ahead of the tree's buffers.
  create_generated_clock -name shift_clk$group -source [get_ports scan_clk] -master_clock scan_clk \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [shift_gate_output u_tile$group/shift_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift is a test mode.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take scan_in and the clock muxes take the shift clocks.
set_case_analysis 1 [get_ports scan_en]
# The tester holds core_clk low throughout shift, and the clock controller
# keeps its gate shut.
set_case_analysis 0 [get_ports core_clk]
# The tester holds ring_clk low throughout shift, and the clock controller
# keeps its gate shut.
set_case_analysis 0 [get_ports ring_clk]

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
for {set group 0} {$group < 4} {incr group} {
  set shift($group) [at_mean_arrival shift_clk$group]
}

# Lane ports
# Each group's lanes meet tile g, so they are timed on that tile's shift clock.
for {set tile 0} {$tile < 8} {incr tile} {
  set group [expr {$tile % 4}]
  set inputs [get_ports "op_valid\[$tile\]"]
  for {set bit [expr {$tile * 256}]} {$bit < ($tile + 1) * 256} {incr bit} {
    lappend inputs [get_ports "op_data\[$bit\]"]
  }
  for {set bit [expr {$tile * 112}]} {$bit < ($tile + 1) * 112} {incr bit} {
    lappend inputs [get_ports "op_index\[$bit\]"]
  }
  set outputs [get_ports [list "op_ready\[$tile\]" "res_valid\[$tile\]"]]
  for {set bit [expr {$tile * 256}]} {$bit < ($tile + 1) * 256} {incr bit} {
    lappend outputs [get_ports "res_data\[$bit\]"]
  }
  set_input_delay {*}$shift($group) -max 4000 $inputs
  set_input_delay {*}$shift($group) -min 0 $inputs
  set_output_delay {*}$shift($group) -max 4000 $outputs
  set_output_delay {*}$shift($group) -min 0 $outputs
}

# Scan ports
# Chain 2t+k is chain k of tile t, and chain 16+g is the spine's chain in group g.
for {set chain 0} {$chain < 20} {incr chain} {
  set group [expr {$chain < 16 ? ($chain / 2) % 4 : $chain - 16}]
  set_input_delay {*}$shift($group) -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$shift($group) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$shift($group) -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$shift($group) -min 0 [get_ports "scan_out\[$chain\]"]
}

# Configuration ring
# The ring enters at tile 0 in group 0 and leaves from the spine's ring
# registers in group 3.
set_input_delay {*}$shift(0) -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$shift(0) -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$shift(3) -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$shift(3) -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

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
