# Timing repair against the built tree

# Release the spine's clock gates
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match u_spine_clocks.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Read the constraints again
# Port budgets now take their reference pin from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PERM_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
