# Timing repair against the built tree

# Release the spine's clock gates
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match u_spine_clocks.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Move far register clock pins to the nearest leaf of their own tree
# The tree builder balances its leaves by sink count, and under the merge
# stage's clock gates, whose registers lie in two groups 150 um apart, it hung
# single registers on leaves at the other group. Those leaf wires ran 190 um,
# and their clock pins reached 143 ps of slew at TT against the 60 ps limit. A
# leaf of the same tree at the same depth gives the same insertion delay.
set block [ord::get_db_block]
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set depth 0
  set root $net
  while {1} {
    set driver [clock_driver $root]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set root [[[$driver getInst] findITerm A] getNet]
    if {$root eq "NULL"} break
    incr depth
  }
  set location [[[clock_driver $net] getInst] getLocation]
  dict lappend leaves "[$root getName] $depth" [list $net {*}$location]
}
set moved 0
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {30 * $dbu}]
dict for {tree members} $leaves {
  if {[llength $members] < 2} continue
  foreach member $members {
    lassign $member net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} continue
      set best ""
      set best_distance $distance
      foreach other $members {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne "" && $best_distance < $distance / 2} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
puts "moved $moved register clock pins to nearer leaves of their trees"

# Read the constraints again
# Port budgets now take their reference pin from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PERM_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
