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

# Free the clock cells and the full-width loop's gates held at the centre
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  set held [odb::dbIntProperty_find $inst perm_loop_hold]
  if {[string match u_spine_clocks.* [$inst getName]] || $held ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
  if {$held ne "NULL"} {
    odb::dbProperty_destroy $held
  }
}
puts "released $released held cells"
