# Tile clock trim on the routed top

# Set the step sizes
# Hold bought from setup with slower cells or buffers costs about 1.8 ps of
# setup at SS for each ps of hold at FF.
set tile_clock_master $::env(PERM_CLOCK_DELAY_CELL)
set tile_clock_most 4
set tile_clock_guard 8.0
set tile_clock_buffer_ratio 1.8

# Arrival of core_clk's rising edge at a pin at each corner, midway between
# early and late, in ps
proc tile_clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  set corners [dict get $times core_clk]
  foreach corner {slow fast} {
    if {![dict exists $corners $corner]} {
      error "no $corner arrival of core_clk at [get_full_name $pin]"
    }
  }
  return [list [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
}

proc tile_clock_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
  }
  if {$pin eq ""} {
    error "no timing pin for $name"
  }
  return $pin
}

# The padding cells right above a pin, from the top
proc tile_clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match clock_pad_* [$inst getName]]} break
    if {[llength [$net getITerms]] != 2} break
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# A point 1 um outside a block's edge, beside one of its pins
proc tile_clock_outside {inst iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gaps [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
    [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
  switch [lindex [lsort -integer -index 0 $gaps] 0 1] {
    west { set x [expr {[$box xMin] - 2 * $dbu}] }
    east { set x [expr {[$box xMax] + $dbu}] }
    south { set y [expr {[$box yMin] - 2 * $dbu}] }
    north { set y [expr {[$box yMax] + $dbu}] }
  }
  return [list $x $y]
}

# Measure the delay of one padding cell at each corner
# The mean over every cell of the tiles' chains that drives another one
set sums {0.0 0.0}
set cells 0
set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_insts $inst
  }
}
if {![llength $tile_insts]} {
  error "tile clock: no hardened block in the top"
}
set chains [dict create]
foreach inst $tile_insts {
  set clock_pin [$inst findITerm core_clk]
  set chain [tile_clock_chain $clock_pin]
  dict set chains [$inst getName] $chain
  foreach cell [lrange $chain 0 end-1] {
    lassign [tile_clock_arrival [tile_clock_sta_pin [$cell findITerm A]]] slow_in fast_in
    lassign [tile_clock_arrival [tile_clock_sta_pin [$cell findITerm Y]]] slow_out fast_out
    lset sums 0 [expr {[lindex $sums 0] + $slow_out - $slow_in}]
    lset sums 1 [expr {[lindex $sums 1] + $fast_out - $fast_in}]
    incr cells
  }
}
if {$cells == 0} {
  error "tile clock: no padding cell in any tile's chain to measure"
}
set pad_slow [expr {[lindex $sums 0] / $cells}]
set pad_fast [expr {[lindex $sums 1] / $cells}]
puts [format "Tile clock: a padding cell adds %.1f ps at SS and %.1f ps at FF (mean of %d)" $pad_slow $pad_fast $cells]

# Score a tile's pins for a move of its clock
# Each pin's room is its setup slack after the move, less the guard and less
# the setup that repairing its hold up to the guard costs. The tile's score
# is its worst pin's room, and its deficit the hold that is left to repair.
proc tile_clock_score {pins move_slow move_fast} {
  upvar tile_clock_guard guard tile_clock_buffer_ratio ratio
  set worst 1e9
  set where ""
  set deficit 0.0
  foreach row $pins {
    lassign $row name direction setup hold
    if {$direction eq "input"} {
      set setup [expr {$setup + $move_slow}]
      set hold [expr {$hold - $move_fast}]
    } else {
      set setup [expr {$setup - $move_slow}]
      set hold [expr {$hold + $move_fast}]
    }
    set short [expr {max(0.0, $guard - $hold)}]
    set deficit [expr {$deficit + $short}]
    set room [expr {$setup - $guard - $ratio * $short}]
    if {$room < $worst} {
      set worst $room
      set where [format "%s (setup %.1f, hold %.1f)" $name $setup $hold]
    }
  }
  return [list $worst $where $deficit]
}

