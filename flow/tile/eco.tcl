# Tile timing ECO on the routed database, finding the edits

# Read both corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $process]
    }
  }
}

# Read the hardened blocks' views, at the top
foreach {corner variable} {slow PERM_ECO_LIBS_SLOW fast PERM_ECO_LIBS_FAST} {
  if {[info exists ::env($variable)]} {
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
}

# Choose the steps
# The top takes SLVT swaps only, since any other edit routes the whole level again.
set steps {swap move clock scan}
if {[info exists ::env(PERM_ECO_STEPS)]} {
  set steps $::env(PERM_ECO_STEPS)
}

# Load the routed tile with extracted wires
# Extraction drops the router's min-area patches from the database, so this
# session only finds the edits, and eco_apply.tcl makes them on a fresh copy
# of the routed database.
# The timer sees the extracted wires only through a SPEF. Without it, the
# first ECO read the lane paths 85 ps faster than sign-off. The constraints
# come after the SPEF, because the port budgets take their reference register
# from the extracted tree.
set results $::env(PERM_ECO_RESULTS)
set input 5_3_fillcell
if {[info exists ::env(PERM_ECO_INPUT)]} {
  set input $::env(PERM_ECO_INPUT)
}
read_db $results/$input.odb
source $::env(PERM_ECO_PARASITICS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(PERM_ECO_EDITS)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(PERM_ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set edits {}
source [file join [file dirname [info script]] eco_edits.tcl]

# Repair to a margin
set margin 15

# Keep hold slack on swapped cells
# An SLVT twin is faster at the fast corner too, and the first ECO's swaps of
# hold buffers cost 6.6 ps of hold at sign-off. A cell is swapped only where
# its output keeps this much hold slack, and hold buffers never are.
set hold_guard 12

proc output_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap the cells of failing paths to SLVT
# An SLVT cell has the footprint and pins of its LVT and RVT twins, so the
# swap leaves the placement and the wires as they are.
if {"swap" in $steps} {
  set swapped 0
  set skipped [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    puts [format "ECO round %d: %d endpoints within %d ps, worst %s ps" $round [llength $paths] $margin \
      [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]]
    if {[llength $paths] == 0} {
      break
    }
    # Take the cells' names first, since each slack query below frees the paths
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
        continue
      }
      if {[string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} {
        continue
      }
      if {[string match hold* [$inst getName]] || [output_hold_slack $inst] < $hold_guard} {
        dict set skipped [$inst getName] 1
        continue
      }
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} {
        continue
      }
      $inst swapMaster $twin_master
      lappend edits [list swap [$inst getName] $twin]
      incr changed
    }
    incr swapped $changed
    puts "ECO round $round: $changed cells to SLVT"
    if {$changed == 0} {
      break
    }
  }
  puts "ECO: $swapped cells swapped to SLVT, [dict size $skipped] kept for hold"
}

# Move hold buffers off shared input segments
# Hold repair put a buffer on a lane input ahead of its fork, where it delays
# the setup-critical tag compare as well as the register that needed it. The
# buffer is taken out, and a copy goes on the fork's other branch.
if {"move" in $steps} {
  proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
      return [lindex $loads 0]
    }
    return ""
  }

  set moved 0
  for {set round 0} {$round < 6} {incr round} {
    set path_list {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
      set path_pins {}
      foreach point [get_property $path points] {
        lappend path_pins [string map {\\ {}} [get_full_name [get_property $point pin]]]
      }
      lappend path_list $path_pins
    }
    set round_edits {}
    foreach path_pins $path_list {
      foreach name $path_pins {
        if {![regexp {^(hold[0-9]+)/A$} $name -> buffer_name]} continue
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL" || [$buffer isDoNotTouch]} continue

        # Walk to the fork past single-load buffers, taking the hold buffers
        set chain [list $buffer]
        set fork [[$buffer findITerm Y] getNet]
        while {[set load [single_load $fork]] ne ""} {
          set next [$load getInst]
          if {![string match BUF* [[$next getMaster] getName]]} break
          if {[string match hold* [$next getName]] && ![$next isDoNotTouch]} {
            lappend chain $next
          }
          set fork [[$next findITerm Y] getNet]
        }

        # A fork on a hold buffer's own output is on its input once it is bypassed
        set fork_name [$fork getName]
        if {$fork eq [[[lindex $chain end] findITerm Y] getNet]} {
          set fork_name [[[$buffer findITerm A] getNet] getName]
        }
        set branch {}
        set trunk {}
        foreach iterm [$fork getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          if {[lsearch -exact $path_pins [string map {\\ {}} $pin_name]] < 0} {
            lappend branch $pin_name
          } else {
            lappend trunk $pin_name
          }
        }
        if {[llength $branch] == 0 || [llength $trunk] != 1} continue

        # Keep the buffers where the path's own load needs their delay for hold
        set trunk_pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} [lindex $trunk 0]]]]
        set trunk_hold -1
        if {$trunk_pin ne ""} {
          set trunk_hold [get_property $trunk_pin slack_min]
          if {$trunk_hold eq "INF" || $trunk_hold eq ""} {
            set trunk_hold 1e9
          }
        }
        if {$trunk_hold < $hold_guard + 20 * [llength $chain]} {
          puts [format "ECO: %s kept, %s has %.1f ps of hold slack" $buffer_name [lindex $trunk 0] $trunk_hold]
          continue
        }
        set masters {}
        set names {}
        foreach held $chain {
          lappend round_edits [list bypass [$held getName]]
          lappend masters [[$held getMaster] getName]
          lappend names [$held getName]
        }
        set box [$buffer getBBox]
        lappend round_edits [list branch "eco_${buffer_name}" $masters $fork_name [$box xMin] [$box yMin] $branch]
        puts "ECO: [join $names {, }] moved from $fork_name's trunk to its branch [join $branch { }]"
        incr moved [llength $chain]
        break
      }
      if {[llength $round_edits]} break
    }
    if {[llength $round_edits] == 0} {
      break
    }

    # Make the move here too, so that the next round sees it
    foreach edit $round_edits {
      eco_apply_edit $edit
      lappend edits $edit
    }
    puts "ECO move round $round done"
    report_worst_slack -max -digits 1
  }
  puts "ECO: $moved hold buffers moved past their fork"
}

