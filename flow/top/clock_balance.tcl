# Core clock balance to one insertion target

# Build after the tree: take out the builder's delay buffers and pad every
# group up to the latest. Trim at global route: time the routed estimate and
# lengthen or shorten the chains toward the tiles' mean. A group below a clock
# gate is padded ahead of the gate's clock pin, so that the gate's enable
# keeps its timing against the gate's own clock, and only what its nested
# gates do not share goes between the gate and its registers.
set balance_mode build
if {[info exists ::env(PERM_CLOCK_BALANCE_MODE)]} {
  set balance_mode $::env(PERM_CLOCK_BALANCE_MODE)
}
set balance_parasitics [dict get {build -placement trim -global_routing} $balance_mode]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_master [$db findMaster $::env(PERM_CLOCK_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "PERM_CLOCK_DELAY_CELL names no cell: $::env(PERM_CLOCK_DELAY_CELL)"
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Find the group root of a clock pin, the first driver up the tree that is no
# buffer, and the top of the pin's tree below any padding chain
proc balance_root {iterm} {
  set net [$iterm getNet]
  set top $iterm
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $top]
    }
    set inst [$driver getInst]
    if {![balance_is_buffer $inst]} {
      return [list [$inst getName] $top]
    }
    if {![string match clock_pad_* [$inst getName]]} {
      set top [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" NULL]
}

# Read the arrival helper that the SDCs use, if no SDC has read it yet
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Arrival of core_clk's rising edge at the slow corner, midway between early
# and late as the port budgets count it, in ps
proc balance_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk]} {
    return ""
  }
  set corners [dict get $times core_clk]
  if {[dict exists $corners slow]} {
    return [expr {[dict get $corners slow] * 1e12}]
  }
  if {[dict size $corners] == 1} {
    return [expr {[lindex $corners 1] * 1e12}]
  }
  return ""
}

# Read the tiles' insertion from their slow view, midway between early and late
set insertion ""
foreach lib $::env(ADDITIONAL_LIBS) {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {[regexp {pin\("core_clk"\)(.*?)pin\(} $text -> core_pin]
      && [regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $core_pin -> early]
      && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $core_pin -> late]} {
    set insertion [expr {($early + $late) / 2}]
  }
}
if {$insertion eq ""} {
  error "no core_clk insertion found in the tile view ($::env(ADDITIONAL_LIBS))"
}

# Take out the tree builder's delay buffers on the core clock
set stripped 0
foreach inst [expr {$balance_mode eq "build" ? [$block getInsts] : {}}] {
  if {![string match delaybuf_*_core_clk [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr stripped
}
if {$balance_mode eq "build"} {
  puts "Clock balance: took out $stripped delay buffers of the core clock tree"
}

# Collect the groups: registers below one gate, mux or port, and each tile
set groups [dict create]
set below_loads [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lassign [balance_root $iterm] root top
  if {$root eq ""} continue
  dict lappend groups $root $pin
  if {![dict exists $below_loads $root] || [lsearch -exact [dict get $below_loads $root] $top] < 0} {
    dict lappend below_loads $root $top
  }
}
set tiles {}
foreach pin [get_pins */core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    lappend tiles [list [$iterm getInst] $pin]
  }
}

# Find each gate group's gate, its parent group and its nested gate groups
set gates [dict create]
set parents [dict create]
set children [dict create]
dict for {root pins} $groups {
  set inst [$block findInst $root]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    dict set gates $root $inst
  }
}
dict for {root inst} $gates {
  lassign [balance_root [$inst findITerm CLK]] parent -
  if {[dict exists $gates $parent]} {
    dict set parents $root $parent
    dict lappend children $parent $root
  }
}

# Hang a chain of delay cells between a net and some of its loads
proc balance_pad {master name net loads count x y} {
  set block [ord::get_db_block]
  set chain {}
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master "${name}_$index"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_${index}_net"]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm Y] connect $output
    lappend chain $cell
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return $chain
}

proc balance_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take the last cell of a chain out again
proc balance_unpad {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [balance_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc balance_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Time every group and tile at the slow corner
proc balance_measure {groups tiles insertion parasitics} {
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {root pins} $groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [balance_arrival $pin]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] < [llength $pins]} {
      error "no core_clk arrival at [expr {[llength $pins] - [llength $arrivals]}] of the [llength $pins] registers below $root"
    }
    dict set means $root [list [balance_mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  foreach tile $tiles {
    lassign $tile inst pin
    set arrival [balance_arrival $pin]
    if {$arrival eq ""} {
      error "no core_clk arrival at [$inst getName]/core_clk"
    }
    set arrival [expr {$arrival + $insertion}]
    dict set means [$inst getName] [list $arrival $arrival $arrival 1]
  }
  return $means
}

proc balance_report {title means} {
  puts "Clock balance: $title (SS, midway between early and late, ps)"
  puts [format "  %-52s %5s %7s %7s %7s" group regs min mean max]
  foreach {root row} [lsort -stride 2 -index {1 0} -real $means] {
    lassign $row mean low high count
    puts [format "  %-52s %5d %7.1f %7.1f %7.1f" $root $count $low $mean $high]
  }
}

set means [balance_measure $groups $tiles $insertion $balance_parasitics]
balance_report [expr {$balance_mode eq "build" ? "after the delay buffers were taken out" : "at global route"}] $means

# Pick the target: the latest group after the tree, the tiles' mean at global
# route, or a set value
set target 0.0
if {$balance_mode eq "build"} {
  dict for {root row} $means {
    set target [expr {max($target, [lindex $row 0])}]
  }
} else {
  set tile_times {}
  foreach tile $tiles {
    lappend tile_times [lindex [dict get $means [[lindex $tile 0] getName]] 0]
  }
  set target [balance_mean $tile_times]
}
if {[info exists ::env(PERM_CLOCK_TARGET)] && $::env(PERM_CLOCK_TARGET) ne ""} {
  set target $::env(PERM_CLOCK_TARGET)
}
puts [format "Clock balance: target %.1f ps, tile insertion %.1f ps from the view" $target $insertion]

# Give every chain its loads and its place
# A gate's upper chain drives the gate's clock pin and stands beside the gate.
# A lower chain drives the register tree below a gate, mux or port and stands
# at its driver. A tile's chain drives its core_clk pin beside the pin.
set chain_loads [dict create]
set chain_place [dict create]
dict for {root inst} $gates {
  dict set chain_loads above:$root [list [$inst findITerm CLK]]
  dict set chain_place above:$root [$inst getLocation]
}
dict for {root loads} $below_loads {
  set driver [balance_driver [[lindex $loads 0] getNet]]
  dict set chain_loads below:$root $loads
  if {$driver ne ""} {
    dict set chain_place below:$root [[$driver getInst] getLocation]
  } else {
    dict set chain_place below:$root [[[lindex $loads 0] getInst] getLocation]
  }
}
set core_box [$block getCoreArea]
set centre_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
foreach tile $tiles {
  lassign $tile inst -
  set pin [$inst findITerm core_clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {$pin_y < $centre_y ? 2 * $dbu : -3 * $dbu}]
  dict set chain_loads tile:[$inst getName] [list $pin]
  dict set chain_place tile:[$inst getName] [list $pin_x [expr {$pin_y + $step}]]
}

# Find the chains already built: the padding cells right above a pin
proc balance_chain_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match clock_pad_* [$inst getName]]} break
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}
set chains [dict create]
dict for {key loads} $chain_loads {
  dict set chains $key [balance_chain_above [lindex $loads 0]]
}

