# Port timing of a level, from its netlist or from its timing view

source [file dirname [info script]]/libraries.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set side $::env(HANDOFF_SIDE)
set views $::env(HANDOFF_DIR)
set out $::env(HANDOFF_OUT)
set started [clock seconds]

proc step {text} {
  puts [format "ports %s %s %s %4ds  %s" $::level $::side $::corner [expr {[clock seconds] - $::started}] $text]
}

# Load the level as its netlist or as its view
# Each timing view is a pair, the late view for max and the early view for
# min, as the integrator reads it.
read_corner_cells $corner
if {$side eq "netlist"} {
  set read {}
  if {$level eq "perm_top"} {
    read_liberty -max $views/perm_tile/perm_tile_$corner.lib
    read_liberty -min $views/perm_tile/perm_tile_${corner}_early.lib
    set read [list -max perm_tile_$corner.lib -min perm_tile_${corner}_early.lib]
  }
  read_verilog $views/$level/$level.v
  link_design $level
  read_spef $views/$level/${level}_$corner.spef
  lappend read $level.v ${level}_$corner.spef
} elseif {$side eq "view"} {
  # Wrap one instance of the view, with a port for each of its pins
  read_liberty -max $views/$level/${level}_$corner.lib
  read_liberty -min $views/$level/${level}_${corner}_early.lib
  set read [list -max ${level}_$corner.lib -min ${level}_${corner}_early.lib]
  set cell [lindex [get_lib_cells ${level}_$corner/$level] 0]
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    } else {
      set range ""
    }
    lappend declarations "  $direction $range$name"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper $out/${level}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${level}_wrapper ("
  puts $channel "[join $declarations ",\n"]"
  puts $channel ");"
  puts $channel "  $level u_view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${level}_wrapper
} else {
  error "HANDOFF_SIDE is $side, not netlist or view"
}
step "linked"

# Set one environment on both sides
# Every data port gets a zero delay on its clock, a BUFx2 driver and a 3 fF
# load, and clocks enter ideal at the port, as the views were written.
# The derates and uncertainties are those of the mode constraints.
set clocks [dict get {
  perm_tile {core_clk 1000 ring_clk 10000 shift_clk 10000}
  perm_top {core_clk 1000 ring_clk 10000 scan_clk 2500}
} $level]
dict for {name period} $clocks {
  create_clock -name $name -period $period [get_ports $name]
}
set_clock_groups -logically_exclusive -group {core_clk ring_clk} -group [lindex [dict keys $clocks] 2]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_load 3 [all_outputs]

# Check each clock mux select against its functional clock, as the views
# were written, so that the netlist's scan_en paths end where the view's do.
# A data check counts to the same clock edge, while the view's scan_en setup
# arc counts to the next one, so the netlist side gives the checks one cycle.
# Sign-off's capture constraints bound both alike (Capture entry).
if {$side eq "netlist"} {
  set selects {}
  foreach mux [get_cells -hierarchical -quiet {*u_core_mux?u_cell *u_ring_mux?u_cell}] {
    set name [get_full_name $mux]
    set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/A2] -setup 0
    set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/B2] -setup 0
    lappend selects [get_pins $name/A2] [get_pins $name/B2]
  }
  if {[llength $selects]} {
    set_multicycle_path -setup 1 -through $selects
  }
}

# Sort the data ports by clock
# Resets, test_mode and the tile number carry no port budget of their own:
# sign-off holds test_mode constant in every mode, so the top reads no arc of
# it. scan_en is timed on core_clk, since the top times its fall into capture
# through the tile's scan_en arcs. The top's scan ports are timed on core_clk,
# as in func mode.
set skip {core_clk ring_clk shift_clk scan_clk core_rst_n ring_rst_n test_mode tile_id}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set base [regsub {\[\d+\]$} $name {}]
  if {$base in $skip} continue
  set clock core_clk
  if {[string match ring_* $base]} {
    set clock ring_clk
  } elseif {$level eq "perm_tile" && $base in {scan_in scan_out}} {
    set clock shift_clk
  }
  if {[get_property $port direction] eq "input"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
    set_input_delay 0 -clock $clock $port
    lappend inputs [list $name $clock]
  } else {
    set_output_delay 0 -clock $clock $port
    lappend outputs [list $name $clock]
  }
}
step "[llength $inputs] inputs and [llength $outputs] outputs constrained"

# Take the worst slack through each port
# A port's slack is the worst of every path that starts or ends there, so one
# timing update serves all ports.
proc slack {port delay} {
  set value [get_property [get_ports $port] slack_$delay]
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

set channel [open $out/${level}_${side}_$corner.tsv w]
puts $channel "# read $read"
puts $channel "port\tclock\tdirection\tmax_slack\tmin_slack"
foreach item $inputs {
  lassign $item name clock
  puts $channel "$name\t$clock\tinput\t[slack $name max]\t[slack $name min]"
}
foreach item $outputs {
  lassign $item name clock
  puts $channel "$name\t$clock\toutput\t[slack $name max]\t[slack $name min]"
}
close $channel
step "slack of [expr {[llength $inputs] + [llength $outputs]}] ports written"
