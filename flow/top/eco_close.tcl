# Top closing ECO on the routed top: finding the edits
#
# The tile's ECO session (PERM_ECO_TCL, with the steps of PERM_ECO_STEPS)
# times the routed top on its own extraction and swaps the cells of failing
# setup paths and the drivers of slow edges to SLVT. This script then finds
# the misses that a swap cannot mend and mends each with new cells, which
# eco_apply.tcl places before it routes the top again:
# - a setup path that still fails gets a buffer ahead of its capture
#   register's clock pin, where the register's own outputs have the setup
#   slack and its data inputs the hold slack to give (useful skew);
# - a pin over the slew limit far from its driver gets a buffer midway;
# - a tile pin that still misses hold gets the smallest buffer that meets
#   hold without costing its setup.
# Each new cell is tried in this session and taken out again where the
# timing after it is worse than the rule. New wires have no parasitics here,
# so the margins below cover them.
source $::env(PERM_ECO_TCL)

set close_setup_margin 4.0
set close_setup_guard 10.0
set close_hold_guard 8.0
# Sign-off read run 11's worst hold 0.9 ps kinder than this session did
set close_hold_margin 1.0
set close_clock_cell BUFx2_ASAP7_75t_R
set close_input_cell BUFx2_ASAP7_75t_L
set close_input_setup 40.0
set close_slew_cell BUFx4f_ASAP7_75t_L
# Hold buffer chains: a tile's op_valid pin carries a large load, and a
# buffer that drives it costs about 2 ps of setup at SS for each ps of hold
# at FF, so chains that end in a stronger cell are among them
set close_hold_chains {
  {BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_L} {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_R} {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
  {BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_SL} {BUFx2_ASAP7_75t_R BUFx6f_ASAP7_75t_SL}
}
set close_hold_setup_guard 6.0
set close_slew_distance 60.0

proc close_sta_pin {name} {
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

# Worst slack at a pin, or 1e9 where nothing is timed through it
proc close_slack {name side} {
  set pin [close_sta_pin $name]
  if {$pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_$side]
  if {$slack in {"" INF}} {
    return 1e9
  }
  return $slack
}

# Worst slack on the pins of an instance in one direction
proc close_inst_slack {inst side direction} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {$direction eq "output" && ![$iterm isOutputSignal]} continue
    if {$direction eq "input" && ![$iterm isInputSignal]} continue
    set mterm [[$iterm getMTerm] getName]
    if {$mterm in {CLK VDD VSS}} continue
    set worst [expr {min($worst, [close_slack "[$inst getName]/$mterm" $side])}]
  }
  return $worst
}

# An instance by its timing name: the database keeps a bracket in a name
# escaped, and the timer gives it bare
proc close_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}

