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