# Lengthen or shorten one chain by a delay
set step_delay 24.0
set tolerance 8.0
set serial 0
proc balance_adjust {key delay} {
  upvar chains chains chain_loads chain_loads chain_place chain_place serial serial
  upvar step_delay step_delay tolerance tolerance delay_master delay_master balance_mode balance_mode
  set chain [dict get $chains $key]
  set count [expr {int(round($delay / $step_delay))}]
  if {abs($delay) <= $tolerance || $count == 0 || ($count < 0 && [llength $chain] == 0)} {
    return 0
  }
  if {$count > 0} {
    if {[llength $chain]} {
      set net [[[lindex $chain end] findITerm Y] getNet]
      set loads [balance_loads $net]
    } else {
      set loads [dict get $chain_loads $key]
      set net [[lindex $loads 0] getNet]
    }
    lassign [dict get $chain_place $key] x y
    set chain [concat $chain [balance_pad $delay_master "clock_pad_${balance_mode}_${serial}" $net $loads $count $x $y]]
    incr serial
  } else {
    for {set index 0} {$index < -$count && [llength $chain]} {incr index} {
      balance_unpad [lindex $chain end]
      set chain [lrange $chain 0 end-1]
    }
  }
  dict set chains $key $chain
  return 1
}

# Pad in rounds, timing again after each
# Odd passes move the outer gates by what they and their nested gates all
# need. Even passes move the nested gates, the outer gates' own registers, the
# groups below muxes and the port, and the tiles.
for {set pass 1} {$pass <= 6} {incr pass} {
  set changed 0
  dict for {root row} $means {
    set need($root) [expr {$target - [lindex $row 0]}]
  }
  if {$pass % 2} {
    dict for {root inst} $gates {
      if {[dict exists $parents $root]} continue
      set shared $need($root)
      if {[dict exists $children $root]} {
        foreach child [dict get $children $root] {
          set shared [expr {min($shared, $need($child))}]
        }
      }
      incr changed [balance_adjust above:$root $shared]
    }
  } else {
    dict for {root inst} $gates {
      if {[dict exists $parents $root]} {
        incr changed [balance_adjust above:$root $need($root)]
      } elseif {[dict exists $children $root]} {
        incr changed [balance_adjust below:$root $need($root)]
      }
    }
    dict for {root pins} $groups {
      if {![dict exists $gates $root]} {
        incr changed [balance_adjust below:$root $need($root)]
      }
    }
    foreach tile $tiles {
      set name [[lindex $tile 0] getName]
      incr changed [balance_adjust tile:$name $need($name)]
    }
  }
  if {$changed} {
    set means [balance_measure $groups $tiles $insertion $balance_parasitics]
  }
}
set padded 0
dict for {key chain} $chains {
  incr padded [llength $chain]
}
balance_report "after padding with $padded cells in all" $means
