# Timing repair against the built tree

# Keep the tree as built, for the balance step's own trials
if {[info exists ::env(PERM_CTS_SNAPSHOT)]} {
  write_db $::env(RESULTS_DIR)/4_1_tree.odb
}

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
set lifted 0
set group_limit [expr {25 * $dbu}]
proc clock_net_has_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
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
      # A leaf that the tree's wire repair hung off another leaf has that
      # leaf's net as its parent. Run 9 fed such a copy from a BUFx8 leaf of
      # the merge stage 147 um away, and the leaf's four registers read
      # 99.5 ps of clock slew at TT. The copy is fed one level higher instead,
      # which drops one buffer for about as much wire.
      set feed $parent
      set feed_driver [clock_driver $parent]
      if {$feed_driver ne "" && [clock_net_has_registers $parent]} {
        lassign [[$feed_driver getInst] getLocation] feed_x feed_y
        set upper [[[$feed_driver getInst] findITerm A] getNet]
        if {abs($centre_x - $feed_x) + abs($centre_y - $feed_y) > $far_limit && $upper ne "NULL"} {
          set feed $upper
          incr lifted
        }
      }
      set name "clkbuf_far_${cloned}"
      set copy [odb::dbInst_create $block $master $name]
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block "clknet_far_${cloned}"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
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
puts "gave $cloned_pins far register clock pins $cloned copies of their leaf buffers, $lifted of them fed one level higher"

# Balance the core clock's branches to one insertion target
# The tree builder balances each gated net on its own and pads the shorter
# ones with delay buffers. Run 7 left the router's registers at 768 ps (SS,
# late) and the merge stage's at 636 ps, while the tiles' registers sat at
# 674 ps, so the router-to-merge paths missed setup by 23 ps and the port
# registers spread by 55 ps. Its delay buffers are taken out here, every group
# of registers below one clock gate or mux is timed, and each group and each
# tile (pin arrival plus the insertion that its view gives) is padded up to the
# latest of them.
if {[info exists ::env(PERM_CLOCK_DELAY_CELL)] && $::env(PERM_CLOCK_DELAY_CELL) ne ""} {
  source $::env(PERM_TOP_HOOKS)/clock_balance.tcl
}

# Buffer long nets at the tiles' output pins
# A tile's output cell drives its pin through the tile's own wiring, and the
# top's repair cannot size it. In run 7 beat_out_data[82] ran 139 um from
# u_tile2's pin to three registers and read 0.3506 ns of slew at SS against
# the 0.32 ns limit. Each net longer than PERM_TILE_PIN_BUFFER_LENGTH gets a
# buffer beside the pin, which the repair below can size.
if {[info exists ::env(PERM_TILE_PIN_BUFFER)] && $::env(PERM_TILE_PIN_BUFFER) ne ""} {
  set pin_master [[ord::get_db] findMaster $::env(PERM_TILE_PIN_BUFFER)]
  if {$pin_master eq "NULL"} {
    error "PERM_TILE_PIN_BUFFER names no cell: $::env(PERM_TILE_PIN_BUFFER)"
  }
  set length_limit [expr {$::env(PERM_TILE_PIN_BUFFER_LENGTH) * $dbu}]
  set core_box [$block getCoreArea]
  set centre_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$pin getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x_min $pin_x
      set x_max $pin_x
      set y_min $pin_y
      set y_max $pin_y
      foreach load [$net getITerms] {
        if {$load eq $pin} continue
        lassign [[$load getInst] getLocation] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
      }
      foreach port [$net getBTerms] {
        set port_box [$port getBBox]
        set x_min [expr {min($x_min, [$port_box xMin])}]
        set x_max [expr {max($x_max, [$port_box xMax])}]
        set y_min [expr {min($y_min, [$port_box yMin])}]
        set y_max [expr {max($y_max, [$port_box yMax])}]
      }
      if {($x_max - $x_min) + ($y_max - $y_min) <= $length_limit} continue
      set name "tile_pin_buffer_${buffered}"
      set buffer [odb::dbInst_create $block $pin_master $name]
      set step [expr {$pin_y < $centre_y ? 2 * $dbu : -3 * $dbu}]
      $buffer setLocation $pin_x [expr {$pin_y + $step}]
      $buffer setPlacementStatus PLACED
      set stub [odb::dbNet_create $block "${name}_net"]
      $pin disconnect
      $pin connect $stub
      [$buffer findITerm A] connect $stub
      [$buffer findITerm Y] connect $net
      incr buffered
    }
  }
  puts "buffered $buffered tile output nets longer than $::env(PERM_TILE_PIN_BUFFER_LENGTH) um at their pins"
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
