# Clock of the core controller's scan_en synchronizer, against the bound
#
# The top's capture constraints (Capture entry) bound the fall of scan_en
# from the port to every core_clk endpoint by scan_en_bound plus the
# endpoint's clock latency. The controller's first stage takes the fall at
# edge 1 and the launch pulse follows at edge 4, so that bound is no looser
# than the wait only while the first stage's late clock arrives less than
# three periods, less 30 ps of uncertainty and the bound, after the core_clk
# port. This session measures that arrival on the top's netlist, the tile's
# timing view and one corner's parasitics, and fails if it reaches the
# allowance, or if it cannot measure.
#
# Environment: SYNC_CORNER (slow, typical or fast), SYNC_NETLIST, SYNC_SPEF,
# SYNC_TILE_LIB, SYNC_SDC; SYNC_ALLOWANCE_PS replaces the allowance, to see
# the check fail.

source [file dirname [info script]]/../handoff/libraries.tcl
set corner $::env(SYNC_CORNER)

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

# The bound and the allowance
if {![info exists ::scan_en_bound] || ![string is double -strict $::scan_en_bound]} {
  verdict 0 "the SDC sets no scan_en_bound"
}
set period [get_property [get_clocks core_clk] period]
set allowance [expr {3 * $period - 30 - $::scan_en_bound}]
if {[info exists ::env(SYNC_ALLOWANCE_PS)]} {
  set allowance $::env(SYNC_ALLOWANCE_PS)
}

# The first stage's late clock
set pins [get_pins -quiet u_spine_clocks.u_core_controller.u_scan_en_sync.first_stage/CLK]
if {[llength $pins] != 1} {
  verdict 0 "the core controller's first stage clock pin was found [llength $pins] times, not once"
}
set first [get_property [lindex $pins 0] arrival_max_rise]
if {![string is double -strict $first]} {
  verdict 0 "no clock arrival at the first stage ($first)"
}

set text [format "first stage clock %.1f ps after the core_clk port (late), allowance %.1f ps for a bound of %s ps" \
  $first $allowance $::scan_en_bound]
verdict [expr {$first < $allowance}] $text