# Move each tile's clock by whole delay cells
# The trim at global route reads the routed estimate, which put some tiles'
# pins 50 ps later than the extracted wires and others on time (run 8), and
# the lane inputs leave each tile a window of only 29 to 56 ps. So each tile
# gets the count, from its whole chain out to four more cells ahead of its
# core_clk pin, that leaves its pins the most setup room once their hold is
# repaired. Setup counts as the slow corner's and hold as the fast corner's.
set moved 0
puts [format "Tile clock: %-8s %5s %8s %8s %6s %8s %8s %8s  %s" tile chain now_ss now_ff cells move_ss move_ff short_ps "worst pin after the move"]
foreach inst $tile_insts {
  set name [$inst getName]
  set clock_iterm [$inst findITerm core_clk]
  set clock_pin [tile_clock_sta_pin $clock_iterm]
  lassign [tile_clock_arrival $clock_pin] pin_slow pin_fast
  set chain [dict get $chains $name]

  # The tile's pins and their slack
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set mterm [[$iterm getMTerm] getName]
    if {[regexp {^(core_clk|ring_clk|scan_clk)} $mterm]} continue
    set pin [tile_clock_sta_pin $iterm]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup in {"" INF}} {
      set setup 1e9
    }
    if {$hold in {"" INF}} {
      set hold 1e9
    }
    if {$setup >= 1e9 && $hold >= 1e9} continue
    lappend pins [list $mterm [expr {[$iterm isInputSignal] ? "input" : "output"}] $setup $hold]
  }

  # Try every count from the whole chain out to four more cells, and keep
  # the tile where it is unless a move gains 2 ps
  set tried {}
  for {set count [expr {-[llength $chain]}]} {$count <= $tile_clock_most} {incr count} {
    if {$count < 0} {
      set keep [expr {[llength $chain] + $count}]
      if {$keep > 0} {
        set from [[lindex $chain [expr {$keep - 1}]] findITerm Y]
      } else {
        set from [[lindex $chain 0] findITerm A]
      }
      lassign [tile_clock_arrival [tile_clock_sta_pin $from]] from_slow from_fast
      set move_slow [expr {$from_slow - $pin_slow}]
      set move_fast [expr {$from_fast - $pin_fast}]
    } else {
      set move_slow [expr {$count * $pad_slow}]
      set move_fast [expr {$count * $pad_fast}]
    }
    lassign [tile_clock_score $pins $move_slow $move_fast] score where deficit
    lappend tried [list $score $count $move_slow $move_fast $where $deficit]
  }
  # Take the count that leaves the least hold to repair among those that
  # leave every pin room, or else among those within 10 ps of the most room
  # Each repair is a slower cell or a new buffer. On run 9, u_tile7 moved one
  # cell later for 5.4 ps more room on a path that leaves the tile and comes
  # back to it, which no move can mend, and its lane inputs then ran out of
  # setup before their hold was repaired.
  set best [lindex [lsort -real -decreasing -index 0 $tried] 0]
  set floor [expr {[lindex $best 0] >= 0 ? 0.0 : [lindex $best 0] - 10.0}]
  foreach row $tried {
    if {[lindex $row 0] >= $floor && [lindex $row 5] < [lindex $best 5] - 1.0} {
      set best $row
    }
  }
  foreach row $tried {
    puts [format "Tile clock:   %s %+d cells: room %.1f ps, %.0f ps of hold to repair, worst %s" \
      $name [lindex $row 1] [lindex $row 0] [lindex $row 5] [lindex $row 4]]
  }
  lassign $best score count move_slow move_fast where deficit
  puts [format "Tile clock: %-8s %5d %8.1f %8.1f %+6d %+8.1f %+8.1f %8.0f  room %.1f ps at %s" $name [llength $chain] \
    $pin_slow $pin_fast $count $move_slow $move_fast $deficit $score $where]

  # Make the edits
  if {$count < 0} {
    foreach cell [lreverse [lrange $chain [expr {[llength $chain] + $count}] end]] {
      set edit [list bypass [$cell getName]]
      eco_apply_edit $edit
      lappend edits $edit
    }
    incr moved
  } elseif {$count > 0} {
    # Stand the new cells outside the tile, 1 um beyond the edge nearest its pin
    lassign [tile_clock_outside $inst $clock_iterm] x y
    set edit [list clock_chain "clock_pad_route_[string map {u_ {}} $name]" [lrepeat $count $tile_clock_master] \
      [[$clock_iterm getNet] getName] $x $y [list "$name/core_clk"]]
    eco_apply_edit $edit
    lappend edits $edit
    incr moved
  }
}
puts "Tile clock: $moved tiles moved"
