# Spine fence release
set block [ord::get_db_block]

# Free the spine cells for repair and legalization once they have found their place
set region [$block findRegion spine]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "spine fence released"
}

# Free the clock cells held at the centre
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match u_spine_clocks.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
