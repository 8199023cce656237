# Scan chain stitching by placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(PERM_CHAINS)
set band_height 1.35

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_branch {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return port
}

# Find the clock mux that a register's clock comes from
# Buffers and clock gates are passed through. The ring and core trees meet
# only at shift_clk, behind their own muxes.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return port
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  error "Scan stitch: no clock root for [$inst getName]"
}

proc is_ring_root {root} {
  return [string match *ring_mux* $root]
}

# Collect the scan flops
# A synchronizer's second stage always follows its first stage, so that the
# first stage feeds nothing but its partner and no chain ends on it.
set partner [dict create]
set followers [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regsub {first_stage$} $name second_stage second]} {
    set next [$block findInst $second]
    if {$next eq "NULL"} {
      error "Scan stitch: $name has no second stage $second"
    }
    dict set partner $name $next
    dict set followers $second 1
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $followers [$inst getName]]} continue
  lappend flops [concat [list $inst] [center $inst]]
}
puts "Scan stitch: [llength $flops] flops to order, [dict size $partner] synchronizer pairs"

# Cut the tile into one column per chain
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Sort the column into bands
  set bands [dict create]
  foreach flop $column {
    set band [expr {int(([lindex $flop 2] - $core_bottom) / $band_height)}]
    dict lappend bands $band $flop
  }
  set band_ids [lsort -integer [dict keys $bands]]

  # Walk up the even bands and back down the odd ones
  # The chain then starts and ends near the spine edge, where its ports are.
  set even {}
  set odd {}
  foreach band $band_ids {
    if {$band % 2} {
      lappend odd $band
    } else {
      lappend even $band
    }
  }
  set visit [concat $even [lreverse $odd]]
  set walk {}
  set eastward 1
  foreach band $visit {
    set members [lsort -real -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    set eastward [expr {!$eastward}]
    set walk [concat $walk $members]
  }

  # Keep each clock branch together along the walk
  # The tree leaves the branches under different gates tens of picoseconds
  # apart, and a scan link between two of them needs a hold chain. Taking the
  # branches one after another, in the order that the walk first meets them,
  # costs about twice the scan wire and removes almost all such links.
  set branches [dict create]
  foreach flop $walk {
    dict lappend branches [clock_branch [lindex $flop 0]] [lindex $flop 0]
  }
  # Put the ring tree's branches last
  # A link from a core branch into the ring tree gets a lockup latch, and
  # the chain then never returns to the core tree.
  set core_branches {}
  set ring_branches {}
  dict for {branch members} $branches {
    if {[is_ring_root [clock_root [lindex $members 0]]]} {
      lappend ring_branches $branch
    } else {
      lappend core_branches $branch
    }
  }
  set chain_order {}
  set changes -1
  foreach branch [concat $core_branches $ring_branches] {
    set members [dict get $branches $branch]
    incr changes
    foreach inst $members {
      lappend chain_order $inst
      if {[dict exists $partner [$inst getName]]} {
        lappend chain_order [dict get $partner [$inst getName]]
      }
    }
  }
  puts "Scan stitch: chain $chain crosses between clock branches $changes times"
  lappend order $chain_order
}

# Find the net that a scan input reaches past its port buffers
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {![is_buffer [$load getInst]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# Find the tie cell that holds a scan output low, past its port buffers
proc scan_output_tie {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "Scan stitch: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      error "Scan stitch: [$bterm getName] is driven by [$inst getName], not a tie"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Stitch each chain
set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $description "# chain position instance (every scan flop inverts, SI to QN)"
puts $description "# chain lockup instance: a DLLx1 latch, D to Q, ahead of the next flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [scan_input_net $scan_in]
  set wire 0.0
  set pin [$scan_in getBBox]
  set last_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set last_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set position 0
  set latches 0
  set previous_inst ""

  # Buffer the scan input
  # A port that meets the first SI directly gets no hold repair.
  if {[llength [$previous getBTerms]] > 0} {
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {int($last_x * $dbu)}] [expr {int($last_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set previous $buffered
  }

  foreach inst [lindex $order $chain] {
    # Hold the bit for half a cycle where the chain enters the ring tree
    if {$previous_inst ne "" && [is_ring_root [clock_root $inst]] \
        && ![is_ring_root [clock_root $previous_inst]]} {
      set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      set held [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $held
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $description "$chain lockup [$latch getName]"
      set previous $held
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous_inst $inst
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    lassign [center $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $description "$chain $position [$inst getName]"
    incr position
  }

  # Hand the tie's loads to the last flop
  set tie [scan_output_tie $scan_out]
  set tie_net [[$tie findITerm L] getNet]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] ne $tie} {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $previous
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts [format "Scan stitch: chain %d, %d flops, %d lockup latches, %.0f um between flops" $chain $position $latches $wire]
}
close $description
