# Clock of the core controller's scan_en synchronizer, against the mean
#
# The top's capture constraints (Capture entry) give the fall of scan_en a
# port budget of 100 ps from the mean core_clk register arrival and three
# cycles from there. That is no looser than the controller's wait only while
# the first stage of the core controller's scan_en synchronizer takes its
# clock less than 100 ps after that mean. This session measures both on the
# top's netlist, the tile's timing view and one corner's parasitics, and
# fails if the first stage trails the mean by the limit or more, or if it
# cannot measure.
#
# Environment: SYNC_CORNER (slow, typical or fast), SYNC_NETLIST, SYNC_SPEF,
# SYNC_TILE_LIB, SYNC_SDC, SYNC_LIMIT_PS.

source [file dirname [info script]]/../handoff/libraries.tcl
set corner $::env(SYNC_CORNER)
set limit $::env(SYNC_LIMIT_PS)

proc verdict {ok text} {
  puts "capture_sync_clock: $::corner [expr {$ok ? {PASS} : {FAIL}}] $text"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {SYNC_NETLIST SYNC_SPEF SYNC_TILE_LIB SYNC_SDC} {
  if {![file isfile $::env($name)]} {
    verdict 0 "$name $::env($name) is missing"
  }
}

# One corner a session, as sign-off reads it
read_corner_cells $corner
read_liberty $::env(SYNC_TILE_LIB)
read_verilog $::env(SYNC_NETLIST)
link_design perm_top
set ::clock_tree_built 1
read_sdc $::env(SYNC_SDC)
read_spef $::env(SYNC_SPEF)
set_propagated_clock [all_clocks]

# Mean register arrival and the first stage's clock, both rising, late
set mean [mean_clock_arrival core_clk]
set pins [get_pins -quiet u_spine_clocks.u_core_controller.u_scan_en_sync.first_stage/CLK]
if {[llength $pins] != 1} {
  verdict 0 "the core controller's first stage clock pin was found [llength $pins] times, not once"
}
set arrival [get_property [lindex $pins 0] arrival_max_rise]
if {![string is double -strict $mean] || $mean <= 0} {
  verdict 0 "no mean core_clk register arrival ($mean)"
}
if {![string is double -strict $arrival]} {
  verdict 0 "no clock arrival at the first stage ($arrival)"
}
set offset [expr {$arrival - $mean}]
set text [format "first stage clock %.1f ps, mean register arrival %.1f ps, offset %.1f ps, limit %s ps" \
  $arrival $mean $offset $limit]
verdict [expr {$offset < $limit}] $text