# Delay the clock of early capture registers
# A register that still misses setup gets a buffer ahead of its clock pin,
# where its outputs have the setup slack and its data inputs the hold slack to
# give. The buffer adds about 20 ps at SS and 10 ps at FF, so 15 ps of hold
# slack leaves 5 ps.
if {"clock" in $steps} {
  proc pin_slack {inst pin_name side} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} "[$inst getName]/$pin_name"]]]
    if {$pin eq ""} {
      return 1e9
    }
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || $slack eq ""} {
      return 1e9
    }
    return $slack
  }

  set delayed 0
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [string map {\\ {}} [get_full_name [get_property $path endpoint]]] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin_name slack
    if {![regexp {^(.*)/(D|SI)$} $pin_name -> inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    set output_setup [pin_slack $inst QN max]
    set input_hold [expr {min([pin_slack $inst D min], [pin_slack $inst SI min])}]
    if {$output_setup < 40 - $slack || $input_hold < 15} {
      puts [format "ECO: %s keeps its clock (%.1f ps of setup after it, %.1f ps of hold before it)" \
        $inst_name $output_setup $input_hold]
      continue
    }
    set box [$inst getBBox]
    set edit [list clock_buffer "eco_clock_$delayed" BUFx2_ASAP7_75t_R "[$inst getName]/CLK" [$box xMin] [$box yMin]]
    eco_apply_edit $edit
    lappend edits $edit
    puts [format "ECO: clock of %s delayed, %.1f ps short, %.1f ps after it, %.1f ps of hold" \
      $inst_name [expr {-$slack}] $output_setup $input_hold]
    incr delayed
  }
  puts "ECO: $delayed register clocks delayed"
}

