# Tile ECO on the routed database

# Load the routed, filled tile
set results $::env(PERM_ECO_RESULTS)
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap each listed cell to its SLVT twin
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

# Open the routing for new cells
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental

# Buffer the scan outputs
# The stitch hands each scan_out port to the last flop of its chain, which
# leaves the port without a buffer.
set touched {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbWire_destroy [$net getWire]
  lappend touched $net $port_net
  puts "ECO: [$bterm getName] buffered by [$buffer getName]"
}
global_connect

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match scan_out_buffer_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the new buffers' neighbours
# A routed neighbour left one of its pins with no access point once a buffer
# stood beside it (DRT-1231 on res_data[47]_reg/SE), so every signal net of
# the cells within 3 um of a new buffer is routed again.
set reach [expr {3 * $dbu}]
set rerouted 0
foreach buffer [$block getInsts] {
  if {![string match scan_out_buffer_* [$buffer getName]]} {
    continue
  }
  set box [$buffer getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} {
      continue
    }
    if {[$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO: $rerouted neighbouring nets to route again"

# Route again the nets of pins that an earlier attempt left without access
# The router reports such a pin (DRT-1231) on nets that the ECO never touched.
set retry_file $results/5_4_eco_access.txt
if {[file exists $retry_file]} {
  set list [open $retry_file]
  while {[gets $list pin_name] >= 0} {
    set inst [$block findInst [regsub {/[^/]*$} $pin_name {}]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "ECO: routing the nets of [$inst getName] again"
  }
  close $list
}

# Route the touched nets
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(PERM_ECO_FILL_CELLS)
global_connect

# Write the database for the finishing stages
write_db $results/5_route.odb
