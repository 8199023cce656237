# Top power grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Connect every supply pin, the tiles' too
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the bands between the tile rows
set halo_x $::env(TOP_ROW_HALO_X)
set halo_y $::env(TOP_ROW_HALO_Y)
set north_bottom 1e9
set south_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "perm_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    set north_top [expr {[$box yMax] / double($dbu)}]
  } else {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    set south_bottom [expr {[$box yMin] / double($dbu)}]
  }
}
# Rails and the standard cell mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place an M5 strap every 2.7 um on the nearest track that the M5 pins leave
# free. The lane pins stand straight across the strips from the tile pins, so
# their x positions are fixed and the straps give way to them, and to the
# tiles' own M5 pins, which are reached straight along their tracks. A strap
# narrows to one track where no gap takes the full width.
set pin_x {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    if {$mpin eq "" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[[lindex [$mpin getGeometry] 0] getTechLayer] getName] eq "M5"} {
      set box [$iterm getBBox]
      lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
set pin_x [lsort -real $pin_x]
proc strap_is_clear {x pin_x keepout} {
  set index [lsearch -sorted -real -bisect $pin_x [expr {$x - $keepout + 0.0005}]]
  set next [lindex $pin_x [expr {$index + 1}]]
  set previous [lindex $pin_x $index]
  if {$previous ne "" && $previous > $x - $keepout + 0.0005} {
    return 0
  }
  return [expr {$next eq "" || $next >= $x + $keepout - 0.0005}]
}
set track_origin 0.012
set track_pitch 0.048
set wide_keepout [expr {0.12 / 2 + 0.072 + 0.012}]
set narrow_keepout [expr {0.024 / 2 + 0.024 + 0.012}]
set target [expr {$core_x0 + 1.35}]
set net_index 0
set straps {}
while {$target < $core_x1 - 1.0} {
  set center [expr {$track_origin + round(($target - $track_origin) / $track_pitch) * $track_pitch}]
  set found ""
  foreach {width keepout} [list 0.12 $wide_keepout 0.024 $narrow_keepout] {
    for {set step 0} {$step <= 25 && $found eq ""} {incr step} {
      foreach candidate [list [expr {$center + $step * $track_pitch}] [expr {$center - $step * $track_pitch}]] {
        if {$found eq "" && [strap_is_clear $candidate $pin_x $keepout]} {
          set found [list $candidate $width]
        }
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 121 "no free M5 track for a strap near x $target"
  }
  lassign $found x width
  set net [lindex {VDD VSS} [expr {$net_index % 2}]]
  add_pdn_stripe -grid top -layer M5 -width $width -nets $net \
    -offset [expr {$x - $core_x0}] -pitch 5.4 -number_of_straps 1
  lappend straps $width
  incr net_index
  set target [expr {$target + 2.7}]
}
puts "placed [llength $straps] M5 straps, [llength [lsearch -all $straps 0.024]] of them one track wide"

# Place the M6 straps of the port strips and the spine
# pdngen takes a strap's offset to its centre line. A strap that reaches into
# a tile's halo is cut back to the channels, which left the north strip's VDD
# fed only through the rails, so every strap keeps 0.7 um clear of the halo.
# The outer strap keeps 0.75 um from the core edge, so that the M5 straps run
# past its vias to the outermost rail (V5.M5.EN.1).
set core_y1 [expr {[$core yMax] / double($dbu)}]
proc add_m6_strap {net centre core_y0} {
  add_pdn_stripe -grid top -layer M6 -width 0.288 -nets $net \
    -offset [expr {$centre - $core_y0}] -pitch 5.4 -number_of_straps 1
}
set north_low [expr {$north_top + $halo_y}]
add_m6_strap VDD [expr {$north_low + 0.7}] $core_y0
add_m6_strap VSS [expr {$core_y1 - 0.75}] $core_y0
set south_high [expr {$south_bottom - $halo_y}]
add_m6_strap VSS [expr {$south_high - 0.7}] $core_y0
add_m6_strap VDD [expr {$core_y0 + 0.75}] $core_y0

# Spread the spine's straps evenly, VDD and VSS alternating, at most 2.7 um apart
set spine_low [expr {$south_top + $halo_y + 0.7}]
set spine_high [expr {$north_bottom - $halo_y - 0.7}]
set spine_straps [expr {2 * int(ceil(($spine_high - $spine_low) / 5.4)) + 2}]
set spine_step [expr {($spine_high - $spine_low) / ($spine_straps - 1)}]
for {set index 0} {$index < $spine_straps} {incr index} {
  add_m6_strap [lindex {VSS VDD} [expr {$index % 2}]] [expr {$spine_low + $index * $spine_step}] $core_y0
}
puts [format "placed %d M6 straps in the spine, %.3f um apart" $spine_straps $spine_step]

# Mesh over the whole die, tiles included
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Vias; V6 and V8 arrays need a wider cut pitch than pdngen picks
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 supply pins to the M7 straps above them
# The grid keeps no halo above and below the tiles. With the rows' halo there
# too, the M5 straps stopped one rail short of the spine's last row, whose
# outer rail (VSS at y 114.48 in run 6) was then fed from the channels alone
# and dropped 17.7 mV under the core clock's buffers.
define_pdn_grid -name tiles -macro -cells perm_tile -voltage_domains CORE \
  -halo [list $halo_x 0 $halo_x 0] -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
