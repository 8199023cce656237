# Top clock and hold ECO

# Time the routed top
# The tile's ECO session with no step of its own reads both corners, the
# tile views and the routed top, and times it on the top's own extraction.
set ::env(PERM_ECO_STEPS) {}
source $::env(PERM_ECO_TCL)
source [file join [file dirname [info script]] eco_clock_edits.tcl]
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}
set edits {}

# Set the tiles' clocks
source [file join [file dirname [info script]] tile_clock.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair the hold misses
# First the cells of each short path take slower twins (SLVT to LVT, LVT to
# RVT), which keep footprint and pins, but only where their outputs have
# 30 ps of setup slack above the guard: a slower twin costs 2.5 ps of setup at
# SS for each ps of hold at FF (BUFx2: LVT to RVT adds 6.8 ps at SS and
# 2.6 ps at FF). A register's data pin or a tile's input that is still short
# then gets BUFx2 cells at LVT ahead of it, which cost 1.8 ps of setup for
# each ps of hold (about 14 ps at FF and 25 ps at SS each), as many as the
# miss needs and the pin's setup slack allows above the guard. The new wires have no parasitics in this session, so the margin of
# 6 ps covers what they and the moved clocks add.
set hold_margin 6.0
set hold_step_fast 14.0
set hold_step_slow 25.0
set setup_guard 8.0

proc eco_sta_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

proc eco_setup_slack {pin} {
  set setup [get_property $pin slack_max]
  if {$setup in {"" INF}} {
    return 1e9
  }
  return $setup
}

# One cell a path and round, the one whose outputs have the most setup
# slack, so that slowed cells do not add up along a path beyond the guard.
proc eco_slower_twin {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  if {[string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} {
    return ""
  }
  set name [$inst getName]
  if {[string match clock_pad_* $name] || [string match clkbuf* $name]} {
    return ""
  }
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] == 0 &&
      [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] == 0} {
    return ""
  }
  return $twin
}

proc eco_output_setup {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [eco_sta_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {min($worst, [eco_setup_slack $pin])}]
    }
  }
  return $worst
}

set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin]
  puts [format "Hold round %d: %d endpoints within %.0f ps, worst %s ps" $round [llength $paths] $hold_margin \
    [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]]
  set path_cells {}
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend names [get_full_name $cell]
      }
    }
    lappend path_cells [lsort -unique $names]
  }
  set chosen [dict create]
  foreach names $path_cells {
    set pick ""
    set pick_setup [expr {$setup_guard + 30}]
    foreach name $names {
      if {[dict exists $chosen $name]} {
        set pick ""
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [eco_slower_twin $inst] eq ""} continue
      set setup [eco_output_setup $inst]
      if {$setup >= $pick_setup} {
        set pick $inst
        set pick_setup $setup
      }
    }
    if {$pick eq ""} continue
    set twin [eco_slower_twin $pick]
    if {[$db findMaster $twin] eq "NULL"} continue
    set edit [list swap [$pick getName] $twin]
    eco_apply_edit $edit
    lappend edits $edit
    dict set chosen [$pick getName] 1
  }
  incr slowed [dict size $chosen]
  puts "Hold round $round: [dict size $chosen] cells slowed"
  if {[dict size $chosen] == 0} break
}
puts "Hold: $slowed cells slowed"

set buffered 0
set cells 0
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend ends [list [string map {\\ {}} [get_full_name [get_property $path endpoint]]] [get_property $path slack]]
}
puts "Hold: [llength $ends] endpoints within $hold_margin ps"
foreach end $ends {
  lassign $end pin_name slack
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set block_pin [[$inst getMaster] isBlock]
  if {!$block_pin && $term ni {D SI}} continue
  set pin [eco_sta_pin $pin_name]
  if {$pin eq ""} continue
  set setup [eco_setup_slack $pin]
  set count [expr {int(ceil(($hold_margin - $slack) / $hold_step_fast))}]
  set most [expr {int(floor(($setup - $setup_guard) / $hold_step_slow))}]
  if {$most < $count} {
    puts [format "Hold: %s gets %d of the %d buffers it needs (%.1f ps of hold, %.1f ps of setup)" \
      $pin_name [expr {max(0, $most)}] $count $slack $setup]
    set count $most
  }
  if {$count <= 0} continue
  set iterm [eco_pin $pin_name]
  if {$block_pin} {
    lassign [tile_clock_outside $inst $iterm] x y
  } else {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set edit [list branch "eco_hold_$buffered" [lrepeat $count BUFx2_ASAP7_75t_L] [[$iterm getNet] getName] $x $y [list $pin_name]]
  eco_apply_edit $edit
  lappend edits $edit
  incr buffered
  incr cells $count
}
puts "Hold: $buffered pins buffered with $cells cells"

# Report what is left
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -digits 1

# Write the edits for eco_route.tcl
set list [open $::env(PERM_ECO_EDITS) w]
foreach edit $edits {
  puts $list $edit
}
close $list
puts "ECO: [llength $edits] edits written"
