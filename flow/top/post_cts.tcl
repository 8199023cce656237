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

# Give far register clock pins a leaf of their own
# Where no leaf of the same tree lies nearer, the move above leaves the pin in
# place. Run 6 kept such pins under the router's middle-settings gate, whose
# leaves span 64 um, and two of them read 61.4 ps of slew at TT against the
# 60 ps limit. The far pins of a leaf, in groups of at most 25 um across, get a
# copy of the leaf's buffer at their centre, driven from the leaf's own parent
# net, so they keep the tree's depth.
set cloned 0
set cloned_pins 0
set group_limit [expr {25 * $dbu}]
dict for {tree members} $leaves {
  foreach member $members {
    lassign $member net driver_x driver_y
    set driver [clock_driver $net]
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far_limit} {
        lappend far [list $distance $iterm $x $y]
      }
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] - - seed_x seed_y
      set group {}
      set rest {}
      foreach item $far {
        lassign $item - - x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_limit} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item - - x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $far_limit} continue
      set name "clkbuf_far_${cloned}"
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "clknet_far_${cloned}"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $copy_net
      foreach item $group {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $copy_net
        incr cloned_pins
      }
      incr cloned
    }
  }
}
puts "gave $cloned_pins far register clock pins $cloned copies of their leaf buffers"

# Delay the tiles' core clock by one buffer
# With PERM_TILE_CLOCK_DELAY naming a buffer, each tile's core_clk pin gets
# one more buffer in front of it, beside the pin in the spine. The tree builder
# balances the spine's registers late against the tiles' registers (in run 6
# the spine's mean arrival was 717 ps at SS, the tiles' pins 228 ps plus their
# 401 ps insertion), so the lane inputs, whose budget counts from the spine's
# mean arrival, reached the tiles' op_valid pins 9 to 13 ps late, while the
# tiles' outputs into the spine kept 21 ps of setup slack that repair can add to.
if {[info exists ::env(PERM_TILE_CLOCK_DELAY)] && $::env(PERM_TILE_CLOCK_DELAY) ne ""} {
  set delay_master [[ord::get_db] findMaster $::env(PERM_TILE_CLOCK_DELAY)]
  if {$delay_master eq "NULL"} {
    error "PERM_TILE_CLOCK_DELAY names no cell: $::env(PERM_TILE_CLOCK_DELAY)"
  }
  set core_box [$block getCoreArea]
  set centre_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm core_clk]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [expr {$pin_y < $centre_y ? 2 * $dbu : -3 * $dbu}]
    set name "tile_clock_delay_[$inst getName]"
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $pin_x [expr {$pin_y + $step}]
    $buffer setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block "${name}_net"]
    $delayed_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    $pin connect $delayed_net
    incr delayed
  }
  puts "delayed the core clock of $delayed tiles by one $::env(PERM_TILE_CLOCK_DELAY)"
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
