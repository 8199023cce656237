# Tile ECO swaps on the routed database

# Load the routed, filled tile
set results $::env(PERM_ECO_RESULTS)
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell to its SLVT twin
# The twins share footprint and pins, so the wires and the router's patches
# stay as they are and nothing is routed again. Buffering the scan outputs
# here, with the touched nets routed again, left 10 violations after six
# router iterations, so the scan outputs stay unbuffered in this database.
set list [open $::env(PERM_ECO_SWAPS)]
set applied 0
while {[gets $list line] >= 0} {
  lassign $line name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: cannot swap $name to $twin"
  }
  $inst swapMaster $master
  incr applied
}
close $list
puts "ECO: $applied swaps applied"

# Write the database for the finishing stages
write_db $results/5_route.odb
