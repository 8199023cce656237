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

# Free the wires of every net
# Run 9 and run 10 routed only the touched nets and the nets of every cell
# within 2 um of a new cell again. Run 11's edits stopped that route in its
# second iteration at DRT-1231 (in_data[35]_reg/SE of the router's target
# history had no access point, although every new cell sits at a lane port on
# the die's edge), so the whole top is routed again on the kept global
# route. That takes about 50 minutes at 14 threads instead of 35.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO route: [dict size $touched] nets touched, $rerouted nets to route again"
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