# Buffer the scan outputs
# The last flop of each chain drove its port directly.
if {"scan" in $steps} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} continue
    set box [$driver getBBox]
    set index [regsub -all {[^0-9]} [$bterm getName] {}]
    lappend edits [list port_buffer "scan_out_buffer_$index" BUFx2_ASAP7_75t_R [$bterm getName] [$box xMin] [$box yMin]]
    incr buffered
  }
  puts "ECO: $buffered scan outputs to buffer"
}

# Speed up the drivers of slow transitions
# A full route of the tile after ECO 2 left seven pins of one 112-load net
# 0.5 ps over the 320 ps slew limit at FF. An SLVT driver has the footprint of
# its twin and a sharper edge, so the swap needs no new wires. The margin
# covers the difference between this extraction and sign-off's.
if {"slew" in $steps} {
  set_max_transition 300 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach {line pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped_for_slew 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} continue
    if {[string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} continue
    if {[output_hold_slack $inst] < $hold_guard} {
      puts "ECO: $name keeps its threshold for hold"
      continue
    }
    $inst swapMaster [$db findMaster $twin]
    lappend edits [list swap $name $twin]
    puts "ECO: $name to $twin for slew"
    incr swapped_for_slew
  }
  puts "ECO: $swapped_for_slew drivers swapped to SLVT for slew"
  report_check_types -max_slew -violators
}

# Repair the last hold misses on the routed tile
# The full route of the ECO left one input path 5.5 ps short of hold at FF in
# shift mode, with its hold buffers already at RVT. A BUFx2 at RVT ahead of
# the register's data pin adds about 10 ps at FF and 20 ps at SS, so it goes
# in where the pin has 40 ps of setup slack. The rest takes slower twins of
# the path's cells (SLVT to LVT, LVT to RVT), which keep footprint and pins.
# This session times func mode, where that path read 3 ps better than in
# shift mode, hence the 4 ps margin.
if {"hold" in $steps} {
  set hold_margin 4
  set setup_guard 15
  proc output_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  # Buffer the data pins
  set buffered 0
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
  }
  foreach pin_name $ends {
    if {![regexp {^(.*)/(D|SI)$} $pin_name -> inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    set setup [get_property $pin slack_max]
    if {$setup eq "INF" || $setup eq ""} {
      set setup 1e9
    }
    if {$setup < 40} {
      puts [format "ECO: %s keeps its data pin for setup (%.1f ps)" $pin_name $setup]
      continue
    }
    set net [[eco_pin $pin_name] getNet]
    set box [$inst getBBox]
    set edit [list branch "eco_hold_$buffered" BUFx2_ASAP7_75t_R [$net getName] [$box xMin] [$box yMin] [list $pin_name]]
    eco_apply_edit $edit
    lappend edits $edit
    puts [format "ECO: buffer ahead of %s for hold, %.1f ps of setup" $pin_name $setup]
    incr buffered
  }
  puts "ECO: $buffered data pins buffered for hold"

  # Slow the cells of the paths still short
  set slowed 0
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin]
    puts [format "ECO hold round %d: %d endpoints within %d ps, worst %s ps" $round [llength $paths] $hold_margin \
      [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]]
    if {[llength $paths] == 0} {
      break
    }
    set names {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set changed 0
    foreach name [lsort -unique $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match ICG* $master] || [string match DLL* $master]} continue
      if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] == 0 &&
          [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin] == 0} continue
      set twin_master [$db findMaster $twin]
      if {$twin_master eq "NULL"} continue
      set setup [output_setup_slack $inst]
      if {$setup < $setup_guard} {
        puts [format "ECO: %s keeps its threshold for setup (%.1f ps)" $name $setup]
        continue
      }
      $inst swapMaster $twin_master
      lappend edits [list swap $name $twin]
      puts "ECO: $name to $twin for hold"
      incr changed
    }
    incr slowed $changed
    if {$changed == 0} {
      break
    }
  }
  puts "ECO: $slowed cells slowed for hold"
}

# Report what is left
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1

# Write the edits for eco_apply.tcl
set list [open $::env(PERM_ECO_EDITS) w]
foreach edit $edits {
  puts $list $edit
}
close $list
puts "ECO: [llength $edits] edits written"
