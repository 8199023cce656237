# Top timing view and abstract, one corner a session

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_to_output.tcl
set corner $::env(HANDOFF_CORNER)
set slew $::env(HANDOFF_SLEW)
set out $::env(HANDOFF_OUT)
set measure [expr {[info exists ::env(HANDOFF_DERATES)] && $::env(HANDOFF_DERATES)}]

# Read the corner's cells and tile views
# With several corners loaded, a view takes another corner's clock-to-output,
# so each session reads exactly one.
read_corner_cells $corner
read_liberty -max $::env(HANDOFF_TILE_VIEWS)/perm_tile_$corner.lib
read_liberty -min $::env(HANDOFF_TILE_VIEWS)/perm_tile_${corner}_early.lib
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Drop the driving cells and output loads from the constraints
# The top's flow constraints serve func and shift together, as the tile's
# views do. A driving cell would be counted into every arc of the view, and the
# integrator times the real driver. The flow's 3 fF on each output would stay
# in every clock-to-output table on top of the load that the integrator
# gives: kept in, it made every output of run 13's view 8 to 11 ps later than
# its netlist at SS under the same 3 fF.
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel
foreach command {set_driving_cell set_load} {
  set kept [lsearch -all -inline -not -regexp $lines "^\\s*$command\\s"]
  if {[llength $kept] == [llength $lines]} {
    error "$source_sdc has no $command line to drop"
  }
  set lines $kept
}
set view_sdc $out/perm_top_[expr {$measure ? "derates" : "view"}].sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# Read the constraints after the tree
# The derate session leaves ::clock_tree_built unset, so that at_mean_arrival
# launches the inputs from the ideal clock. The derated clock path of a
# reference register would otherwise enter the measurement, and the view has
# no such path.
if {!$measure} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Check each spine clock mux select against its functional clock
# The view's scan_en arcs then hold the fall into capture, as the tile's do.
foreach mux [get_cells -hierarchical {*u_core_mux?u_cell *u_ring_mux?u_cell}] {
  set name [get_full_name $mux]
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/A2] -setup 0
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/B2] -setup 0
}

# Drive the data inputs at the view's input slew
# test_mode and scan_en stay ideal. They select the clock muxes, whose output
# slew takes the slowest input, so their slew would move the clock tree arcs
# between the views that merge_views.py joins.
set_input_transition $slew [get_ports -filter "direction == input" [lsearch -all -inline -not -regexp \
  [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(test_mode|scan_en)$}]]

# Write the views and measure the outputs for the early view
if {!$measure} {
  write_timing_model -library_name perm_top_$corner $out/perm_top_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/perm_top.lef
  }
  puts "handoff: perm_top view written for the $corner corner at $slew ps input slew"
  set count [write_clock_to_output $out/perm_top_${corner}_outputs.txt]
  puts "handoff: perm_top clock-to-output of $count output arcs measured for the $corner corner"
  exit
}

# Measure the derate at each input
# write_timing_model sets the SDC's derates aside, so the view's setup and
# hold values leave out the derate on the top's own input and clock paths.
# The change in each input's worst slack when the derates are taken off goes
# into all of its setup or hold tables (merge_views.py --derate).
proc worst_slacks {property} {
  set worst [dict create]
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port $property]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e20} {
      dict set worst [get_full_name $port] $slack
    }
  }
  return $worst
}
set setup_derated [worst_slacks slack_max]
set hold_derated [worst_slacks slack_min]
unset_timing_derate
set setup_plain [worst_slacks slack_max]
set hold_plain [worst_slacks slack_min]
if {[dict size $setup_derated] == 0 || [dict size $hold_derated] == 0} {
  error "no input has a setup and a hold slack to measure the derate on"
}

# Write each input's change in ps
set names [lsort -unique [concat [dict keys $setup_derated] [dict keys $hold_derated]]]
set channel [open $out/perm_top_${corner}_ocv.txt w]
puts $channel "# pin setup_ps hold_ps"
set largest {0.0 0.0}
foreach name $names {
  set change {}
  foreach derated [list $setup_derated $hold_derated] plain [list $setup_plain $hold_plain] {
    if {[dict exists $derated $name] != [dict exists $plain $name]} {
      error "$name has a slack only with the derates or only without them"
    }
    set value 0.0
    if {[dict exists $derated $name]} {
      set value [expr {[dict get $plain $name] - [dict get $derated $name]}]
    }
    lappend change $value
  }
  set largest [lmap value $change most $largest { expr {max($value, $most)} }]
  puts $channel [format "%s %.3f %.3f" $name {*}$change]
}
close $channel
puts [format "handoff: perm_top derates measured for the %s corner at %s ps input slew on %d inputs, at most %.1f ps setup and %.1f ps hold" \
  $corner $slew [llength $names] {*}$largest]