proc close_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point just outside a block's edge, beside one of its pins (as in
# tile_clock.tcl)
proc close_outside {inst iterm} {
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

proc close_undo {buffer_name} {
  eco_apply_edit [list bypass $buffer_name]
}

# Delay the clock of capture registers that still miss setup
# A data input that the later clock leaves short of hold gets a buffer of its
# own where it has the setup slack for it (the scan input, in shift mode).
set delayed 0
set input_buffers 0
set refused [dict create]
for {set round 0} {$round < 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $close_setup_margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts [format "Close setup round %d: %d endpoints within %.0f ps" $round [llength $ends] $close_setup_margin]
  set changed 0
  set seen [dict create]
  foreach end $ends {
    lassign $end pin_name slack
    if {![regexp {^(.*)/(D|SI)$} $pin_name -> inst_name]} {
      puts [format "Close: %s at %.1f ps is no register's data pin" $pin_name $slack]
      continue
    }
    if {[dict exists $refused $inst_name] || [dict exists $seen $inst_name]} continue
    dict set seen $inst_name 1
    set inst [close_inst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      puts [format "Close: %s at %.1f ps has no register with a clock pin" $pin_name $slack]
      continue
    }
    set after [close_inst_slack $inst max output]
    set before [close_inst_slack $inst min input]
    set box [$inst getBBox]
    set name "close_clock_$delayed"
    set trial [list [list clock_buffer $name $close_clock_cell "[$inst getName]/CLK" [$box xMin] [$box yMin]]]
    set undo [list $name]
    eco_apply_edit [lindex $trial 0]
    foreach mterm {D SI SE} {
      set iterm [$inst findITerm $mterm]
      if {$iterm eq "NULL"} continue
      set input "[$inst getName]/$mterm"
      if {[close_slack $input min] >= $close_hold_guard || [close_slack $input max] < $close_input_setup} continue
      set buffer_name "close_input_$input_buffers"
      set edit [list branch $buffer_name [list $close_input_cell] [[$iterm getNet] getName] [$box xMin] [$box yMin] [list $input]]
      eco_apply_edit $edit
      lappend trial $edit
      lappend undo "${buffer_name}_0"
      incr input_buffers
    }
    set new_slack [close_slack $pin_name max]
    set new_after [close_inst_slack $inst max output]
    set new_before [close_inst_slack $inst min input]
    if {$new_slack <= $slack || $new_after < $close_setup_guard || $new_before < $close_hold_guard} {
      foreach buffer_name [lreverse $undo] {
        close_undo $buffer_name
      }
      dict set refused $inst_name 1
      puts [format "Close: %s keeps its clock (slack %.1f to %.1f, after it %.1f to %.1f, before it %.1f to %.1f ps)" \
        $inst_name $slack $new_slack $after $new_after $before $new_before]
      continue
    }
    lappend edits {*}$trial
    incr delayed
    incr changed
    puts [format "Close: clock of %s delayed with %d input buffers, slack %.1f to %.1f ps (after it %.1f to %.1f, before it %.1f to %.1f ps)" \
      $inst_name [expr {[llength $trial] - 1}] $slack $new_slack $after $new_after $before $new_before]
  }
  if {$changed == 0} break
}
puts "Close: $delayed register clocks delayed"

# Buffer the far pins over the slew limit
# eco.tcl's slew step has set the limit with its margin and swapped the
# drivers that it could.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set far [dict create]
foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  # A port is not edited here: its net ends at the output buffer that drives it
  if {[string first / $pin_name] < 0} {
    puts "Close: port $pin_name over the slew limit, not edited"
    continue
  }
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} continue
  set inst [close_inst $inst_name]
  if {$inst eq "NULL"} {
    error "Close: no instance $inst_name"
  }
  set iterm [$inst findITerm [string map {\\ {}} $term]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} continue
  lassign [close_centre [$driver getInst]] dx dy
  lassign [close_centre [$iterm getInst]] lx ly
  set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double([$block getDbUnitsPerMicron])}]
  if {$distance < $close_slew_distance} {
    puts [format "Close: %s is %.0f um from its driver, left to the swap" $pin_name $distance]
    continue
  }
  dict lappend far [$net getName] [list $pin_name $dx $dy $lx $ly $distance]
}
set slew_buffers 0
dict for {net_name pins} $far {
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach item $pins {
    lassign $item pin_name dx dy lx ly distance
    lappend loads $pin_name
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  set x [expr {int(($dx + $sx / [llength $pins]) / 2)}]
  set y [expr {int(($dy + $sy / [llength $pins]) / 2)}]
  set edit [list branch "close_slew_$slew_buffers" [list $close_slew_cell] $net_name $x $y $loads]
  eco_apply_edit $edit
  lappend edits $edit
  puts [format "Close: %s buffered midway for slew (%s, %.0f um)" $net_name [join $loads { }] $distance]
  incr slew_buffers
}
puts "Close: $slew_buffers nets buffered for slew"
report_check_types -max_slew -violators

# Buffer the tile pins that still miss hold
# Two rounds, since a buffer on one lane input moves its neighbours a little.
set hold_buffered 0
set hold_left [dict create]
for {set round 0} {$round < 2} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $close_hold_margin] {
    lappend ends [list [string map {\\ {}} [get_full_name [get_property $path endpoint]]] [get_property $path slack]]
  }
  puts [format "Close hold round %d: %d endpoints within %.0f ps" $round [llength $ends] $close_hold_margin]
  set changed 0
  foreach end $ends {
    lassign $end pin_name slack
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} continue
    if {[dict exists $hold_left $pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set setup [close_slack $pin_name max]
    set iterm [eco_pin $pin_name]
    lassign [close_outside $inst $iterm] x y
    # Try every chain, and take the one that leaves the most margin on both
    # sides
    set best ""
    set best_score -1e9
    set name "close_hold_$hold_buffered"
    foreach chain $close_hold_chains {
      eco_apply_edit [list branch $name $chain [[$iterm getNet] getName] $x $y [list $pin_name]]
      set new_hold [close_slack $pin_name min]
      set new_setup [close_slack $pin_name max]
      for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        close_undo "${name}_$index"
      }
      set iterm [eco_pin $pin_name]
      set score [expr {min($new_hold - $close_hold_margin, $new_setup - $close_hold_setup_guard)}]
      puts [format "Close: %s by %s would give hold %.1f and setup %.1f ps" $pin_name [join $chain +] $new_hold $new_setup]
      if {$score >= 0 && $score > $best_score} {
        set best [list $chain $new_hold $new_setup]
        set best_score $score
      }
    }
    set done 0
    if {$best ne ""} {
      lassign $best chain new_hold new_setup
      set edit [list branch $name $chain [[$iterm getNet] getName] $x $y [list $pin_name]]
      eco_apply_edit $edit
      lappend edits $edit
      incr hold_buffered
      incr changed
      set done 1
      puts [format "Close: %s buffered by %s for hold, hold %.1f to %.1f, setup %.1f to %.1f ps (now %.1f and %.1f)" \
        $pin_name [join $chain +] $slack $new_hold $setup $new_setup [close_slack $pin_name min] [close_slack $pin_name max]]
    }
    if {!$done} {
      dict set hold_left $pin_name 1
      puts [format "Close: %s left at hold %.1f ps, setup %.1f ps" $pin_name $slack $setup]
    }
  }
  if {$changed == 0} break
}
puts "Close: $hold_buffered tile pins buffered for hold"

# Report what is left
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Write the edits for eco_apply.tcl
set list [open $::env(PERM_ECO_EDITS) w]
foreach edit $edits {
  puts $list $edit
}
close $list
puts "Close: [llength $edits] edits written"
