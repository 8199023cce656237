# Top timing view and abstract, one corner a session

source [file dirname [info script]]/libraries.tcl
set corner $::env(HANDOFF_CORNER)
set slew $::env(HANDOFF_SLEW)
set out $::env(HANDOFF_OUT)

# Read the corner's cells and tile view
# With several corners loaded, a view takes another corner's clock-to-output,
# so each session reads exactly one.
read_corner_cells $corner
read_liberty $::env(HANDOFF_TILE_VIEWS)/perm_tile_$corner.lib
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Drop the driving cells from the constraints
# The top's flow constraints serve func and shift together, as the tile's
# views do. A driving cell would be counted into every arc of the view, and the
# integrator times the real driver.
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set channel [open $source_sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "$source_sdc has no set_driving_cell line to drop"
}
set view_sdc $out/perm_top_view.sdc
set channel [open $view_sdc w]
puts $channel [join $kept "\n"]
close $channel

# Read the constraints after the tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Drive the data inputs at the view's input slew
# test_mode and scan_en stay ideal. They select the clock muxes, whose output
# slew takes the slowest input, so their slew would move the clock tree arcs
# between the views that merge_views.py joins.
set_input_transition $slew [get_ports -filter "direction == input" [lsearch -all -inline -not -regexp \
  [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(test_mode|scan_en)$}]]

# Write the views
write_timing_model -library_name perm_top_$corner $out/perm_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/perm_top.lef
}
puts "handoff: perm_top view written for the $corner corner at $slew ps input slew"
