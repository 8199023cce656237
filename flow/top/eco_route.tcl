# Top ECO edits and incremental route

# Load the routed, filled top
set results $::env(PERM_ECO_RESULTS)
read_db $results/$::env(PERM_ECO_INPUT).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_clock_edits.tcl]

# Read the edits
set list [open $::env(PERM_ECO_EDITS)]
set edits {}
while {[gets $list line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend edits $line
  }
}
close $list
puts "ECO route: [llength $edits] edits"

# Take the fillers out and open an incremental global route
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
set filler_masters [dict keys $fillers]
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Make the edits
set touched [dict create]
set added {}
foreach edit $edits {
  lassign [eco_apply_edit $edit] new nets
  lappend added {*}$new
  foreach name $nets {
    dict set touched $name 1
  }
}
puts "ECO route: [llength $added] cells added, [dict size $touched] nets touched"

# Legalize the new cells only
# Two free sites each side keep the new cells off their neighbours' pins.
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
global_connect

# Free the wires of the touched nets and their neighbours
# Only these nets are routed again, since a full detailed route of the top
# takes 80 minutes at 14 threads. A new cell can take the access point of a
# neighbour's pin (the tile's ECO stopped at DRT-1231 when only the touched
# nets were routed again), so every net of a cell within 2 um of a new cell
# is routed again too.
set reach [expr {2 * $dbu}]
set bucket [expr {10 * $dbu}]
set near [dict create]
foreach inst $added {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $reach) / $bucket}]} {$bx <= ([$box xMax] + $reach) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $reach) / $bucket}]} {$by <= ([$box yMax] + $reach) / $bucket} {incr by} {
      dict lappend near "$bx,$by" [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}
set neighbours 0
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock]} continue
  set box [$other getBBox]
  set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
  if {![dict exists $near $key]} continue
  set close 0
  foreach window [dict get $near $key] {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set close 1
      break
    }
  }
  if {!$close} continue
  incr neighbours
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
puts "ECO route: $neighbours cells next to the new ones"
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO route: $rerouted nets to route again"
global_route -end_incremental
set route_args [list -output_drc $results/5_3_clock_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# Repair antennas as the flow does
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "ECO route: $antenna_rounds antenna repair rounds"

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement
write_db $results/$::env(PERM_ECO_OUTPUT).odb
puts "ECO route: wrote $::env(PERM_ECO_OUTPUT).odb"
