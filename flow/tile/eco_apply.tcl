# Tile ECO edits on the routed database

# Load the routed, filled tile
set results $::env(PERM_ECO_RESULTS)
set input 5_3_fillcell
if {[info exists ::env(PERM_ECO_INPUT)]} {
  set input $::env(PERM_ECO_INPUT)
}
read_db $results/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the edits
set list [open $::env(PERM_ECO_EDITS)]
set edits {}
while {[gets $list line] >= 0} {
  lappend edits $line
}
close $list

source [file join [file dirname [info script]] eco_edits.tcl]

# Swap cells to their SLVT twins
# The twins share footprint and pins, so the wires and the router's patches
# stay as they are.
set swaps 0
foreach edit $edits {
  if {[lindex $edit 0] ne "swap"} continue
  eco_apply_edit $edit
  incr swaps
}
puts "ECO: $swaps swaps applied"

# Make the netlist edits
# Fillers come out first, and every existing cell is locked, so that only the
# new cells move in legalization.
set touched [dict create]
set added {}
set others [lsearch -all -inline -not -regexp $edits {^swap }]
if {[llength $others]} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set fillers [[$inst getMaster] getName] 1
    }
  }
  set filler_masters [dict keys $fillers]
  remove_fillers
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental

  foreach edit $others {
    lassign [eco_apply_edit $edit] new nets
    lappend added {*}$new
    foreach name $nets {
      dict set touched $name 1
    }
  }
  puts "ECO: [llength $others] netlist edits, [llength $added] cells added"

  # Legalize the new cells only
  # Two free sites each side keep the new cells off their neighbours' pins.
  # Placed against them, a neighbour's pin lost its access point (DRT-1231).
  foreach inst $added {
    dpl::set_padding_inst $inst 2 2
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $added {
    set box [$inst getBBox]
    puts [format "ECO: %s at %.3f %.3f" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }

  # Route every signal net again from new guides
  # With only the touched nets rerouted, the router twice stopped at
  # DRT-1231 on a scan enable pin 27 um from any new cell, whose old wire no
  # longer met the new pin access. A full detailed route from the kept
  # placement avoids that, at the cost of the whole tile's routing time.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "ECO: [dict size $touched] nets touched, $rerouted nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $results/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$route_args

  # Repair antennas as the flow does
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  puts "ECO: $antenna_rounds antenna repair rounds"

  # Fill the rows again
  filler_placement $filler_masters
  global_connect
  check_placement
}

# Write the database for the finishing stages
write_db $results/5_route.odb
