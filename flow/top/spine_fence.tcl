# Spine fence for global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bound the band between the tile rows
set low -1
set high -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "perm_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    if {$high < 0 || [$box yMin] < $high} {
      set high [$box yMin]
    }
  } elseif {[$box yMax] > $low} {
    set low [$box yMax]
  }
}
set halo [expr {round($::env(TOP_ROW_HALO_Y) * $dbu)}]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region [$core xMin] [expr {$low + $halo}] [$core xMax] [expr {$high - $halo}]
set group [odb::dbGroup_create $region spine]

# Fence every placeable cell that exists now. Port buffers come later and stay out.
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  $group addInst $inst
  incr members
}
puts "spine fence holds $members cells"

# Put the core clock's gates and muxes at the spine's centre
# core_clk drops from the north edge straight to the centre. Left to the
# placer, these cells followed the clock controller's logic to the west end,
# and the clock crossed 140 um of spine twice (about 300 ps of wire buffers),
# which the derate then charged to every port path. They are held here for
# global placement and released with the fence.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($low + $high) / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
set held 0
foreach pattern {u_spine_clocks.u_core_controller.u_gate.* u_spine_clocks.g_group*u_core_mux.* u_spine_clocks.u_router_gate_* u_spine_clocks.u_merge_gate_*} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set x [expr {$centre_x + ($offset % 8 - 4) * 12 * $site_width}]
    set y [expr {$centre_y + ($offset / 8 - 1) * $row_height}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr offset
    incr held
  }
}
puts "holding $held clock cells at the spine's centre"

# Put the full-width control loop's gates between the tile rows' pin spans
# Each tile's ctl_fw_present and ctl_fw_match pass the spine's AND and OR tree
# and return to every tile as ctl_open and ctl_launch in the same cycle
# (DR-31). Left to the placer, run 9 put that tree at x = 100 um, beside
# u_tile1, and the loop from u_tile3 back to u_tile7 crossed 240 um of spine
# out and 215 um back (about 320 ps of wire buffers of the spine's 551 ps at
# SS), against 370 ps that the budget gives the spine. The gates that lie on a
# path from those outputs to those inputs are held at the point that halves
# the farthest pin of each side, where no tile's loop is longer than the
# loop between the two end tiles. They are released with the fence.
proc loop_sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}
proc loop_cone {start_iterms direction} {
  set seen [dict create]
  set work {}
  foreach iterm $start_iterms {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend work $net
    }
  }
  set visited_nets [dict create]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $visited_nets [$net getName]]} continue
    dict set visited_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [loop_sequential $inst]} continue
      if {$direction eq "forward" && [$iterm isOutputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] $inst
      foreach other [$inst getITerms] {
        set sig [[$other getMTerm] getSigType]
        if {$sig ne "SIGNAL"} continue
        if {($direction eq "forward") != [$other isOutputSignal]} continue
        set next [$other getNet]
        if {$next ne "NULL"} {
          lappend work $next
        }
      }
    }
  }
  return $seen
}
set loop_sources {}
set loop_sinks {}
set source_xs {}
set sink_xs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "perm_tile"} continue
  foreach name {ctl_fw_present ctl_fw_match} {
    set iterm [$inst findITerm $name]
    lappend loop_sources $iterm
    set box [$iterm getBBox]
    lappend source_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach name {ctl_open ctl_launch} {
    set iterm [$inst findITerm $name]
    lappend loop_sinks $iterm
    set box [$iterm getBBox]
    lappend sink_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $loop_sources] != 16 || [llength $loop_sinks] != 16} {
  error "full-width loop: expected the control pins of eight tiles, found [llength $loop_sources] outputs and [llength $loop_sinks] inputs"
}
set forward [loop_cone $loop_sources forward]
set backward [loop_cone $loop_sinks backward]
set loop_cells {}
dict for {name inst} $forward {
  if {[dict exists $backward $name]} {
    lappend loop_cells $inst
  }
}
if {[llength $loop_cells] == 0} {
  error "full-width loop: no gate lies between the tiles' control outputs and inputs"
}
set source_xs [lsort -integer $source_xs]
set sink_xs [lsort -integer $sink_xs]
set loop_x [expr {([lindex $source_xs 0] + [lindex $source_xs end] + [lindex $sink_xs 0] + [lindex $sink_xs end]) / 4}]
set offset 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $loop_cells] {
  set x [expr {$loop_x + ($offset % 6 - 3) * 24 * $site_width}]
  set y [expr {$centre_y + (($offset / 6) % 2 ? 1 : -1) * (($offset / 6 + 1) / 2) * $row_height}]
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbIntProperty_create $inst perm_loop_hold 1
  incr offset
}
puts [format "holding %d full-width loop gates at x = %.1f um" [llength $loop_cells] [expr {double($loop_x) / $dbu}]]
