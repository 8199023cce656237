# Spine scan chains by shift group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spine's chains follow the tiles' chains on the scan ports
set tile_chains 0
foreach mterm [[[ord::get_db] findMaster perm_tile] getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr tile_chains
  }
}
set first_chain [expr {8 * $tile_chains}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back to the shift clock gate that drives it in shift mode.
# A clock mux passes its clk1 input (B1) while scan_en is high.
proc shift_group {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return -1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [regexp {u_shift_clock_gen\.g_group\\?\[([0-3])\\?\]} [$inst getName] -> group]} {
      return $group
    }
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match AO22* $master]} {
      set iterm [$inst findITerm B1]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return -1
    }
  }
  return -1
}

# Find the clock mux that a register's clock comes from
# Buffers and clock gates are passed through. The ring and core trees meet
# only at the shift clocks, behind their own muxes.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return port
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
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

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Sort the scan flops into their groups
# A synchronizer's second stage always follows its first stage, so that no
# chain ends on a first stage.
set partner [dict create]
set followers [dict create]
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
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $followers [$inst getName]]} continue
  set group [shift_group [$inst findITerm CLK]]
  if {$group < 0} {
    error "Scan stitch: [$inst getName] is on no shift clock"
  }
  set box [$inst getBBox]
  dict lappend groups $group [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the net that a scan input reaches past its port buffers
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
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
    set driver [driver_of $net]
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

# Stitch one chain a group
# Each chain runs east along the lower half of its flops and back west along
# the upper half, so that it starts and ends at its ports on the west edge.
set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $description "# chain position instance (every scan flop inverts, SI to QN)"
puts $description "# chain lockup instance: a DLLx1 latch, D to Q, ahead of the next flop"
foreach group {0 1 2 3} {
  set flops [lsort -real -index 2 [dict get $groups $group]]
  set half [expr {[llength $flops] / 2}]
  set outward [lsort -real -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set inward [lsort -decreasing -real -index 1 [lrange $flops $half end]]
  # Put the ring tree's flops last
  # The link from the core tree into the ring tree gets a lockup latch, and
  # the chain then never returns to the core tree.
  set core_order {}
  set ring_order {}
  foreach flop [concat $outward $inward] {
    set inst [lindex $flop 0]
    set unit [list $inst]
    if {[dict exists $partner [$inst getName]]} {
      lappend unit [dict get $partner [$inst getName]]
    }
    if {[is_ring_root [clock_root $inst]]} {
      set ring_order [concat $ring_order $unit]
    } else {
      set core_order [concat $core_order $unit]
    }
  }
  set order [concat $core_order $ring_order]

  set chain [expr {$first_chain + $group}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [scan_input_net $scan_in]
  set position 0
  set latches 0
  set previous_inst ""
  foreach inst $order {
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
    set previous_inst $inst
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $description "$chain $position [$inst getName]"
    incr position
  }

  # Buffer the chain's end ahead of the port
  # The last flop's output also drives functional logic, and timing repair
  # removed the port buffer that the flow put there before the stitch, which
  # left the port on that net. The port's net is kept from repair, which keeps
  # the buffer. A kept buffer would stop hold repair on the flop's own net
  # (RSZ-3009).
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  set box [$previous_inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set previous $buffered

  # Hand the tie's loads to the chain's end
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
  $previous setDoNotTouch 1
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
  puts "Scan stitch: chain $chain, shift group $group, $position flops, $latches lockup latches"
}
close $description
